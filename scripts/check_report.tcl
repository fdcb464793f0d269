# ==============================================================================
# check_report.tcl : summary lines and verdict of a project check
# ==============================================================================

# The sourcing script opens ::summary and sets ::check_title first.
set failures {}

proc line {text} {
  puts $::summary $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  line "FAIL  $text"
}

proc finish {} {
  if {[llength $::failures]} {
    line "$::check_title: FAIL ([llength $::failures] failures)"
  } else {
    line "$::check_title: PASS"
  }
  close $::summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}
