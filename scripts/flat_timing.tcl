# ==============================================================================
# flat_timing.tcl : flat timing of the top and all partitions
# ==============================================================================

# Run from the project root, one corner and mode per session:
#   FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl
# SIGNOFF_ROOT holds the sign-off folders of both levels, and FLAT_TOP or
# FLAT_PARTITION replaces one of them. FLAT_SDC replaces the top's constraints.

set root      [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner    [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set top       [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "$root/mtwara_acl"}]
set partition [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "$root/acl_partition"}]
set out       [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat_timing"}]
set threads   [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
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

# Run a command and return what it printed
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$message\n$text"
  }
  return $text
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
# Inputs
# ==============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
set srams    {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}
set sdc      [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mtwara_acl.$mode.sdc"}]

set files {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    # The kit ships a second, newer SIMPLE_RVT_FF, which the platform does not use.
    set found [lsearch -all -inline -not $found *_250407.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $group $flavour $corner ($found)"
    }
    lappend files {*}$found
  }
}
foreach sram $srams {
  lappend files $library/$sram.lib
}
set netlists [list $top/layout/final.v $partition/layout/final.v]
set top_spef $top/parasitics/$corner.spef
set part_spef $partition/parasitics/$corner.spef
set part_report $partition/report.json

foreach file [concat $files $netlists [list $top_spef $part_spef $part_report $sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  finish
}

foreach file $files {
  read_liberty $file
}

# ==============================================================================
# Netlists and parasitics
# ==============================================================================

foreach file $netlists {
  if {[catch {read_verilog $file} message]} {
    fail "read_verilog $file: $message"
  }
}

# A missing module is only a warning, and link_design then returns 0.
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes mtwara_acl} linked]
set text [sta::redirect_string_end]
puts $text
set problem [lindex [regexp -all -inline -line {^.*(?:not found|Error).*$} $text] 0]
if {$status || !$linked || $problem ne ""} {
  fail "link of mtwara_acl: [expr {$problem ne "" ? $problem : $linked}]"
  finish
}

set copies [get_cells -filter "ref_name == acl_partition" u_part*]
set names  [lsort [lmap copy $copies {get_full_name $copy}]]
if {$names ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  fail "the top holds the partition copies {$names}, not u_part0 to u_part7"
  finish
}

read_spef $top_spef
foreach copy $names {
  read_spef -path $copy $part_spef
}

# ==============================================================================
# Constraints
# ==============================================================================

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# In shift mode SE is left unknown on the clock gates, before the SDC
# measures its mean clock arrivals. Held at 1 it makes true the condition
# of the ICG's fall-only CLK to GCLK arc, and OpenSTA then drops the
# unconditional arc that carries the rising edge, so the clocks behind the
# gates would lose their source latency.
if {$mode eq "shift"} {
  foreach gate $gates {
    set_logic_dc [$gate find_pin SE]
  }
}

# Sign-off times the top with the partitions as macros, so its port budgets
# count from the mean clock arrival at the top's own registers. The clock
# root inside each copy is cut while the SDC measures that mean, and joined
# again once the port delays are set.
set roots {}
foreach copy $names {
  set found [get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter "direction == input"]
  if {![llength $found]} {
    fail "$copy/clk drives no cell inside the copy"
  }
  lappend roots {*}$found
}
if {[llength $failures]} {
  finish
}
set_disable_timing $roots

# The SDC reads the mean from the propagated tree only once this is set.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
  finish
}
set means {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set means $name [mean_clock_arrival $name]
}
unset_disable_timing $roots
set_propagated_clock [all_clocks]

# Rising clock through every gate
foreach gate $gates {
  foreach edge [get_timing_edges -from [$gate find_pin CLK] -to [$gate find_pin GCLK]] {
    if {[$edge cond] eq "" && [$edge is_disabled_constant]} {
      fail "[get_full_name $gate] passes no rising clock in $mode mode"
    }
  }
}

# Port reference of each clock
foreach clock [lsort [dict keys $means]] {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    fail "port delays of $clock have [llength $chosen] reference pins, not one"
    continue
  }
  set label [lindex [split [lindex $chosen 0] ,] 1]
  set pin   $::clock_arrival::chosen([lindex $chosen 0])
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  line [format "note  port delays of %s count from %s, clock arrival %.1f ps, mean of the top's registers %.1f ps" \
    $clock $label $arrival [dict get $means $clock]]
  if {[lindex [split $label /] 0] in $names} {
    fail "port delays of $clock count from $label, inside a partition copy"
  }
}
line "note  SRAM paths are estimates: their views are typical only, derated 10% by the SDC"

# ==============================================================================
# Annotation
# ==============================================================================

# A driver whose net has no load needs no parasitics (an unused port bit).
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot read report_parasitic_annotation: [string range $text 0 200]"
} else {
  set missing {}
  set idle 0
  foreach row [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $row -> driver]} {
      if {[loaded $driver]} {
        lappend missing $driver
      } else {
        incr idle
      }
    }
  }
  line "note  $unannotated unannotated and $partial partially annotated drivers, $idle of them without a load"
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers lack parasitics: [lrange $missing 0 7]"
  }
}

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
