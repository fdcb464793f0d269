# ==============================================================================
# eco_change.tcl : functional ECO of the late change on the routed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_slacks.tcl

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ==============================================================================
# Routed base
# ==============================================================================

set base $::env(ECO_BASE)
read_db $base/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

read_parasitics $base/6_final.spef
set summary [dict create slacks_before [worst_slacks]]

remove_fillers

# ==============================================================================
# Snapshot
# ==============================================================================

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
set old_points {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
    dict set old_points [$net getName] [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}]
  }
}

# ==============================================================================
# Patch
# ==============================================================================

# The patch is computed on the netlist of this very database, so every net
# that it names exists here.
set base_netlist $::env(OBJECTS_DIR)/6_eco_base.v
write_verilog $base_netlist -remove_cells [find_physical_only_masters]

set patch_file  $::env(OBJECTS_DIR)/6_eco_patch.tcl
set patch_report $::env(REPORTS_DIR)/6_eco_patch.txt
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/eco_patch.py \
  --base $base_netlist --new $::env(RESULTS_DIR)/1_2_yosys.v \
  --liberty {*}$::env(SLOW_LIB_FILES) \
  --patch $patch_file --report $patch_report >@ stdout 2>@ stderr

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    utl::error FLW 601 "patch names an unknown net $name"
  }
  return [dict get $::nets $name]
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 602 "patch names an unknown cell $name"
  }
  return [dict get $::instances $name]
}

proc new_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 603 "no master $name"
  }
  return $master
}

set added_cells {}
set added_flops {}
set removed_cells {}

proc eco_net {name} {
  dict set ::nets $name [odb::dbNet_create $::block $name]
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [new_master $master] [escaped $name]]
  dict set ::instances $name $inst
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::added_cells $inst
}

proc eco_flop {name master pins} {
  eco_cell $name $master $pins
  lappend ::added_flops [dict get $::instances $name]
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  dict unset ::instances $name
}

source $patch_file
utl::info FLW 604 "patch: [llength $added_cells] cells added, [llength $removed_cells] removed"

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Each new cell starts at the mean of its nets' centres, placed pins fixed
# and new cells moving, and is then legalized with every other cell locked.
# The output net counts eight times. A gate on a hit then sits beside the
# select that it feeds, and the long wire from a flag register far off
# lies on a path with time to spare. Weighed equally, that gate stood 30 um
# from its loads and its NAND2 took 104 ps after routing.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::spot $inst]} {
    return [dict get $::spot $inst]
  }
  return [$inst getLocation]
}

proc net_centre {net inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [pin_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}

set die  [$block getDieArea]
set spot {}
foreach inst $added_cells {
  dict set spot $inst [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set centre [net_centre $net $inst]
      if {$centre eq ""} {
        continue
      }
      set weight [expr {[$iterm isOutputSignal] ? 8 : 1}]
      set x [expr {$x + $weight * [lindex $centre 0]}]
      set y [expr {$y + $weight * [lindex $centre 1]}]
      incr count $weight
    }
    if {$count} {
      dict set spot $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $added_cells {
  $inst setLocation {*}[dict get $spot $inst]
  $inst setPlacementStatus PLACED
}

# A new cell keeps four free sites on each side while it is legalized, so
# that it lands in a wider gap. Packed into the nearest gaps, the new cells
# put their pins under held M2 wires, and 23 base nets had to be rerouted
# around them.
proc legalize_new {} {
  set locked {}
  set new    {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::placements [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  foreach inst $new {
    dpl::set_padding_inst $inst 4 4
  }
  detailed_placement
  foreach inst $new {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new

# ==============================================================================
# Clock and scan enable of the new flops
# ==============================================================================

# The new flops share the scan enable branch whose driver stands nearest
# to their centre, and a leaf buffer of their own, a copy of the nearest
# leaf buffer driven from its parent net and placed at their centre. Each
# hung on its nearest leaf and branch, they changed six leaf nets and four
# scan enable nets in run 97. Scan enable is timed in shift mode alone, at
# 10 ns.
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $added_flops $inst] >= 0} {
    continue
  }
  foreach pin {CLK SE} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set branches $pin [$net getName] [[$iterm getInst] getLocation]
      }
    }
  }
}

proc nearest_branch {pin x y} {
  set best ""
  set reach 0
  dict for {name location} [dict get $::branches $pin] {
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $reach} {
      set best  $name
      set reach $distance
    }
  }
  return [$::block findNet $best]
}

