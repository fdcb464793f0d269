# ==============================================================================
# partition_keepout.tcl : top signals kept off the partitions below M6
# ==============================================================================

# The partition's abstract keeps its real metal as obstructions, so the
# top's router threaded strip nets through the gaps on M4. Run 11 ended on
# one short against a partition wire, and run 14 spent some 40 of its
# iterations on one such short. Every partition is therefore covered by
# routing obstructions on M2 to M5, except a band along its pin edge for
# pin access. M6 is left open, because the top's M6 to M7 supply vias
# stand on the partition's M6 pins. Top nets cross partitions on M6 and M7
# only.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round($::env(PARTITION_PIN_BAND) * $dbu)}]
set layers {M2 M3 M4 M5}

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
