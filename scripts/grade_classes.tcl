# ==============================================================================
# grade_classes.tcl : endpoints near a miss, grouped by path class
# ==============================================================================

# Run from the project root, one configuration per session:
#   GRADE_LEVEL=acl_partition sta -no_splash -exit scripts/grade_classes.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set root      [setting SIGNOFF_ROOT build/signoff]
set level     [setting GRADE_LEVEL flat]
set check     [setting GRADE_CHECK setup]
set corner    [setting GRADE_CORNER [expr {$check eq "setup" ? "SS" : "FF"}]]
set top       [setting GRADE_TOP $root/mtwara_acl]
set partition [setting GRADE_PARTITION $root/acl_partition]
set role      [dict get {SS slow FF fast TT typical} $corner]
set view      [setting GRADE_VIEW [file dirname $root]/flow/acl_partition/abstract/acl_partition_$role.lib]
set sdc       [setting GRADE_SDC constraints/[expr {$level eq "acl_partition" ? $level : "mtwara_acl"}]_1200.func.sdc]
set out       [setting GRADE_OUT build/grade/classes]
set name      [setting GRADE_NAME ${level}_${check}_$corner]
set threads   [setting GRADE_THREADS 2]

# Hold slacks are small by design, so hold lists only the nearest endpoints.
set margin    [setting GRADE_MARGIN [expr {$check eq "setup" ? 30 : 10}]]
set side      [dict get {setup max hold min} $check]
set depth     [setting GRADE_PATHS 10]

sta::set_thread_count $threads
file mkdir $out
set summary [open $out/$name.txt w]
set details $out/$name.rpt
close [open $details w]

# The flow's own switches would loosen the constraints.
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(TIMING_VIEW)

set check_title "grade_classes $name"
source [file join [file dirname [info script]] check_report.tcl]

line "$check classes of $level at $corner under $sdc, endpoints below +$margin ps"

# The grade has functional constraints only.
set mode         func
set extra_inputs {}
source [file join [file dirname [info script]] load_design.tcl]

# Sign-off times these checks too.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ==============================================================================
# Path reading
# ==============================================================================

proc ps {seconds} {
  if {$seconds eq ""} {
    return "-"
  }
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# A register by its instance, anything else by its pin
proc point {pin register_pins} {
  set name [get_full_name $pin]
  if {![$pin is_top_level_port] && [regexp "^(.*)/([join $register_pins |])\$" $name -> instance]} {
    return $instance
  }
  return $name
}

# Cell suffixes, bits, generate indices and partition copies collapsed
proc collapsed {name} {
  regsub -all {\$_[A-Z0-9_]+_(?=/|$)} $name "" name
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {^u_part\d+(?=[/.]|$)} $name {u_part*} name
  return $name
}

# Clock arrival of a rising edge at a register pin, without the edge time
proc arrival {pin clock side} {
  if {$pin eq ""} {
    return ""
  }
  set found ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      set found $time
    }
  }
  return $found
}

# Cells and buffers on the data path, launch and capture arrivals, clocks
proc reading {path_end side} {
  set cells   0
  set buffers 0
  foreach step [lrange [get_property $path_end points] 1 end] {
    set pin [$step pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr cells
    if {[[[$pin instance] liberty_cell] is_buffer]} {
      incr buffers
    }
  }

  # An input port launches from the reference register of its delay.
  set launch [get_property [get_property $path_end startpoint_clock] name]
  set capture [get_property [$path_end target_clk] name]
  set clock_pin ""
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
      break
    }
  }
  if {$clock_pin eq ""} {
    set chosen [array names ::clock_arrival::chosen $launch,*]
    if {[llength $chosen] == 1} {
      set clock_pin $::clock_arrival::chosen([lindex $chosen 0])
    }
  }
  return [list $cells $buffers [arrival $clock_pin $launch $side] [$path_end target_clk_delay] $launch>$capture]
}

