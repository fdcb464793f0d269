# ==============================================================================
# eco.tcl : timing and slew repair on a routed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slacks in ps at each corner, and the pins over a slew or
# capacitance limit at any corner.
proc record_timing {state} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set ::summary setup_$corner $state [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set ::summary hold_$corner  $state [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  dict set ::summary slew_violations $state [sta::max_slew_violation_count]
  dict set ::summary cap_violations  $state [sta::max_capacitance_violation_count]
}

# ==============================================================================
# Routed database
# ==============================================================================

# The round reads the final results of another variant of the same level.
set source ../$::env(ECO_SOURCE_VARIANT)
set ::clock_tree_built 1
load_design $source/6_final.odb $source/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set summary {}

set parasitics $::env(RESULTS_DIR)/$source/6_final.spef
read_parasitics $parasitics
record_timing before

# ==============================================================================
# Snapshot
# ==============================================================================

# A threshold-voltage flavour keeps the footprint, so it counts as the same
# placement and its wires stay.
proc placement {inst} {
  set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers

set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [placement $inst]
}
set connections {}
set bare {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] eq "NULL"} {
      dict set bare [$net getName] 1
    }
  }
}

# ==============================================================================
# Repair
# ==============================================================================

# ECO_MODE footprint swaps cells on hold paths to slower flavours of the
# same footprint and changes no wire. Otherwise the resizer repairs.
if {[env_var_equals ECO_MODE footprint]} {
  source $::env(FLOW_DIR)/scripts/eco_footprint.tcl
} else {
  # Repair estimates the nets that it changes from their global routes, and
  # times all others on the extracted parasitics, which are read after the
  # estimate for that reason.
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_parasitics $::env(RESULTS_DIR)/$source/6_final.spef

  repair_design_helper

  set setup [lmap corner $::env(CORNERS) {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]
  }]
  if {[tcl::mathfunc::min {*}$setup] < 0} {
    repair_timing_helper -setup
  }
  repair_timing_helper -hold
}

record_timing repaired

# ==============================================================================
# Placement
# ==============================================================================

# Only new and resized cells may move. The rest are locked for the
# legalizer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placements $name]
      && [dict get $placements $name] eq [placement $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A new cell that abuts a routed one can leave that cell's pin without an
# access point for the router (DRT-1231 on u_overflow.entry[5].zeros[127]
# after the first slew round), so new and resized cells keep one site
# clear on each side.
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
    lappend free $inst
  }
}
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Wires
# ==============================================================================

# The resizer takes the wires off the nets that it changes itself, so this
# finds the nets of moved and resized cells.
set destroyed 0
set unrouted  0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name    [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  # A net that had no wire before the round (a pin with no load) counts
  # only if its pins changed.
  if {[$net getWire] eq "NULL"} {
    if {$changed || ![dict exists $bare $name]} {
      incr unrouted
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $placements [$inst getName]] || [dict get $placements [$inst getName]] ne [placement $inst]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# Neighbours' wires go too, since the router may find new access points for
# cells beside a new one and rejects their old wires.
set reach [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set windows [lmap inst $free {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]
}]
set neighbours 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
      break
    }
  }
}
utl::info FLW 531 "wires of $destroyed nets destroyed, $neighbours more beside new cells, $unrouted nets without wires"
incr destroyed $neighbours

# Nets that the level's settings name are routed afresh as well, where the
# router found no access point at a pin that their old wires reach
# (DRT-1231).
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 537 "no net $name to route afresh"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 538 "wires of $::env(ECO_REROUTE_NETS) destroyed as named"
}

if {![env_var_equals ECO_MODE footprint]} {
  global_route -end_incremental
}

# ==============================================================================
# Pin access
# ==============================================================================

# The router stops forty minutes into its first pass at the top when a pin
# of a net that it must route has no access point (DRT-1231), so every such
# pin is checked before it starts.
if {$destroyed + $unrouted > 0 && ![env_var_equals ECO_MODE footprint]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  pin_access
  set blocked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isBlock] && [llength [$iterm getPrefAccessPoints]] == 0} {
        lappend blocked [$iterm getName]
      }
    }
  }
  if {[llength $blocked]} {
    utl::error FLW 535 "[llength $blocked] pins of nets to be routed have no access point: $blocked"
  }
  utl::info FLW 536 "every pin of the nets to be routed has an access point"
}

# ==============================================================================
# Detailed route
# ==============================================================================

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt

# Router settings as in the flow's route stage
set route_args [list -output_drc $drc_report]
append_env_var route_args dbProcessNode               -db_process_node         1
append_env_var route_args OR_SEED                     -or_seed                 1
append_env_var route_args OR_K                        -or_k                    1
append_env_var route_args VIA_IN_PIN_MIN_LAYER        -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER        -via_in_pin_top_layer    1
append_env_var route_args DISABLE_VIA_GEN             -disable_via_gen         0
append_env_var route_args REPAIR_PDN_VIA_LAYER        -repair_pdn_vias         1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter        1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args [concat [list -output_drc $drc_report] $::env(DETAILED_ROUTE_ARGS)]
}

# The router routes every net with guides again, which at the top takes as
# long as the route stage. SKIP_DETAILED_ROUTE tries the rest of the round
# and the final stage without it, and leaves the changed nets open.
if {$destroyed + $unrouted == 0} {
  utl::info FLW 534 "no net changed, detailed routing not needed"
  set drc_count unchanged
} elseif {[env_var_equals SKIP_DETAILED_ROUTE 1]} {
  utl::warn FLW 533 "detailed routing skipped, $unrouted nets are open"
  set drc_count open
} else {
  detailed_route {*}$route_args

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr rounds
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  if {![design_is_routed]} {
    utl::error FLW 532 "the round left unrouted nets"
  }

  set file      [open $drc_report]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}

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
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_parasitics $::env(OBJECTS_DIR)/6_eco.spef
record_timing final

# ==============================================================================
# Summary
# ==============================================================================

set lines [list [format "%-18s %10s %10s %10s" value before repaired final]]
dict for {name states} $summary {
  lappend lines [format "%-18s %10s %10s %10s" $name \
    [dict get $states before] [dict get $states repaired] [dict get $states final]]
}
lappend lines [format "%-18s %10s %10s %10s" route_violations - - $drc_count]
lappend lines [format "%-18s %10s %10s %10s" rewired_nets - - [expr {$destroyed + $unrouted}]]

set file [open $::env(REPORTS_DIR)/6_eco_summary.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
