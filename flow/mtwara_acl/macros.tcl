# ==============================================================================
# macros.tcl : partition placement at the top
# ==============================================================================

# Partitions stand 8.424 um apart, their size taken from the abstract. The
# pitch is a multiple of the M5 track pitch, so the pins stay on track.
# The south row (u_part4 to u_part7) stands R0 on the south edge with its
# pin edge facing north. The north row (u_part0 to u_part3) is mirrored (MX)
# on the north edge, so its pin edge faces south and the same west-to-east
# pin order serves both rows across the 39.96 um strip.

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 311 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster acl_partition]
set pitch  [expr {[$master getWidth] / double($dbu) + 8.424}]
set height [expr {[$master getHeight] / double($dbu)}]
set strip  39.96

for {set column 0} {$column < 4} {incr column} {
  set x [expr {round($column * $pitch * $dbu)}]

  set north [find_macro acl_partition u_part$column]
  $north setOrient MX
  $north setLocation $x [expr {round(($height + $strip) * $dbu)}]
  $north setPlacementStatus FIRM

  set south [find_macro acl_partition u_part[expr {$column + 4}]]
  $south setOrient R0
  $south setLocation $x 0
  $south setPlacementStatus FIRM
}

