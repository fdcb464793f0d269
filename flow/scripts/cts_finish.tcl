# ==============================================================================
# cts_finish.tcl : SRAM clocks, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clocks on the register tree
# ==============================================================================

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that
# sits nearest to it, driven from that leaf buffer's input. The SRAM is then
# clocked with the registers around it, and its pin load stays off their
# leaf net (the Bloom flops' clock slew read 84 ps at TT with it there).
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      dict set leaves [$driver getName] [$driver getLocation]
    }
  }
}

set count 0
foreach pin $::sram_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set best  ""
  set reach 0
  dict for {leaf location} $leaves {
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $reach} {
      set best  $leaf
      set reach $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 522 "no register leaf for $name/$mterm"
  }

  set leaf   [$block findInst $best]
  set master [$leaf getMaster]
  set input  [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master sram_clock_[incr count]_buffer]
  set net    [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 523 "$count SRAM clock pins joined the register tree"

# ==============================================================================
# Clock port net
# ==============================================================================

# The tree gives its root net a double-width rule. On the net of the clock
# port that wire would end in a 24 nm pin at the die edge, so the net
# keeps the default rule.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
  }
}

# ==============================================================================
# Constraints against the built tree
# ==============================================================================

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Setup and hold repair
# ==============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
