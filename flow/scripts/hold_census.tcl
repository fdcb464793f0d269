# ==============================================================================
# hold_census.tcl : hold endpoints and buffers by class
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CENSUS_ODB) $::env(CENSUS_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set scene  fast

# ==============================================================================
# Clock branches
# ==============================================================================

# A register's leaf is the net on its clock pin. Its branch is the first
# net on the way to the root that names a column tap, a partition branch, a
# clock gate's output or the control clock, or the root itself.
proc clock_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
          break
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {
          expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]}
        }] 0]
        if {$input eq ""} {
          break
        }
        set net [$input getNet]
      }
      break
    }
  }
  return $nets
}

proc branch_of {nets} {
  foreach name $nets {
    if {[regexp {^clk_(tap|part|gate)_\d+$|^ctl_clk$|_clk$} $name]} {
      return $name
    }
  }
  return [lindex $nets end]
}

# ==============================================================================
# Endpoint classes
# ==============================================================================

proc inst_of_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}

# Rising arrival at a register's clock pin, earliest of the scenes
proc clock_arrival {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$path eq "NULL"} {
        return ""
      }
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return ""
}

# Path pins run from the end back to the clock source. The launch point is
# the first register clock pin or block pin on the way out, or the data
# port itself.
proc launch_pin {pins} {
  foreach pin [lreverse $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

proc class_of {end_pin start_pin end_clock} {
  set end_inst   [inst_of_pin $end_pin]
  set start_inst [inst_of_pin $start_pin]
  set end_name   [get_full_name $end_pin]
  if {$end_inst eq "NULL"} {
    return "output ports"
  }
  if {$start_inst eq "NULL"} {
    return [expr {[string match s_axi* [get_full_name $start_pin]] ? "control and AXI" : "input ports"}]
  }
  if {[[$end_inst getMaster] isBlock]} {
    return "top registers to partition pins"
  }
  if {[[$start_inst getMaster] isBlock]} {
    return "partition pins to top registers"
  }
  if {$end_clock eq "ctl_clk"} {
    return "control and AXI"
  }
  set kind [expr {[string match */SI $end_name] ? "scan hops" : "data paths"}]
  set start_nets [clock_nets $start_inst]
  set end_nets   [clock_nets $end_inst]
  if {[lindex $start_nets 0] eq [lindex $end_nets 0]} {
    return "$kind under one leaf driver"
  }
  if {[branch_of $start_nets] eq [branch_of $end_nets]} {
    return "$kind inside one branch"
  }
  return "$kind between branches"
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ==============================================================================
# Hold buffers as built
# ==============================================================================

set hold_insts {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_insts $inst
  }
}

# Each hold buffer belongs to the first pin past the string of hold
# buffers that it drives.
proc buffered_endpoint {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match hold* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
        continue
      }
      return [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
}

set buffers_at [dict create]
foreach inst $hold_insts {
  dict incr buffers_at [buffered_endpoint $inst]
}

# ==============================================================================
# Hold paths before repair
# ==============================================================================

# remove_buffers with an empty or unmatched argument strips every buffer,
# the clock tree too, so the count removed is checked.
if {[llength $hold_insts]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}[lmap inst $hold_insts {$inst getName}]
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $hold_insts]} {
    utl::error FLW 531 "removed $removed buffers for [llength $hold_insts] hold buffers"
  }
  estimate_parasitics -placement
}

set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]

set classes [dict create]
set seen    [dict create]
foreach end $ends {
  set path     [$end path]
  set pins     [$path pins]
  set end_term [sta::sta_to_db_pin [$end pin]]
  set end_pin  [expr {$end_term eq "NULL" || $end_term eq "" ? [get_full_name [$end pin]] : [$end_term getName]}]
  set start    [launch_pin $pins]
  set clock    [get_name [$end target_clk]]
  set class    [class_of [$end pin] $start $clock]
  set slack    [sta::time_sta_ui [$end slack]]
  set launch   [clock_arrival [inst_of_pin $start]]
  set capture  [clock_arrival [inst_of_pin [$end pin]]]
  set buffers  [expr {[dict exists $buffers_at $end_pin] ? [dict get $buffers_at $end_pin] : 0}]
  dict set seen $end_pin 1
  dict lappend classes $class [list $slack $launch $capture $buffers]
  if {[llength [dict get $classes $class]] <= 3} {
    puts [format "example %-34s %7.1f ps  %s -> %s" $class $slack [get_full_name $start] $end_pin]
  }
}

# Buffers whose pin did not come back as a path end before repair
set unmatched 0
dict for {pin count} $buffers_at {
  if {![dict exists $seen $pin]} {
    incr unmatched $count
  }
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(CENSUS_REPORT) w]
puts $report [format "# hold census of %s at %s, margin %s ps, %d hold buffers" \
  $::env(CENSUS_ODB) $scene $margin [llength $hold_insts]]
puts $report [format "%-34s %9s %8s %12s %12s %12s" class endpoints buffers "slack(ps)" "launch(ps)" "capture(ps)"]
set total_ends 0
set total_buffers 0
dict for {class rows} $classes {
  set buffers [expr [join [lmap row $rows {lindex $row 3}] +]]
  incr total_ends [llength $rows]
  incr total_buffers $buffers
  puts $report [format "%-34s %9d %8d %12.1f %12.1f %12.1f" $class [llength $rows] $buffers \
    [median [lmap row $rows {lindex $row 0}]] \
    [median [lmap row $rows {expr {[lindex $row 1] eq "" ? [continue] : [lindex $row 1]}}]] \
    [median [lmap row $rows {expr {[lindex $row 2] eq "" ? [continue] : [lindex $row 2]}}]]]
}
puts $report [format "%-34s %9d %8d" total $total_ends $total_buffers]
puts $report [format "%-34s %9s %8d" "buffers at other pins" "" $unmatched]

# Scan flops, for a figure per scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report [format "scan flops %d, hold buffers per scan flop %.2f" \
  $scan_flops [expr {double([llength $hold_insts]) / max(1, $scan_flops)}]]
close $report
puts [exec cat $::env(CENSUS_REPORT)]
