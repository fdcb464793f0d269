# ==============================================================================
# post_cts.tcl : branch balance, constraints on the tree, timing repair
# ==============================================================================

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

# ==============================================================================
# Branches
# ==============================================================================

# A branch starts at a column's register or partition net, or at a clock
# gate's output, and ends at the clock pins below it. Clock buffers are
# passed, the tree builder's dummy loads are left out, and a clock gate
# starts a branch of its own.
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set branches {}
foreach net [$block getNets] {
  if {[regexp {^clk_(tap|part)_\d+$} [$net getName]]} {
    lappend branches $net
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branches [[$inst findITerm GCLK] getNet]
  }
}

# ==============================================================================
# Partition insertion delay
# ==============================================================================

# The partition's pin registers are clocked later than its clock pin by the
# mean arrival that the partition's own session measured beside each
# timing model.
proc partition_insertion {libraries} {
  foreach path $libraries {
    if {[string match *acl_partition* [file tail $path]]} {
      set name [file rootname $path].insertion
      if {![file readable $name]} {
        utl::error FLW 511 "no pin register insertion beside $path"
      }
      set file [open $name]
      set value [string trim [read $file]]
      close $file
      if {![string is double -strict $value]} {
        utl::error FLW 516 "cannot read the insertion in $name"
      }
      return $value
    }
  }
  utl::error FLW 512 "no timing model of acl_partition in $libraries"
}

set insertion [list \
  [partition_insertion $::env(SLOW_LIB_FILES)] \
  [partition_insertion $::env(FAST_LIB_FILES)]]

# ==============================================================================
# Balance
# ==============================================================================

# A branch's latency is the mean arrival of the rising edge at its sinks,
# late at the slow corner and early at the fast one. The partition
# branches count with their insertion delay.
proc branch_latency {net insertion} {
  sta::find_requireds
  set sinks [branch_sinks $net]
  set total {0.0 0.0}
  foreach iterm $sinks {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    foreach side {max min} corner {0 1} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} {
        utl::error FLW 515 "no clock arrival at [$iterm getName]"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set time [expr {$time + [lindex $insertion $corner]}]
      }
      lset total $corner [expr {[lindex $total $corner] + $time}]
    }
  }
  return [lmap sum $total {expr {$sum / max(1, [llength $sinks])}}]
}

proc delay_branch {net master count} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    # Instance and net names differ, as a Verilog netlist needs.
    set name  [$net getName]_delay_[incr ::delay_count]
    set inst  [odb::dbInst_create $block $master ${name}_buf]
    set next  [odb::dbNet_create $block $name]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::delay_count 0
set latency {}
set step    {}
foreach net $branches {
  dict set latency [$net getName] [branch_latency $net $insertion]
  dict set step [$net getName] {20.0 11.0}
}
set before $latency

# The target is the branch latest at the slow corner, normally a partition
# branch. The top's buffers speed up more from slow to fast than the
# partition's tree does, so a branch matched at the slow corner would run
# early at the fast one. Each branch therefore gets the number of buffers
# that leaves equal and opposite misses at the two corners.
set target [lindex [dict keys $latency] 0]
dict for {name times} $latency {
  if {[lindex $times 0] > [lindex [dict get $latency $target] 0]} {
    set target $name
  }
}
set goal [dict get $latency $target]

proc buffers_short {now goal step} {
  set short 0.0
  foreach have $now want $goal {
    set short [expr {$short + $want - $have}]
  }
  return [expr {$short / ([lindex $step 0] + [lindex $step 1])}]
}

# ==============================================================================
# Clock gates
# ==============================================================================

# Balancing behind a clock gate left the overflow array's gates clocked
# about 320 ps before their registers, and their enables, four gates deep
# from the update controller, missed the gating check by 1.3 ps after the
# tree (run 17). Most of the delay that a column's gated branches need is
# therefore put ahead of the gates, on the column's gate net: seven tenths
# of the least that any of its gated branches lacks.
proc gated_branches {net} {
  set branches {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend branches [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $branches
}

set gate_buffers 0
foreach net [$block getNets] {
  if {![regexp {^clk_gate_\d+$} [$net getName]]} {
    continue
  }
  set shorts {}
  foreach branch [gated_branches $net] {
    set name [$branch getName]
    lappend shorts [buffers_short [dict get $latency $name] $goal [dict get $step $name]]
  }
  if {![llength $shorts]} {
    continue
  }
  set count [expr {int(0.7 * [tcl::mathfunc::min {*}$shorts])}]
  if {$count > 0} {
    delay_branch $net $delay $count
    incr gate_buffers $count
  }
}
if {$gate_buffers} {
  estimate_parasitics -placement
  foreach net $branches {
    dict set latency [$net getName] [branch_latency $net $insertion]
  }
}
utl::info FLW 517 "$gate_buffers delay buffers ahead of the clock gates"

# The first pass adds one buffer to each short branch, because the first
# one also unloads the branch's driver and says little of a buffer's delay.
# The second adds seven tenths of the rest, so that no branch passes its
# goal, and measures the delay of a buffer at each corner. The last ones
# round to the goal.
for {set pass 0} {$pass < 4} {incr pass} {
  set added {}
  foreach net $branches {
    set name  [$net getName]
    set short [buffers_short [dict get $latency $name] $goal [dict get $step $name]]
    set count [expr {$pass == 0 ? min(1, int(round($short))) : $pass == 1 ? int(0.7 * $short) : int(round($short))}]
    if {$count > 0} {
      delay_branch $net $delay $count
      dict set added $name $count
    }
  }
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  foreach net $branches {
    set name [$net getName]
    set now  [branch_latency $net $insertion]
    if {$pass > 0 && [dict exists $added $name]} {
      dict set step $name [lmap new $now old [dict get $latency $name] {
        expr {max(5.0, ($new - $old) / [dict get $added $name])}
      }]
    }
    dict set latency $name $now
  }
}

utl::info FLW 513 [format "partition insertion delay %.1f ps slow, %.1f ps fast, %d delay buffers" \
  {*}$insertion $::delay_count]
foreach net $branches {
  set name [$net getName]
  utl::info FLW 514 [format "%-40s %4d sinks  slow %6.1f -> %6.1f  fast %6.1f -> %6.1f ps" $name \
    [llength [branch_sinks $net]] \
    [lindex [dict get $before $name] 0] [lindex [dict get $latency $name] 0] \
    [lindex [dict get $before $name] 1] [lindex [dict get $latency $name] 1]]
}

# ==============================================================================
# Constraints and repair
# ==============================================================================

# The port delays refer to the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Nearly every scan hop of the top's 6,000 flops needs a hold buffer, which
# is more than repair_timing's default limit of a fifth of the instances.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement
