# ==============================================================================
# top_stage_report.tcl : timing and clock summary of a top stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Parasitics
# ==============================================================================

# Routed stages are extracted and each corner reads the result, because one
# read serves only the first corner.
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {![file exists $spef]} {
    set spef $::env(OBJECTS_DIR)/${stage}_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# ==============================================================================
# Timing
# ==============================================================================

set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns  [sta::worst_slack_scene [sta::find_scene fast] min]
set hold_tns  [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]

# ==============================================================================
# Clock arrivals
# ==============================================================================

# Late arrival of the rising edge at the slow corner and early arrival at
# the fast corner, for the top's own registers and for each partition's
# clock pin.
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  return [sta::time_sta_ui [$path arrival]]
}

set partition_pins {}
set register_pins  {}
foreach pin [sta::all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "acl_partition"} {
    lappend partition_pins $pin
  } elseif {![string match ICG* $master]} {
    lappend register_pins $pin
  }
}

set lines [list [format "%-28s %s" stage $stage] \
  [format "%-28s %.1f" setup_wns_ps_slow [sta::time_sta_ui $setup_wns]] \
  [format "%-28s %.1f" setup_tns_ps_slow [sta::time_sta_ui $setup_tns]] \
  [format "%-28s %.1f" hold_wns_ps_fast  [sta::time_sta_ui $hold_wns]] \
  [format "%-28s %.1f" hold_tns_ps_fast  [sta::time_sta_ui $hold_tns]]]

foreach side {max min} corner {slow fast} {
  set times [lmap pin $register_pins {arrival $pin $side}]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%-28s %.1f %.1f %.1f (%d pins)" \
    register_latency_ps_$corner \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
  foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} $partition_pins] {
    lappend lines [format "%-28s %.1f" "[sta::get_full_name $pin]_$corner" [arrival $pin $side]]
  }
}

set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

report_clock_skew -setup -scenes slow -include_internal_latency
report_clock_skew -hold  -scenes fast -include_internal_latency
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast
