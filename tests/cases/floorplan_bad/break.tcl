# ==============================================================================
# break.tcl : placed partition with a turned SRAM and swapped pins
# ==============================================================================

# Run from the project root after partition-place:
#   openroad -no_splash -exit tests/cases/floorplan_bad/break.tcl
#   FLOORPLAN_ODB=build/flow/floorplan_bad/3_place.odb \
#     openroad -no_splash -exit scripts/check_floorplan.tcl    (must fail)

# FLOORPLAN_BAD_BUILD names another flow build folder (a speed grade's).
set build [expr {[info exists ::env(FLOORPLAN_BAD_BUILD)] ? $::env(FLOORPLAN_BAD_BUILD) : "build/flow"}]
read_db $build/acl_partition/results/asap7/acl_partition/base/3_place.odb
set block [ord::get_db_block]

# Way 0 value SRAM turned so that its pins face the west die edge
foreach inst [$block getInsts] {
  if {[string match *u_way0?u_value_ram?u_macro [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# Two key pins swapped
set first  [lindex [[$block findBTerm {kb_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {kb_data[1]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach pin [list $first $second] sign {1 -1} {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + $sign * $shift}]
  set x1 [expr {[$box xMax] + $sign * $shift}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
}

file mkdir $build/floorplan_bad
write_db $build/floorplan_bad/3_place.odb
