# ==============================================================================
# pin_listing.tcl : every port of a layout with its shapes
# ==============================================================================

# Run from the project root:
#   PINS_ODB=X.odb PINS_LISTING=X.txt openroad -no_splash -exit scripts/pin_listing.tcl

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set lines [list [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [format "%s %s %s %d %d %d %d" [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Pin order along the edge, west to east
set order {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend order [list [$bterm getName] [$box xMin] [$box yMin]]
}
set index 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
  lappend lines [format "order %d %s" [incr index] [lindex $entry 0]]
}

set file [open $::env(PINS_LISTING) w]
puts $file [join [lsort $lines] "\n"]
close $file
utl::info FLW 711 "[llength [$block getBTerms]] ports listed from $::env(PINS_ODB)"
