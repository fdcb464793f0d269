# ==============================================================================
# break.tcl : partition views with one pin moved and a taller outline
# ==============================================================================

# Run from the project root with tclsh after the base views are written.
# Copies the base partition's pin order and LEF with kb_data[0] one M5 track
# (0.048 um) east of its place in both and the outline one row (0.27 um)
# taller.

set source build/views/base/acl_partition
set target build/checks/bad/views/acl_partition

foreach file {acl_partition.pins.txt acl_partition.lef} {
  if {![file readable $source/$file]} {
    puts "missing $source/$file"
    exit 1
  }
}
file delete -force $target
file mkdir $target

set handle [open $source/acl_partition.pins.txt]
set text   [read $handle]
close $handle
set pattern {(?n)^(kb_data\[0\]\s+north\s+M5\s+)(\d+\.\d+)$}
if {![regexp $pattern $text -> head position]} {
  puts "kb_data\[0\] is not on the north edge in M5"
  exit 1
}
regsub $pattern $text "\\1[format %.3f [expr {$position + 0.048}]]" text
set handle [open $target/acl_partition.pins.txt w]
puts -nonewline $handle $text
close $handle

set handle [open $source/acl_partition.lef]
set text   [read $handle]
close $handle
if {![regsub {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text "SIZE \\1 BY [format %.3f 182.52] ;" text]} {
  puts "no SIZE in $source/acl_partition.lef"
  exit 1
}
set pattern {(?n)(PIN kb_data\[0\]\n(?:.*\n)*?\s+RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)}
if {![regexp $pattern $text -> head left bottom right top]} {
  puts "no RECT for kb_data\[0\] in $source/acl_partition.lef"
  exit 1
}
set moved "[format %.3f [expr {$left + 0.048}]] $bottom [format %.3f [expr {$right + 0.048}]] $top"
regsub $pattern $text "\\1$moved" text
set handle [open $target/acl_partition.lef w]
puts -nonewline $handle $text
close $handle
puts "wrote $target"
