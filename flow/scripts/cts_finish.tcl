# ==============================================================================
# cts_finish.tcl : SRAM clocks, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clocks on the register tree
# ==============================================================================

# Each SRAM clock pin joins the leaf net whose buffer sits nearest to it, so
# the SRAM is clocked with the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net    [[$inst findITerm CLK] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    dict set leaves [$net getName] [$driver getLocation]
  }
}

foreach pin $::sram_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set best  ""
  set reach 0
  dict for {net location} $leaves {
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $reach} {
      set best  $net
      set reach $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 522 "no register leaf net for $name/$mterm"
  }
  $iterm connect [$block findNet $best]
}
utl::info FLW 523 "[llength $::sram_clock_pins] SRAM clock pins joined the register tree"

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
