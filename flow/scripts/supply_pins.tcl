# ==============================================================================
# supply_pins.tcl : keep supply pins on the grid's pin layer only
# ==============================================================================

# pdngen also makes pin shapes of the M1 and M2 rails that end on the die
# edge. Only the straps on SUPPLY_PIN_LAYER are meant as
# supply pins, so the others are removed.

set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 401 "removed $removed supply pin shapes off $::env(SUPPLY_PIN_LAYER)"
