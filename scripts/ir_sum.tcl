#!/usr/bin/env tclsh
# ==============================================================================
# ir_sum.tcl : static IR drop of both levels added per rail
# ==============================================================================

package require json

set root             [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set partition_report [expr {[info exists ::env(IR_PARTITION_REPORT)] ? $::env(IR_PARTITION_REPORT) : "$root/acl_partition/report.json"}]
set top_report       [expr {[info exists ::env(IR_TOP_REPORT)] ? $::env(IR_TOP_REPORT) : "$root/mtwara_acl/report.json"}]
set out              [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/checks/ir_sum"}]

# ==============================================================================
# Limits in percent of the supply
# ==============================================================================

set limit(sum)           3.0
set limit(acl_partition) 1.0
set limit(mtwara_acl)    2.0

# ==============================================================================
# Drop per net from a sign-off report
# ==============================================================================

set failures {}
set lines    {}

proc fail {message} {
  lappend ::failures $message
  lappend ::lines "FAIL  $message"
}

# Returns {net percent ...}. Each net is an item drop/NET of the check ir,
# whose text starts with the drop in percent of the supply.
proc drops {level file} {
  if {![file readable $file]} {
    fail "$level: no report at $file"
    return {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    fail "$level: $file is not JSON"
    return {}
  }
  if {![dict exists $report checks ir items]} {
    fail "$level: $file has no ir check (verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "none"}])"
    return {}
  }
  set found {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> net]} {
      continue
    }
    if {![regexp {^([-+0-9.eE]+) % \(} [dict get $item text] -> percent]} {
      fail "$level: $name has no figure: [dict get $item text]"
      continue
    }
    dict set found $net $percent
  }
  if {![dict size $found]} {
    fail "$level: the ir check of $file gives no drop per net"
  }
  return $found
}

set partition [drops acl_partition $partition_report]
set top       [drops mtwara_acl $top_report]

# ==============================================================================
# Sum per rail
# ==============================================================================

lappend lines [format "%-6s %11s %6s %11s %6s %8s %6s  %s" \
  rail acl_partition share mtwara_acl share sum limit result]

foreach net [lsort -unique [concat [dict keys $partition] [dict keys $top]]] {
  foreach level {acl_partition mtwara_acl} values [list $partition $top] {
    if {![dict exists $values $net]} {
      fail "$net: no drop figure from $level"
    }
  }
  if {![dict exists $partition $net] || ![dict exists $top $net]} {
    continue
  }
  set inner [dict get $partition $net]
  set outer [dict get $top $net]
  set sum   [expr {$inner + $outer}]
  set ok    [expr {$sum <= $limit(sum)}]
  lappend lines [format "%-6s %10.3f%% %5.1f%% %10.3f%% %5.1f%% %7.3f%% %5.1f%%  %s" \
    $net $inner $limit(acl_partition) $outer $limit(mtwara_acl) $sum $limit(sum) [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    lappend failures "$net: $sum% over $limit(sum)%"
  }
  foreach level {acl_partition mtwara_acl} value [list $inner $outer] {
    if {$value > $limit($level)} {
      lappend lines [format "note  %s %s: %.3f%% is over its share of %.1f%%" $net $level $value $limit($level)]
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
  lappend lines "ir_sum: FAIL ([join $failures {; }])"
} else {
  lappend lines "ir_sum: PASS"
}

file mkdir $out
set handle [open $out/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
