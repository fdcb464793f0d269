# ==============================================================================
# break.tcl : top constraints with port delays on the ideal clock
# ==============================================================================

# Run from the project root with tclsh. Writes the top's functional
# constraints with the port delays of clk set against the ideal clock edge,
# so no register gives them a reference.

set source constraints/mtwara_acl.func.sdc
set target build/checks/bad/flat_reference/mtwara_acl.func.sdc

set handle [open $source]
set text   [read $handle]
close $handle

set count [regsub -all -line {^set mean\s+\[at_mean_arrival clk\]$} $text {set mean [list -clock clk]} text]
if {$count != 1} {
  puts "$source sets the mean arrival of clk $count times, not once"
  exit 1
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "wrote $target"
