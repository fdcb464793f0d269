# ==============================================================================
# move_pin.tcl : routed partition with one pin moved by a track
# ==============================================================================

# PINS_ODB is read, and PINS_BAD_ODB written with kb_data[0] one M5 track
# (48 nm) east of its place. The pin listings must then differ.

read_db $::env(PINS_ODB)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {kb_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 48}] [$box yMin] [expr {[$box xMax] + 48}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape

write_db $::env(PINS_BAD_ODB)
