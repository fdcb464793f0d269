# ==============================================================================
# break.tcl : partition parasitics with one net left out
# ==============================================================================

# Run from the project root with tclsh, after the partition's sign-off run
# (SIGNOFF_ROOT names another folder of sign-off runs).
# Writes a copy of its sign-off folder in which the slow corner's SPEF lacks
# the first net that joins a cell output to a cell input and no port.

set root   [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set source $root/acl_partition
set target build/checks/bad/flat_timing/acl_partition

foreach file {layout/final.v report.json parasitics/SS.spef} {
  if {![file readable $source/$file]} {
    puts "missing $source/$file"
    exit 1
  }
}

file delete -force $target
file mkdir $target/layout $target/parasitics
foreach file {layout/final.v report.json} {
  file link -symbolic $target/$file [file normalize $source/$file]
}

set input  [open $source/parasitics/SS.spef]
set output [open $target/parasitics/SS.spef w]
set held    {}
set dropped ""
while {[gets $input row] >= 0} {
  if {$dropped eq "" && [string match {\*D_NET *} $row]} {
    set held [list $row]
    continue
  }
  if {[llength $held]} {
    lappend held $row
    if {$row ne "*END"} {
      continue
    }
    if {[lsearch -regexp $held {^\*P }] < 0 && [lsearch -regexp $held {^\*I \S+ O}] >= 0 && \
        [lsearch -regexp $held {^\*I \S+ I}] >= 0} {
      set dropped [lindex $held 0 1]
    } else {
      puts $output [join $held "\n"]
    }
    set held {}
    continue
  }
  puts $output $row
}
close $input
close $output

if {$dropped eq ""} {
  puts "no net between two cells in $source/parasitics/SS.spef"
  exit 1
}
puts "left out $dropped"
