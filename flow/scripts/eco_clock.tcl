# ==============================================================================
# eco_clock.tcl : far sinks of leaf clock nets split off on a routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc pin_slew {pin} {
  set pin [get_pins $pin]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc record_timing {state} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set ::summary setup_$corner $state [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set ::summary hold_$corner  $state [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set worst 0.0
  foreach pin $::split_pins {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  dict set ::summary split_sink_slew $state [format %.1f $worst]
}

# ==============================================================================
# Routed database
# ==============================================================================

set source ../$::env(ECO_SOURCE_VARIANT)
set ::clock_tree_built 1
load_design $source/6_final.odb $source/6_final.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(RESULTS_DIR)/$source/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary {}

# ==============================================================================
# Leaf nets with far sinks
# ==============================================================================

# A leaf buffer of a gated branch can be given sinks across a busy stretch
# of the channel, where the router detours (16 um on M2 and M3 for the
# probe key leaf of run 78, 83.6 ps at two clock pins at the typical
# corner). Sign-off holds clock pins to 60 ps at the typical corner, which
# the flow does not load, so a leaf is split where a sink passes
# ECO_CLOCK_SLEW at the slow corner, whose slew is the larger. Its sinks
# beyond ECO_CLOCK_REACH of the buffer move to a copy of the buffer driven
# from the same net, placed halfway to them, so the branch keeps its depth
# and the far sinks keep nearly their latency.
set reach [expr {round($::env(ECO_CLOCK_REACH) * $dbu)}]

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc sta_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set splits {}
set split_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[$iterm getInst] isBlock] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slew 0.0
  foreach iterm $sinks {
    set slew [expr {max($slew, [pin_slew [sta_name $iterm]])}]
  }
  if {$slew <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set far {}
  foreach iterm $sinks {
    if {[distance $iterm $x $y] > $reach} {
      lappend far $iterm
      lappend split_pins [sta_name $iterm]
    }
  }
  if {[llength $far]} {
    lappend splits [list $net $driver $far]
  }
  utl::info FLW 701 "[$net getName]: [format %.1f $slew] ps at a sink, [llength $far] sinks beyond $::env(ECO_CLOCK_REACH) um"
}
record_timing before

# ==============================================================================
# Split
# ==============================================================================

remove_fillers
global_route -start_incremental

set changed {}
set new_cells {}
foreach split $splits {
  lassign $split leaf driver far
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]

  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
  set net  [odb::dbNet_create $block [$leaf getName]_split]
  $net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net

  set x 0
  set y 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($x / [llength $far] + $driver_x) / 2}]
  set y [expr {($y / [llength $far] + $driver_y) / 2}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  lappend changed $parent $leaf $net
  utl::info FLW 702 "[$copy getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) takes [llength $far] sinks of [$leaf getName]"
}
global_connect

# ==============================================================================
# Placement
# ==============================================================================

# Only the new buffers move. Every other cell is locked for the legalizer
# and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Wires
# ==============================================================================

# The split nets lose their wires, and so do the neighbours of each new
# buffer, whose pins may get other access points beside it.
set row_pitch [[lindex [$block getRows] 0] getSpacing]
foreach copy $new_cells {
  set box [$copy getBBox]
  set x1 [expr {[$box xMin] - 2 * $row_pitch}]
  set x2 [expr {[$box xMax] + 2 * $row_pitch}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isBlock] || [$other xMin] >= $x2 || [$other xMax] <= $x1
        || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
}
set destroyed 0
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 703 "wires of $destroyed nets destroyed, [llength $new_cells] new nets"
global_route -end_incremental

# ==============================================================================
# Detailed route
# ==============================================================================

set drc_report $::env(REPORTS_DIR)/6_clock_drc.rpt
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
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_clock_antennas.log

if {![design_is_routed]} {
  utl::error FLW 704 "the split left unrouted nets"
}
set file      [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file

# ==============================================================================
# Fill and connect
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# ==============================================================================
# Final timing
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_clock.spef
read_parasitics $::env(OBJECTS_DIR)/6_clock.spef
record_timing final

set lines [list [format "%-18s %10s %10s" value before final]]
dict for {name states} $summary {
  lappend lines [format "%-18s %10s %10s" $name [dict get $states before] [dict get $states final]]
}
lappend lines [format "%-18s %10s %10s" split_nets - [llength $splits]]
lappend lines [format "%-18s %10s %10s" route_violations - $drc_count]
lappend lines [format "%-18s %10s %10s" rewired_nets - [expr {$destroyed + [llength $new_cells]}]]

set file [open $::env(REPORTS_DIR)/6_clock_summary.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
