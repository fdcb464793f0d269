# ==============================================================================
# write_pin_order.tcl : signal pin order of a layout, edge by edge
# ==============================================================================

# Run from the project root:
#   PINS_ODB=X.odb PINS_ORDER=X.pins.txt openroad -no_splash -exit scripts/write_pin_order.tcl

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::unit}]]
}

# Edge of each signal pin, with its centre along that edge
set pins    {}
set strayed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    lappend strayed "[$bterm getName] (no shape)"
    continue
  }
  set box    [lindex $boxes 0]
  set layer  [[$box getTechLayer] getName]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    lappend pins [list [$bterm getName] north $layer [expr {$x - [$die xMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend pins [list [$bterm getName] south $layer [expr {$x - [$die xMin]}]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend pins [list [$bterm getName] west $layer [expr {[$die yMax] - $y}]]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend pins [list [$bterm getName] east $layer [expr {[$die yMax] - $y}]]
  } else {
    lappend strayed "[$bterm getName] (off the edge)"
  }
}
if {[llength $strayed]} {
  utl::error FLW 712 "[llength $strayed] signal pins are not on an edge: [lrange $strayed 0 7]"
}

# North and south run west to east, west and east north to south.
set lines [list \
  "# [$block getName] signal pin order, written from the layout by write_pin_order.tcl" \
  "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um, pin centres from the west end of" \
  "# the north and south edges and from the north end of the west and east edges" \
  [format "# %-24s %-6s %-6s %s" pin edge layer position_um]]
foreach edge {north east south west} {
  foreach pin [lsort -integer -index 3 [lsearch -all -inline -index 1 $pins $edge]] {
    lassign $pin name side layer position
    lappend lines [format "%-26s %-6s %-6s %10s" $name $side $layer [um $position]]
  }
}

set file [open $::env(PINS_ORDER) w]
puts $file [join $lines "\n"]
close $file
utl::info FLW 713 "[llength $pins] signal pins of [$block getName] written to $::env(PINS_ORDER)"