if {[llength $added_flops]} {
  set x 0
  set y 0
  foreach flop $added_flops {
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $added_flops]}]
  set y [expr {$y / [llength $added_flops]}]

  set enable [nearest_branch SE $x $y]
  set leaf   [nearest_branch CLK $x $y]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_leaf]
  set clock_net    [odb::dbNet_create $block eco_clock_net]
  $clock_net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $clock_net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  [$clock_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$clock_buffer findITerm Y] connect $clock_net
  $clock_buffer setLocation $x $y
  $clock_buffer setPlacementStatus PLACED
  lappend added_cells $clock_buffer
  foreach flop $added_flops {
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock_net
  }
  utl::info FLW 613 "new flops on [$enable getName] and on a copy of [$leaf_buffer getName]"
}

# ==============================================================================
# Scan chain
# ==============================================================================

# The chains are traced from their ports through the SI pins, passing hold
# buffers on the hops.
proc next_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
          }
        } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL" && [$inst findITerm Y] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return $bterm
        }
      }
    }
    set frontier $next
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hops  {}
  for {set step 0} {$step < 100000} {incr step} {
    set sink [next_flop $net]
    if {$sink eq ""} {
      utl::error FLW 611 "chain $chain breaks after [llength $hops] flops"
    }
    if {[string match *dbBTerm* $sink]} {
      break
    }
    lappend hops $sink
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  dict set chains $chain $hops
}

# The run goes in where it adds the least wire: between two flops of one
# chain, ordered by nearest neighbour from the first of them.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set best ""
dict for {chain hops} $chains {
  for {set index 1} {$index < [llength $hops]} {incr index} {
    set from [[lindex $hops [expr {$index - 1}]] getInst]
    set to   [[lindex $hops $index] getInst]
    set cost 0
    foreach flop $added_flops {
      set cost [expr {$cost + [span $from $flop] + [span $flop $to]}]
    }
    set cost [expr {$cost - [llength $added_flops] * [span $from $to]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $index]
    }
  }
}

set splice_nets {}
if {[llength $added_flops]} {
  lassign $best cost chain index
  set hops [dict get $chains $chain]
  set from [[lindex $hops [expr {$index - 1}]] getInst]
  set to   [lindex $hops $index]

  set order {}
  set left  $added_flops
  set here  $from
  while {[llength $left]} {
    set pick [lindex $left 0]
    foreach flop $left {
      if {[span $here $flop] < [span $here $pick]} {
        set pick $flop
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set here $pick
  }

  # The hop net, perhaps behind hold buffers, feeds the run, and the run's
  # last flop feeds the hop's old sink.
  set hop_net [$to getNet]
  $to disconnect
  set net $hop_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $to connect $net
  lappend splice_nets $hop_net $net

  set base_report $::env(ECO_BASE_REPORTS)/scan_chains.txt
  set input  [open $base_report]
  set output [open $::env(REPORTS_DIR)/scan_chains.txt w]
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (.*)$} $line -> number in out length ends] && $number == $chain} {
      set line "chain $number $in $out [expr {$length + [llength $order]}] $ends"
    }
    puts $output $line
  }
  close $input
  close $output
  utl::info FLW 612 "[llength $order] flops inserted into chain $chain after [$from getName]"
} else {
  file copy -force $::env(ECO_BASE_REPORTS)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains.txt
}

# ==============================================================================
# Far loads of start nets
# ==============================================================================