proc row {slack count misses reading label worst} {
  lassign $reading cells buffers launch capture clocks
  line [format "%8s %6s %5s %5d %4d %7s %7s  %-16s %s" [ps $slack] $count $misses $cells $buffers \
    [ps $launch] [ps $capture] $clocks $label]
  line [format "%66s %s" "" $worst]
}

set heading [format "%8s %6s %5s %5s %4s %7s %7s  %-16s %s" slack ends miss cells bufs launch capture clocks \
  "class, worst path below"]

# ==============================================================================
# Classes
# ==============================================================================

# An endpoint counts in the class of each of its worst paths, so that a
# class behind a worse one at the same endpoint still shows.
set limit [sta::time_sta_ui [expr {$margin * 1e-12}]]
set ends  [find_timing_paths -path_delay $side -group_path_count 10000000 -sort_by_slack \
  -endpoint_path_count $depth -slack_max $limit]

# The path ends come sorted, so the first one of a class is its worst.
set seen      {}
set endpoints {}
set missing   {}
set classes   {}
foreach path_end $ends {
  set end_pin [$path_end pin]
  set end [point $end_pin D]
  set start_pin [get_property $path_end startpoint]
  set start [point $start_pin {Q QN}]
  set class "[collapsed $start] -> [collapsed $end]"
  set key [list [get_full_name $end_pin] $class]
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  dict set endpoints [get_full_name $end_pin] 1
  set missed [expr {[$path_end slack] < 0}]
  if {$missed} {
    dict set missing [get_full_name $end_pin] 1
  }
  if {[dict exists $classes $class]} {
    dict set classes $class count [expr {[dict get $classes $class count] + 1}]
    dict set classes $class misses [expr {[dict get $classes $class misses] + $missed}]
    continue
  }
  dict set classes $class [dict create count 1 misses $missed slack [$path_end slack] from $start_pin \
    to $end_pin reading [reading $path_end $side] worst "$start -> $end"]
}

set worst [sta::worst_slack_cmd $side]
if {$worst > 1e20} {
  fail "no $check path is timed"
  finish
}
line [format "worst %s %s ps, %d endpoints below +%s ps in %d classes, %d of them below 0 ps" \
  $check [ps $worst] [dict size $endpoints] $margin [dict size $classes] [dict size $missing]]
line ""
line $heading
dict for {class found} $classes {
  row [dict get $found slack] [dict get $found count] [dict get $found misses] [dict get $found reading] $class \
    [dict get $found worst]
}

# Worst path of the three worst classes and of each class across a partition pin
set reported [lrange [dict keys $classes] 0 2]
foreach class [dict keys $classes] {
  regexp {^(\S+) -> (\S+)$} $class -> start end
  if {[string match {u_part\**} $start] != [string match {u_part\**} $end] && $class ni $reported} {
    lappend reported $class
  }
}
foreach class $reported {
  report_checks -path_delay $side -through [dict get $classes $class from] -to [dict get $classes $class to] \
    -format full_clock_expanded -fields {input_pins fanout cap slew} >> $details
}

# ==============================================================================
# Port families
# ==============================================================================

# The flat design's ports meet only top registers, as in the top's session.
if {$level ne "flat"} {
  line ""
  line "worst $check path of each port family"
  line $heading
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set families {}
    foreach port $ports {
      dict lappend families [collapsed [get_full_name $port]] $port
    }
    foreach family [lsort [dict keys $families]] {
      set label "[expr {$direction eq "from" ? "in " : "out"}] $family"
      set path_end [lindex [find_timing_paths -path_delay $side -$direction [dict get $families $family] \
        -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        line [format "%8s %6s %5s %5s %4s %7s %7s  %-16s %s" - - - - - - - - "$label (no timed path)"]
        continue
      }
      set start [point [get_property $path_end startpoint] {Q QN}]
      set end [point [$path_end pin] D]
      row [$path_end slack] - - [reading $path_end $side] $label "$start -> $end"
    }
  }
}

if {[llength $failures]} {
  finish
}
line "$check_title: complete"
close $summary
