# ==============================================================================
# layout_picture.tcl : outline, macro, cell and pin boxes of a database
# ==============================================================================

# Usage: LAYOUT_ODB=X.odb LAYOUT_BOXES=X.txt [LAYOUT_BASE_ODB=B.odb] openroad -no_splash -exit scripts/layout_picture.tcl
# Each line is KIND XMIN YMIN XMAX YMAX in microns, for layout_picture.py.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out   [open $::env(LAYOUT_BOXES) w]

proc box_line {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

box_line $out die [$block getDieArea]

# With LAYOUT_BASE_ODB, cells that the base lacks are drawn as new
set base_block ""
if {[info exists ::env(LAYOUT_BASE_ODB)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(LAYOUT_BASE_ODB)
  set base_block [[$base_db getChip] getBlock]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$base_block ne "" && [$master getType] eq "CORE" && [$base_block findInst [$inst getName]] eq "NULL"} {
    box_line $out new [$inst getBBox]
  } elseif {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    if {[$master isSequential]} {
      box_line $out flop [$inst getBBox]
    } else {
      box_line $out cell [$inst getBBox]
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      box_line $out pin $pin_box
    }
  }
}

close $out
