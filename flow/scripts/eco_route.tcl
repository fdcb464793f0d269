# ==============================================================================
# eco_route.tcl : routing of the changed nets alone after the change
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set def_file $::env(OBJECTS_DIR)/6_eco_patched.def
read_def $def_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set file     [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt]
set rerouted [split [string trim [read $file]] "\n"]
close $file

# ==============================================================================
# Held nets
# ==============================================================================

# Every unchanged net is held for the router as a special net, its wires
# copied to special wires, so that only the changed nets are routed and no
# other wire moves. The router otherwise rerouted 73 untouched nets beside
# the new cells. The router drops the wires of held nets, so this session
# only routes, and eco_finish.tcl splices the routed nets into the patched
# DEF, where every held net keeps its own wiring.
#
# The wire path iterator leaves out the router's patches, and the decoder
# gives them only through output arguments that Tcl cannot take, so they
# are read from the DEF. So are the whole wires of the clock nets under a
# non-default rule, on whose tapered pin segments the iterator crashes.
set patches {}
set rule_wires {}
set input [open $def_file]
set in_nets 0
set current ""
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current $name
  }
  if {[string match "*+ NONDEFAULTRULE*" $line] || [dict exists $rule_wires $current]} {
    dict append rule_wires $current " $line"
    continue
  }
  if {[regexp {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
         $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $current [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $input

proc find_via {name} {
  set via [$::tech findVia $name]
  return [expr {$via ne "NULL" ? $via : [$::block findVia $name]}]
}

# DEF wiring of one net as special boxes: each statement is a layer, an
# optional TAPER, points with an optional extension, and a via or a patch
# at the last point. Segments are as wide as the net's rule on that layer.
proc hold_def_wires {net swire text} {
  set rule [$net getNonDefaultRule]
  set text [string map {"(" " ( " ")" " ) " ";" " "} [lindex [split $text "+"] end]]
  regsub {^\s*ROUTED} $text "" text
  foreach statement [regsplit $text] {
    set tokens [regexp -all -inline {\S+} $statement]
    set layer [$::tech findLayer [lindex $tokens 0]]
    set tokens [lrange $tokens 1 end]
    set taper 0
    if {[lindex $tokens 0] eq "TAPER"} {
      set taper 1
      set tokens [lrange $tokens 1 end]
    }
    set width [$layer getWidth]
    if {!$taper && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set width [[$rule getLayerRule $layer] getWidth]
    }
    set half   [expr {$width / 2}]
    set points {}
    while {[llength $tokens]} {
      set token [lindex $tokens 0]
      if {$token eq "("} {
        set close  [lsearch -exact $tokens ")"]
        set values [lrange $tokens 1 [expr {$close - 1}]]
        set tokens [lrange $tokens [expr {$close + 1}] end]
        lassign [lindex $points end] px py
        set x [expr {[lindex $values 0] eq "*" ? $px : [lindex $values 0]}]
        set y [expr {[lindex $values 1] eq "*" ? $py : [lindex $values 1]}]
        set extension [expr {[llength $values] > 2 ? [lindex $values 2] : $half}]
        lappend points [list $x $y $extension]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens 2 5] x1 y1 x2 y2
        lassign [lindex $points end] x y
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        set tokens [lrange $tokens 7 end]
      } else {
        lassign [lindex $points end] x y
        odb::dbSBox_create $swire [find_via $token] $x $y NONE
        set tokens [lrange $tokens 1 end]
      }
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x1 y1 e1
      lassign [lindex $points $index] x2 y2 e2
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      if {$y1 == $y2} {
        odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}] NONE
      } else {
        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}] NONE
      }
    }
  }
}

proc regsplit {text} {
  return [split [string map {" NEW " "\x01"} $text] "\x01"]
}

proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set name  [$net getName]
  if {[dict exists $::rule_wires $name]} {
    hold_def_wires $net $swire [dict get $::rule_wires $name]
  } else {
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set item  [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    if {[dict exists $::patches $name]} {
      foreach patch [dict get $::patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  $net setSpecial
}

# The first pass names the held nets that block the change, and each later
# pass routes them afresh with the changed nets.
source $::env(FLOW_DIR)/scripts/eco_passes.tcl
file delete $again_file
set pass [expr {[file exists $pass_file] ? [lindex [read_list $pass_file] 0] + 1 : 1}]
write_list $pass_file $pass
set released [read_list $released_file]
set free [lsort [concat $rerouted $released]]

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[lsearch -sorted -exact $free [$net getName]] >= 0} {
    odb::dbWire_destroy [$net getWire]
  } else {
    hold_net $net
    lappend held $net
  }
}

# ==============================================================================
# Held wires on new cells
# ==============================================================================

# The router reports no short between a held wire and the pin or
# obstruction of a cell, so a held net whose wire up to M2 comes within
# spacing of a new cell's own shapes is released before routing. The
# scan flops carry M2 in their pins, and 14 such shorts reached the GDS.
set file [open $::env(OBJECTS_DIR)/6_eco_new_cells.txt]
set new_cells [split [string trim [read $file]] "\n"]
close $file

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set low_layers {M1 V1 M2}
set cell_shapes {}
foreach name $new_cells {
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $low_layers} {
      continue
    }
    set x1 [$shape xMin]
    set x2 [$shape xMax]
    set y1 [$shape yMin]
    set y2 [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    set placed [list [$layer getName] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                  [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    dict lappend cell_shapes [expr {[$box yMin] / $row_height}] $placed
  }
}

proc touches_new_cell {layer x1 y1 x2 y2} {
  set bloat [$layer getSpacing]
  set name  [$layer getName]
  for {set row [expr {($y1 - $bloat) / $::row_height - 1}]} {$row <= ($y2 + $bloat) / $::row_height} {incr row} {
    if {![dict exists $::cell_shapes $row]} {
      continue
    }
    foreach shape [dict get $::cell_shapes $row] {
      lassign $shape shape_layer sx1 sy1 sx2 sy2
      if {$shape_layer eq $name && $x1 < $sx2 + $bloat && $sx1 < $x2 + $bloat && $y1 < $sy2 + $bloat && $sy1 < $y2 + $bloat} {
        return 1
      }
    }
  }
  return 0
}

set touching {}
foreach net $held {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getName] in $low_layers && [touches_new_cell $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend touching $net
          break
        }
      }
      if {[lindex $touching end] eq $net} {
        break
      }
    }
  }
}

foreach net $touching {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_destroy [$net getWire]
  lappend released [$net getName]
}
set released [lsort -unique $released]
set free [lsort -unique [concat $free $released]]
utl::info FLW 623 "pass $pass: [expr {[llength $held] - [llength $touching]}] unchanged nets held for the router,\
  [llength $touching] released on new cells' shapes, [llength $released] released in all"

# Keep-outs of earlier passes, on the routing layers only for this session
foreach line [read_list $keepout_file] {
  lassign [split $line " "] layer x1 y1 x2 y2
  set bloat 0.005
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]] {
      expr {round($value * [$block getDbUnitsPerMicron])}
    }]
}

# Guides for the free nets, with the held ones as obstacles. The routing
# layers are kept in the database, not in a DEF, so they are set again as
# the floorplan did. Without them a released net went up to M7.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route

# ==============================================================================
# Detailed route
# ==============================================================================

set drc_report $::env(REPORTS_DIR)/6_eco_drc_$pass.rpt
set route_args [list -output_drc $drc_report]
append_env_var route_args dbProcessNode                -db_process_node         1
append_env_var route_args OR_SEED                      -or_seed                 1
append_env_var route_args OR_K                         -or_k                    1
append_env_var route_args VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer    1
append_env_var route_args DISABLE_VIA_GEN              -disable_via_gen         0
append_env_var route_args REPAIR_PDN_VIA_LAYER         -repair_pdn_vias         1
lappend route_args -verbose 1

# Held wires over the new cells' pins leave shorts that only they can
# mend (31 M2 shorts stayed after six passes and did not move in 54 more).
# A first pass of five iterations names them in its report, and those held
# nets alone are released for the next, unless it ended clean. A later
# pass that still ends on a held net releases it too, up to
# ECO_ROUTE_PASSES in all. A second route in the same session left the
# released nets unrouted, so each pass is a session of its own.
proc marker_count {} {
  set file  [open $::drc_report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

if {$pass == 1} {
  detailed_route {*}$route_args -droute_end_iter 5
  if {[marker_count]} {
    request_pass $pass [held_in_markers $drc_report $free]
  }
} else {
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  set blocking [held_in_markers $drc_report $free]
  if {[llength $blocking] && $pass < $::env(ECO_ROUTE_PASSES)} {
    request_pass $pass $blocking
  }
}

# ASAP7 has no antenna rules, but the check runs as on any level
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

if {![design_is_routed]} {
  utl::error FLW 622 "the change left unrouted nets"
}
set drc_count [marker_count]

# ==============================================================================
# Routed nets
# ==============================================================================

# Held nets are written as special nets here, so the NETS section of this
# DEF holds exactly the nets that the router was free to route.
write_def $::env(OBJECTS_DIR)/6_eco_routed.def
set file [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt w]
puts $file [join $free "\n"]
close $file

set file [open $::env(REPORTS_DIR)/6_eco_change.txt a]
puts $file [format "%-28s %d" nets_rerouted [llength $free]]
puts $file [format "%-28s %d" nets_released [llength $released]]
puts $file [format "%-28s %s" route_violations $drc_count]
close $file
