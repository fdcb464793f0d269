# ==============================================================================
# sram_paths.tcl : SRAM read and compare slack of each way
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(PATHS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Functional mode as sign-off times it, on the database's own extraction
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

proc worst {paths} {
  if {![llength $paths]} {
    utl::error FLW 701 "no timing path found"
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}

# Way 0 and 2 sit at the pin edge, 1 and 3 at the south edge
set file [open $::env(PATHS_REPORT) w]
puts $file [format "# %-5s %-6s %-12s %9s  %s" way place path slack_ps endpoint]
foreach way {0 1 2 3} {
  set place [expr {$way % 2 ? "far" : "near"}]
  foreach sram {value meta} {
    set macro [get_cells "u_way$way.u_${sram}_ram.u_macro"]
    lassign [worst [find_timing_paths -from $macro -path_delay max -sort_by_slack]] slack endpoint
    puts $file [format "  %-5s %-6s %-12s %9s  %s" $way $place "${sram}_read" $slack $endpoint]
  }
  set hit [get_pins "u_way$way.hit\$_DFF_P_/D"]
  lassign [worst [find_timing_paths -to $hit -path_delay max -sort_by_slack]] slack endpoint
  puts $file [format "  %-5s %-6s %-12s %9s  %s" $way $place compare $slack $endpoint]

  # The late change gates the hit by the flag on its way into the select
  set flags [get_cells [list "u_way$way.hit\$_DFF_P_" "u_way$way.uncorrectable\$_DFF_P_"]]
  lassign [worst [find_timing_paths -from $flags -to [get_cells rs_*] -path_delay max -sort_by_slack]] slack endpoint
  puts $file [format "  %-5s %-6s %-12s %9s  %s" $way $place select $slack $endpoint]
}
close $file
puts [exec cat $::env(PATHS_REPORT)]
