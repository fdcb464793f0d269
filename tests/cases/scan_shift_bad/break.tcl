# ==============================================================================
# break.tcl : netlist copy with one scan input moved
# ==============================================================================

# Usage: tclsh break.tcl MODE NETLIST REPORT OUTPUT
#   cross  the first flop of chain 1 takes the scan input of chain 0
#   skip   the flop after the first of chain 0 takes that first flop's scan
#          input, which leaves chain 0 one flop short
#   open   the flop after the first of chain 0 takes an undriven net

lassign $argv mode netlist report output

proc fail {message} {
  puts stderr "break: $message"
  exit 1
}

if {$mode ni {cross skip open} || $output eq ""} {
  fail "usage: break.tcl cross|skip|open NETLIST REPORT OUTPUT"
}

set handle [open $report]
set first {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+\d+\s+(\S+)\s+\S+$} [string trim $line] -> index name]} {
    # The report escapes brackets as the database does, the netlist does not.
    dict set first $index [regsub -all {\\(.)} $name {\1}]
  }
}
close $handle
foreach index {0 1} {
  if {![dict exists $first $index]} {
    fail "$report has no chain $index"
  }
}

set handle [open $netlist]
set statements [split [read $handle] ";"]
close $handle

# ==============================================================================
# Instances and nets
# ==============================================================================

set position {}
set pins {}
set loads {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement \
         -> cell name body] && $cell ni {module input output inout wire assign}} {
    set name [string trimleft $name "\\"]
    dict set position $name $index
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $name $pin $net
      if {$pin ni {Y QN Q GCLK L H}} {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  incr index
}

proc pin_net {name pin} {
  if {![dict exists $::pins $name $pin]} {
    fail "no pin $pin on $name"
  }
  return [dict get $::pins $name $pin]
}

# Follows QN of FLOP through single-input cells to the next scan input.
proc next_flop {flop} {
  set net [pin_net $flop QN]
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
      lassign $load name pin
      if {$pin eq "SI"} {
        return $name
      }
      if {$pin eq "A" && [dict exists $::pins $name Y] && [dict size [dict get $::pins $name]] == 2} {
        set next [dict get $::pins $name Y]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  fail "no scan flop follows $flop"
}

# ==============================================================================
# Move
# ==============================================================================

if {$mode eq "cross"} {
  set victim [dict get $first 1]
  set source [pin_net [dict get $first 0] SI]
} elseif {$mode eq "skip"} {
  set victim [next_flop [dict get $first 0]]
  set source [pin_net [dict get $first 0] SI]
} else {
  set victim [next_flop [dict get $first 0]]
  set source scan_shift_open
}
if {![dict exists $position $victim]} {
  fail "no instance $victim"
}
set at [dict get $position $victim]
set before [pin_net $victim SI]
set statement [lindex $statements $at]
set replacement [string map {\\ \\\\ & \\&} ".SI($source)"]
regsub {\.SI\(\s*[^()]*?\s*\)} $statement $replacement statement
lset statements $at $statement

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "break: $mode, SI of $victim moved from $before to $source"
