# ==============================================================================
# tapcell.tcl : rows, taps and end caps around macros
# ==============================================================================

# A row segment under 14 um cannot hold taps 25 um apart and still keep every
# cell within the kit's tap distance, so such segments are removed and no
# cell can be placed in them (the top's channels between partitions).

# A row on the die's south or north edge has its outer rail on the edge,
# and the grid gives that rail no via, since half of it would lie outside
# the die. Such rows are removed, which left the partition's VSS in one
# piece and its VDD fed from the straps.
set block [ord::get_db_block]
set die   [$block getDieArea]

# Pins on the north edge also stop the vertical straps short of them, so
# the outer rail of the row just below the pins gets vias only beyond the
# pin span. Its VSS rail dropped 2.6% in the partition, so a row whose top
# lies within one row height of a pin is removed as well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_bottom [$die yMax]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
      }
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] > $pin_bottom - $row_height} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   14
