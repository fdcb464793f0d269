# ==============================================================================
# clock_report.tcl : clock arrival at port registers and partition pins
# ==============================================================================

# Run from the project root, one level, mode and corner per session, the
# partition ahead of the top:
#   CLOCK_LEVEL=acl_partition CLOCK_MODE=func CLOCK_CORNER=SS \
#     openroad -no_splash -exit scripts/clock_report.tcl
# SIGNOFF_ROOT holds the sign-off folders, whose layout/final.odb and
# parasitics are read. A speed grade gives CLOCK_PERIOD in ps, CLOCK_SUFFIX
# (_1200) for its constraints and CLOCK_VIEWS for its partition's views.

set level   [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "acl_partition"}]
set mode    [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner  [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set root    [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set signoff $root/$level
set odb     [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$signoff/layout/final.odb"}]
set out     [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks/clock_report/$level"}]
set suffix  [expr {[info exists ::env(CLOCK_SUFFIX)] ? $::env(CLOCK_SUFFIX) : ""}]
set views   [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : "build/flow/acl_partition/abstract"}]
set session ${mode}_$corner

sta::set_thread_count 1
file mkdir $out
set summary [open $out/$session.txt w]

unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(TIMING_VIEW)

# ==============================================================================
# Limits
# ==============================================================================

# A partition's pin registers are held to the top's mean arrival as tightly
# as each level's own port registers are held to its own mean (5% of the
# period or 30 ps, whichever is larger), because both sides of the 60/40
# port budget count from the mean clock arrival.
set period      [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 888.8}]
set port_window [expr {max(0.05 * $period, 30.0)}]

# ==============================================================================
# Reporting
# ==============================================================================

set check_title "clock_report $level $session"
source [file join [file dirname [info script]] check_report.tcl]

# Clock arrival of a pin in ps, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] \
               [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

line "clock report, $level, mode $mode, corner $corner"

# ==============================================================================
# Slew limit on clock paths
# ==============================================================================

set sdc constraints/$level$suffix.$mode.sdc
if {![file exists $sdc]} {
  set sdc constraints/$level.$mode.sdc
}
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}
if {![file readable $sdc]} {
  fail "missing $sdc"
  finish
}
set handle [open $sdc]
set clock_slew ""
foreach row [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $row]} {
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $row -> clock_slew]} {
      fail "cannot read the limit in: [string trim $row]"
    }
  }
}
close $handle

# Shift mode has the same tree, so only a slew limit needs it.
if {$mode ne "func" && $clock_slew eq ""} {
  line "note  $sdc sets no clock-path slew limit; nothing to measure in $mode mode"
  finish
}

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    set found [lsearch -all -inline -not $found *_250407.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $group $flavour $corner ($found)"
    }
    lappend files {*}$found
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  lappend files $library/$sram.lib
}
if {$level eq "mtwara_acl"} {
  set view [dict get {SS slow FF fast TT typical} $corner]
  lappend files $views/acl_partition_$view.lib
  set pin_data [file dirname $out]/acl_partition/func_$corner.data
  lappend files $pin_data
}
set spef $signoff/parasitics/$corner.spef

foreach file [concat $files [list $odb $spef]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  finish
}

read_db $odb
foreach file $files {
  if {[string match *.lib* $file]} {
    read_liberty $file
  }
}
read_spef $spef

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
  finish
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] loaded_driver.tcl]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  fail "cannot read report_parasitic_annotation: [string range $text 0 200]"
} else {
  set missing {}
  foreach row [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $row -> driver] && [loaded $driver]} {
      lappend missing $driver
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics from $spef: [lrange $missing 0 7]"
  }
}

# ==============================================================================
# Slew at every clock-tree pin
# ==============================================================================

if {$clock_slew ne ""} {
  set worst 0.0
  set where ""
  set over 0
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  line [format "slew   %-18s %8.1f ps  at %s, %d of %d clock pins over %.1f ps" \
    "clock tree" $worst $where $over $count $clock_slew]
  if {$count == 0} {
    fail "no clock-tree pin found"
  } elseif {$over} {
    fail "$over clock-tree pins over $clock_slew ps"
  }
}

if {$mode ne "func"} {
  finish
}

# ==============================================================================
# Insertion at all registers and at port registers
# ==============================================================================

set register_pins [all_registers -clock_pins]
set all {}
foreach pin $register_pins {
  set registered([get_full_name $pin]) 1
  if {[set value [arrival $pin]] ne ""} {
    lappend all $value
  }
}
if {![llength $all]} {
  fail "no register has a clock arrival"
  finish
}
lassign [stats $all] mean low high
line [format "insert %-18s %8.1f ps  mean, %.1f to %.1f, skew %.1f ps, %d registers" \
  "all registers" $mean $low $high [expr {$high - $low}] [llength $all]]
set level_mean $mean

# Capturing and launching registers of the data ports. Ports under case
# analysis and the clock itself carry no path here.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    dict set port_pins [get_full_name [$clock_path pin]] [$clock_path pin]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      break
    }
    set previous $pin
  }
  if {$previous ne ""} {
    dict set port_pins [get_full_name $previous] $previous
  }
}

set at_ports {}
dict for {name pin} $port_pins {
  if {[info exists registered($name)] && [set value [arrival $pin]] ne ""} {
    lappend at_ports $value
  }
}
if {![llength $at_ports]} {
  fail "no register found on a port path"
  finish
}
lassign [stats $at_ports] port_mean port_low port_high
line [format "insert %-18s %8.1f ps  mean, %.1f to %.1f, skew %.1f ps, %d registers" \
  "port registers" $port_mean $port_low $port_high [expr {$port_high - $port_low}] [llength $at_ports]]

# ==============================================================================
# Partition: hand the pin registers to the top's session
# ==============================================================================

if {$level eq "acl_partition"} {
  set handle [open $out/func_$corner.data w]
  puts $handle [list $port_mean $port_low $port_high]
  close $handle
  finish
}

# ==============================================================================
# Top: partition clock pins and flat arrival at partition pin registers
# ==============================================================================

set handle [open $pin_data]
lassign [read $handle] inner_mean inner_low inner_high
close $handle
if {![string is double -strict $inner_high]} {
  fail "cannot read $pin_data"
  finish
}

line [format "limit  %-18s %8.1f ps  around the top's mean arrival of %.1f ps" \
  "pin registers" $port_window $level_mean]
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins -quiet u_part$index/clk]
  if {$pin eq "" || [set edge [arrival $pin]] eq ""} {
    fail "u_part$index/clk has no clock arrival"
    continue
  }
  set low  [expr {$edge + $inner_low}]
  set high [expr {$edge + $inner_high}]
  set off  [expr {max(abs($low - $level_mean), abs($high - $level_mean))}]
  line [format "flat   %-18s %8.1f ps  at the clock pin, pin registers %.1f to %.1f, %.1f ps off the mean" \
    "u_part$index" $edge $low $high $off]
  if {$off > $port_window} {
    fail [format "u_part%d pin registers %.1f ps off the top's mean arrival, over %.1f ps" $index $off $port_window]
  }
}

finish
