# ==============================================================================
# eco_route.tcl : routing of the changed nets alone after the change
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OBJECTS_DIR)/6_eco_patched.def
set block [ord::get_db_block]

set file     [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt]
set rerouted [split [string trim [read $file]] "\n"]
close $file

# ==============================================================================
# Held nets
# ==============================================================================

# Every unchanged net is held for the router as a special net, its wires
# copied to special wires, so that only the changed nets are routed and no
# other wire moves. The router otherwise rerouted 73 untouched nets beside
# the new cells. The copies go again after routing. The wire path iterator
# leaves out the router's patches, and the decoder gives them only through
# output arguments that Tcl cannot take, so they are read from a DEF.
set def_file $::env(OBJECTS_DIR)/6_eco_patched.def
set patches {}
set input [open $def_file]
set in_nets 0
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
  if {[regexp {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
         $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $current [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $input
set tech [ord::get_db_tech]

proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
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
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set ::saved_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach guide [dict get $::saved_guides [$net getName]] {
    lassign $guide layer via x1 y1 x2 y2 congested term
    set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $made setIsConnectedToTerm $term
  }
}

# The path iterator crashes on a wire under a non-default rule, so the
# three top clock nets stay free. Held nets lose their global route guides,
# which the router would otherwise reject (DRT-0218).
set held {}
set saved_guides {}
set changed_nets [lsort $rerouted]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"
      && [lsearch -sorted -exact $changed_nets [$net getName]] < 0} {
    hold_net $net
    lappend held $net
  }
}
utl::info FLW 623 "[llength $held] unchanged nets held for the router"

# Guides for the changed nets, with the held ones as obstacles
global_route

# ==============================================================================
# Detailed route
# ==============================================================================

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_args [list -output_drc $drc_report]
append_env_var route_args dbProcessNode                -db_process_node         1
append_env_var route_args OR_SEED                      -or_seed                 1
append_env_var route_args OR_K                         -or_k                    1
append_env_var route_args VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer    1
append_env_var route_args DISABLE_VIA_GEN              -disable_via_gen         0
append_env_var route_args REPAIR_PDN_VIA_LAYER         -repair_pdn_vias         1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter         1
lappend route_args -verbose 1

# Held wires over the new cells' pins leave shorts that only they can
# mend (49 markers, mostly M2 shorts, stayed after six passes). A short
# first route names them in its report, and those held nets alone are
# released and routed afresh with the changed ones. Global routing skips a
# net that has wires, and the router rejects a net without guides
# (DRT-0218), so their wires go first.
set first_args {}
foreach {key value} $route_args {
  if {$key ne "-droute_end_iter"} {
    lappend first_args $key $value
  }
}
detailed_route {*}$first_args -droute_end_iter 6
proc marked_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}
set bare [llength [lmap net $held {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
if {$bare} {
  utl::error FLW 626 "$bare held nets lost their wires in the first route"
}
set released {}
foreach name [marked_nets $drc_report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $held $net] >= 0} {
    release_net $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend released $name
  }
}
set held [lmap net $held {expr {[lsearch -exact $released [$net getName]] < 0 ? $net : [continue]}}]
utl::info FLW 624 "[llength $released] held nets released for the router: $released"
lappend rerouted {*}$released
if {[llength $released]} {
  global_route
}
set file [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
detailed_route {*}$route_args

# ASAP7 has no antenna rules, but the check runs as on any level
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

foreach net $held {
  release_net $net
}

if {![design_is_routed]} {
  utl::error FLW 622 "the change left unrouted nets"
}
set file      [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file


# ==============================================================================
# Routed change
# ==============================================================================

# The extraction is written before the database goes on, for the routed
# timing of eco_finish.tcl. The constraints are the base's.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef

set file [open $::env(REPORTS_DIR)/6_eco_change.txt a]
puts $file [format "%-28s %d" nets_rerouted [llength $rerouted]]
puts $file [format "%-28s %d" nets_released [llength $released]]
puts $file [format "%-28s %s" route_violations $drc_count]
close $file
