# ==============================================================================
# port_band.tcl : keep the strip's grid clear of the west-edge ports
# ==============================================================================

# The ports stand on M4 and M6 at the west edge, 0.192 um deep, alternating
# layers on neighbouring tracks. The core grid's M6 straps run to the die
# edge and its M2 to M5 via stacks stand on the first M5 strap, so in run 11
# ports touched supply metal and the router ended on shorts there. Across
# the band of ports, every supply shape on M3 to M6 and every via from M2 to
# M7 is cut back to PORT_BAND_CLEAR um from the edge. The cells of the band
# keep their M1 and M2 rails, which are fed from the next M5 strap east.

source $::env(FLOW_DIR)/scripts/supply_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set clear [expr {round($::env(PORT_BAND_CLEAR) * $dbu)}]
set edge  [$die xMin]

# The band: every signal port on the west edge, with a margin of one strap
# pitch above and below.
set low  ""
set high ""
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] != $edge} {
        continue
      }
      if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
      if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
  }
}
if {$low eq ""} {
  utl::error FLW 410 "no signal port found on the west edge"
}
set margin [expr {round(5.4 * $dbu)}]
set low  [expr {$low - $margin}]
set high [expr {$high + $margin}]
set limit [expr {$edge + $clear}]

set layers {M3 M4 M5 M6}
set cut 0
set trimmed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMax] <= $low || [$sbox yMin] >= $high || [$sbox xMin] >= $limit} {
        continue
      }
      if {[$sbox isVia]} {
        # Vias from M2 to M7; the rails and the M7 to M9 grid stay whole.
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6}} {
          odb::dbSBox_destroy $sbox
          incr cut
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
      set shape [$sbox getWireShapeType]
      set dir [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      incr trimmed
      if {$y2 - $y1 > $x2 - $x1} {
        # An upright strap: keep the parts above and below the band.
        if {$y1 < $low} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $low $shape
        }
        if {$y2 > $high} {
          odb::dbSBox_create $swire $layer $x1 $high $x2 $y2 $shape
        }
      } elseif {$x2 > $limit} {
        # A level strap: start it at the limit.
        odb::dbSBox_create $swire $layer $limit $y1 $x2 $y2 $shape
      }
    }
  }
}
utl::info FLW 411 [format "port band %.1f to %.1f um: %d supply vias removed, %d straps cut back to %.1f um" \
  [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $cut $trimmed $::env(PORT_BAND_CLEAR)]
