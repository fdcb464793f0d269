# ==============================================================================
# load_design.tcl : one level or the flat design, loaded for sta
# ==============================================================================

# Sourced after check_report.tcl. The sourcing script sets level (flat,
# acl_partition or mtwara_acl), mode, corner, top, partition, sdc and
# extra_inputs, and view for the top alone.

# ==============================================================================
# Inputs
# ==============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
set srams    {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}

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

# The top alone times each partition copy by the partition's timing view.
switch $level {
  flat {
    set design   mtwara_acl
    set netlists [list $top/layout/final.v $partition/layout/final.v]
    set spefs    [list $top/parasitics/$corner.spef $partition/parasitics/$corner.spef]
  }
  mtwara_acl {
    set design   mtwara_acl
    set netlists [list $top/layout/final.v]
    set spefs    [list $top/parasitics/$corner.spef]
    lappend files $view
  }
  acl_partition {
    set design   acl_partition
    set netlists [list $partition/layout/final.v]
    set spefs    [list $partition/parasitics/$corner.spef]
  }
  default {
    fail "unknown level $level"
    finish
  }
}

foreach file [concat $files $netlists $spefs $extra_inputs [list $sdc]] {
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
set status [catch {link_design -no_black_boxes $design} linked]
set text [sta::redirect_string_end]
puts $text
set problem [lindex [regexp -all -inline -line {^.*(?:not found|Error).*$} $text] 0]
if {$status || !$linked || $problem ne ""} {
  fail "link of $design: [expr {$problem ne "" ? $problem : $linked}]"
  finish
}

set names {}
if {$level eq "flat"} {
  set copies [get_cells -filter "ref_name == acl_partition" u_part*]
  set names  [lsort [lmap copy $copies {get_full_name $copy}]]
  if {$names ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
    fail "the top holds the partition copies {$names}, not u_part0 to u_part7"
    finish
  }
}

read_spef [lindex $spefs 0]
foreach copy $names {
  read_spef -path $copy [lindex $spefs 1]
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
if {[llength $roots]} {
  set_disable_timing $roots
}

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
if {[llength $roots]} {
  unset_disable_timing $roots
}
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
  line [format "note  port delays of %s count from %s, clock arrival %.1f ps, mean of the %s registers %.1f ps" \
    $clock $label $arrival [expr {$level eq "acl_partition" ? "partition's" : "top's"}] [dict get $means $clock]]
  if {[lindex [split $label /] 0] in $names} {
    fail "port delays of $clock count from $label, inside a partition copy"
  }
}
if {$level ne "mtwara_acl"} {
  line "note  SRAM paths are estimates: their views are typical only, derated 10% by the SDC"
}

# ==============================================================================
# Annotation
# ==============================================================================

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

source [file join [file dirname [info script]] loaded_driver.tcl]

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
