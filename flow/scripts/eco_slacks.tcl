# ==============================================================================
# eco_slacks.tcl : parasitics and worst slacks by corner
# ==============================================================================

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Setup and hold slack in ps, corner by corner
proc worst_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $slacks
}
