# ==============================================================================
# place_report.tcl : timing, size and flavour summary after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Timing
# ==============================================================================

set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns  [sta::worst_slack_scene [sta::find_scene fast] min]
set hold_tns  [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]

# ==============================================================================
# Cells
# ==============================================================================

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# ==============================================================================
# Summary
# ==============================================================================

set lines [list \
  [format "%-24s %s"     level               [$block getName]] \
  [format "%-24s %.1f"   setup_wns_ps_slow   [sta::time_sta_ui $setup_wns]] \
  [format "%-24s %.1f"   setup_tns_ps_slow   [sta::time_sta_ui $setup_tns]] \
  [format "%-24s %.1f"   hold_wns_ps_fast    [sta::time_sta_ui $hold_wns]] \
  [format "%-24s %.1f"   hold_tns_ps_fast    [sta::time_sta_ui $hold_tns]] \
  [format "%-24s %d"     cells               $cells] \
  [format "%-24s %.1f"   slvt_pct            [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
  [format "%-24s %.1f"   utilization_pct     [expr {100.0 * $used / $core_area}]]]

set file [open $::env(REPORTS_DIR)/3_place_summary.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