# A start net that gains loads far from its driver and from every pin
# that it had passes them through a new buffer beside the driver, which the
# resizer may then size. Hung on a flag register directly, the counter's
# loads 40 um off gave its hit gate beside the select 214 ps of input slew
# and -43.6 ps at SS. A new load beside an old pin adds little wire, and a
# buffer there only split the old route (seven of the status bits' merge
# gates, each beside the flop that it feeds).
proc far_from_all {points x y limit} {
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $limit} {
      return 0
    }
  }
  return 1
}

set far_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set far_buffers 0
set sta_nets {}
foreach sta_net [get_nets *] {
  dict set sta_nets [sta::sta_to_db_net $sta_net] $sta_net
}
estimate_parasitics -placement
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $connections $name]} {
    continue
  }
  set old [dict get $connections $name]
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $old [$iterm getName]] < 0} {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $far_limit && [far_from_all [dict get $old_points $name] $x $y $far_limit]} {
        lappend far $iterm
      }
    }
  }
  if {![llength $far]} {
    continue
  }
  set sta_net [dict get $sta_nets $net]
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[lsearch -exact $far [sta::sta_to_db_pin $pin]] >= 0} {
      lappend loads $pin
    }
  }
  incr far_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $sta_net -load_pins $loads \
    -location [list [expr {double($dx) / [$block getDbUnitsPerMicron]}] [expr {double($dy) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_far_$far_buffers -net_name eco_far_net_$far_buffers
}
utl::info FLW 625 "$far_buffers start nets pass their far new loads through a buffer"
legalize_new

# ==============================================================================
# Timing of the new logic
# ==============================================================================

# The resizer may touch only the new cells and the nets that they drive, so
# that no start cell moves and no start net is split.
foreach inst [$block getInsts] {
  if {[dict exists $placements [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $connections [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Unchanged nets keep their extraction. read_spef drops the estimate of
# every other net, which left the hit gates with no wire (46 ps, 104 ps
# after routing), so each new or changed net but the clock's gets the
# capacitance of its half perimeter at the platform's signal wire value.
# set_load takes precedence over the extraction, so it stays out of the
# routed timing, which eco_finish.tcl takes in a session of its own.
proc time_with_extraction {} {
  estimate_parasitics -placement
  read_parasitics $::base/6_final.spef
  foreach sta_net [get_nets *] {
    set net  [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"
        || ([dict exists $::connections $name] && [dict get $::connections $name] eq [net_pins $net])} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    set_load [expr {$length * $::wire_cap}] $sta_net
  }
}

set dbu      [$block getDbUnitsPerMicron]
set wire_cap 0.173
time_with_extraction
dict set summary slacks_patched [worst_slacks]
report_checks -path_delay max -corner slow -digits 1

# repair_design and repair_timing estimate the nets that they touch again.
# Pin swaps and clones are left out, because they would take a start net
# off a pin (ODB-0372), and so are new buffers, which would add nets to
# reroute.
repair_design_helper
time_with_extraction
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
time_with_extraction

# Setup paths through start cells take faster flavours of the same
# footprint. Hold keeps 3 ps through every swapped cell.
set ::env(HOLD_SLACK_MARGIN) 3
set parasitics $base/6_final.spef
source $::env(FLOW_DIR)/scripts/eco_footprint.tcl

# ==============================================================================
# Hold on the new flop inputs
# ==============================================================================

# The new scan hops run from flop to flop. Each flop input that the change
# connects, and that lies under the margin at the fast corner, gets a
# buffer beside it, as often as needed. A start input left on its own net
# keeps its signed-off hop and gets none (run 97 buffered the hop from
# u_way2.hit, whose net had only lost a load). repair_timing would also
# try the start nets, whose loads it may not touch (RSZ-3009).
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# The pins are found on the extracted timing, and the buffers inserted
# once the placement estimate is back, which insert_buffer needs (EST-0104).
set hold_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach pin [concat [get_pins */SI] [get_pins */D]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name  [$dbnet getName]
    if {[dict exists $connections $name] && [[sta::sta_to_db_pin $pin] getName] in [dict get $connections $name]} {
      continue
    }
    if {[hold_slack $pin] < $::env(ECO_HOLD_MARGIN)} {
      lappend short [list $pin $inst]
    }
  }
  if {![llength $short]} {
    break
  }

  estimate_parasitics -placement
  foreach entry $short {
    lassign $entry pin inst
    lassign [$inst getLocation] x y
    incr hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  }
  time_with_extraction
}
utl::info FLW 631 "$hold_buffers hold buffers on new flop inputs"

legalize_new

# ==============================================================================
# New cells clear of held wires
# ==============================================================================

# The router cannot reach a pin under a held M2 wire, so each new cell
# goes, within 20 rows and 160 sites of its legal place, where the fewest
# unchanged nets run over it, a net counting as 5 um of its nets' half
# perimeter, and 20 um more where it comes within spacing of the cell's
# M2 pin shapes, since eco_route.tcl then releases it. In run 25, 137
# unchanged nets ran over the new cells as legalized, and 44 of them had to
# be rerouted with the change. In run 97, with 10 rows and 80 sites and no
# count of pin shapes, 13 were released on the new flops' pins. Moved by
# net count and distance alone, the counter's cells took 65 ps of setup
# after routing.
proc changed_nets {} {
  set names {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net])} {
      lappend names $name
    }
  }
  return [lsort $names]
}

set file [open $::env(OBJECTS_DIR)/6_eco_changed.txt w]
puts $file [join [changed_nets] "\n"]
close $file
set file [open $::env(OBJECTS_DIR)/6_eco_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $placements [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
write_def $::env(OBJECTS_DIR)/6_eco_legal.def
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/eco_clear.py \
  --def $::env(OBJECTS_DIR)/6_eco_legal.def \
  --lef {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --new $::env(OBJECTS_DIR)/6_eco_new_cells.txt \
  --changed $::env(OBJECTS_DIR)/6_eco_changed.txt \
  --rows 20 --sites 160 --net-cost 5 --touch-cost 20 \
  --out $::env(OBJECTS_DIR)/6_eco_clear.txt \
  --report $::env(REPORTS_DIR)/6_eco_clear.txt >@ stdout 2>@ stderr

set file [open $::env(OBJECTS_DIR)/6_eco_clear.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] name x y orient
  set inst [$block findInst $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
close $file
check_placement -verbose

time_with_extraction
dict set summary slacks_repaired [worst_slacks]
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1

# ==============================================================================
# Wires
# ==============================================================================

set destroyed 0
set unrouted  0
set rerouted  [changed_nets]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  } else {
    incr unrouted
  }
}
utl::info FLW 621 "wires of $destroyed nets destroyed, $unrouted new or unrouted nets"

# ==============================================================================
# Fill and connect
# ==============================================================================

# Fill goes in before routing, so that its supply pins are joined here,
# where the grid's connection rules are.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The changed layout goes to eco_route.tcl as a DEF. The router's last
# step crashed in a session read from the database with nets held
# (dbITerm::setAccessPoint), and it runs in one read from the DEF. The
# list of released nets of an earlier run goes, so that routing starts
# with its first pass.
write_def $::env(OBJECTS_DIR)/6_eco_patched.def
file delete {*}[lmap name {released.txt pass.txt again keepouts.txt} {file join $::env(OBJECTS_DIR) 6_eco_$name}]
set file [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file

set file [open $::env(REPORTS_DIR)/6_eco_change.txt w]
foreach line [list \
  [format "%-28s %s" "slack ps (setup hold) by corner" $::env(CORNERS)] \
  [format "%-28s %s" before [dict get $summary slacks_before]] \
  [format "%-28s %s" patched [dict get $summary slacks_patched]] \
  [format "%-28s %s" placed [dict get $summary slacks_repaired]] \
  [format "%-28s %d" hold_buffers $hold_buffers] \
  [format "%-28s %d" far_buffers $far_buffers]] {
  puts $line
  puts $file $line
}
close $file
