# ==============================================================================
# partition_keepout.tcl : top signals kept off the partitions below M6
# ==============================================================================

# The partition's abstract keeps its real metal as obstructions, so the
# top's router threaded strip nets through the gaps on M4. Run 11 ended on
# one short against a partition wire, and run 14 spent some 40 of its
# iterations on one such short. Every partition is therefore covered by
# routing obstructions on M2 to M6, except a band along its pin edge for
# pin access. Top nets cross partitions on M7 only.
#
# M6 is kept out as well because global route used it to take the strip's
# crowded bottom rows into the partitions, where the only way back up was
# M7 between the supply strap pairs. A pair of 0.544 um straps 0.48 um
# apart leaves no M7 track in the GCell between them, and run 17 ended
# global route on two such GCells. With M6 kept out, the first pass of
# global route fell from 22,916 overflows to 545, and with the supply
# wires taken out instead, to 9 (run 20).

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round($::env(PARTITION_PIN_BAND) * $dbu)}]
set layers {M2 M3 M4 M5 M6}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_partition"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]

  # The pin edge is the partition's north edge, south once mirrored.
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {$y1 + $band}]
  } else {
    set y2 [expr {$y2 - $band}]
  }

  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 420 "no acl_partition instance found for the routing keep-outs"
}
utl::info FLW 421 "$count routing obstructions over the partitions on [join $layers {, }], pin band $::env(PARTITION_PIN_BAND) um"
