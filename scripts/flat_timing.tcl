# ==============================================================================
# flat_timing.tcl : flat timing of the top and all partitions
# ==============================================================================

# Run from the project root, one corner and mode per session:
#   FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl
# SIGNOFF_ROOT holds the sign-off folders of both levels, and FLAT_TOP or
# FLAT_PARTITION replaces one of them. FLAT_SUFFIX (_1200) picks a grade's
# constraints, and FLAT_SDC replaces the top's constraints.

set root      [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner    [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set top       [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "$root/mtwara_acl"}]
set partition [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "$root/acl_partition"}]
set out       [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat_timing"}]
set threads   [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
set suffix    [expr {[info exists ::env(FLAT_SUFFIX)] ? $::env(FLAT_SUFFIX) : ""}]
set sdc       constraints/mtwara_acl$suffix.$mode.sdc
if {![file exists $sdc]} {
  set sdc constraints/mtwara_acl.$mode.sdc
}
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
set session   ${mode}_$corner

sta::set_thread_count $threads
file mkdir $out
set summary [open $out/$session.txt w]
set details $out/$session.rpt
close [open $details w]

# The flow's own switches would loosen the constraints.
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(TIMING_VIEW)

# ==============================================================================
# Reporting
# ==============================================================================

set check_title "flat_timing $session"
source [file join [file dirname [info script]] check_report.tcl]

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# The launching register's clock pin, or the input port, of a path
proc start_of {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set previous ""
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      return [get_full_name [expr {$previous ne "" ? $previous : $pin}]]
    }
    set previous $pin
  }
  return [get_full_name [lindex $pins end]]
}

# Worst path of a search as {slack start end}, or "" when none is found. The
# path ends are read before report_checks, which frees them.
proc worst {side args} {
  set found ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [$path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [start_of $path_end] [get_full_name [$path_end pin]]]
    }
  }
  if {$found ne ""} {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded {*}$args >> $::details
  }
  return $found
}

# One summary row; a missing path or a negative slack fails
proc judge {label side found} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  if {$found eq ""} {
    fail "$label $word: no path is timed"
    return ""
  }
  lassign $found slack start end
  line [format "%-6s %-16s %9s ps  %s -> %s" $word $label [ps $slack] $start $end]
  if {$slack < 0} {
    fail "$label $word slack [ps $slack] ps"
  }
  return $slack
}

line "flat timing, mode $mode, corner $corner"

# ==============================================================================
# Design
# ==============================================================================

# The partition's own hold figures are read at the end.
set level        flat
set part_report  $partition/report.json
set extra_inputs [list $part_report]
source [file join [file dirname [info script]] load_design.tcl]

# ==============================================================================
# Worst paths
# ==============================================================================

foreach side {max min} {
  judge "design" $side [worst $side]
}

# ==============================================================================
# Port paths
# ==============================================================================

# These count from the port reference noted above.
foreach side {max min} {
  judge "ports in" $side [worst $side -from [all_inputs -no_clocks]]
  judge "ports out" $side [worst $side -to [all_outputs]]
}

# ==============================================================================
# Paths across the partition boundary
# ==============================================================================

# The clock and the static test controls carry no data path across the pin.
set skipped {clk scan_en test_mode}

foreach copy $names {
  set inputs  {}
  set outputs {}
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    regsub {\[.*} $port "" base
    if {$base in $skipped} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach side {max min} {
    judge "$copy in" $side [worst $side -through $inputs]
    judge "$copy out" $side [worst $side -through $outputs]
  }
}

# ==============================================================================
# Hold inside the partitions
# ==============================================================================

# The partition's own run gives the hold figure of this mode and corner.
set handle [open $part_report]
set report [read $handle]
close $handle
set figure "hold_slack_${mode}_${corner}_ns"
if {![regexp "\"$figure\": (\[-+0-9.eE\]+)" $report -> alone]} {
  fail "$part_report has no figure $figure"
  set alone ""
}

# Register pins grouped by the partition copy that holds them
set from {}
set to   {}
foreach pin [all_registers -clock_pins] {
  dict lappend from [lindex [split [get_full_name $pin] /] 0] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend to [lindex [split [get_full_name $pin] /] 0] $pin
}

foreach copy $names {
  if {![dict exists $from $copy] || ![dict exists $to $copy]} {
    fail "$copy holds no register"
    continue
  }
  set slack [judge "$copy inside" min [worst min -from [dict get $from $copy] -to [dict get $to $copy]]]
  if {$slack ne "" && $alone ne ""} {
    line [format "%-6s %-16s %9s ps  alone, flat minus alone %.1f ps" "" "" [format %.1f [expr {$alone * 1e3}]] [expr {$slack * 1e12 - $alone * 1e3}]]
  }
}

finish
