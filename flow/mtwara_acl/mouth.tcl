# ==============================================================================
# mouth.tcl : port registers moved to the strip's mouth
# ==============================================================================

# Every port ends on a register at the strip's mouth, so that the port
# registers share one clock arrival. Global placement pulls the reset and
# scan mouth registers toward the partitions they feed, so after it the
# registers of these modules are moved into the west end of the strip,
# keeping their height, and the detailed placer legalizes them there. A
# placement region was tried first and made global placement diverge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip_bottom [[$block getDieArea] yMin]
set strip_top    [[$block getDieArea] yMax]
set middle       [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}

set mouth_west [expr {round(1.0 * $dbu)}]
set mouth_east [expr {round(28.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_test_ports|u_reset_control|u_ingress|u_egress|u_axi_slave)\.} [$inst getName]]
      || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $mouth_west), $mouth_east)}]
  set y [expr {min(max($y, $strip_bottom + $dbu), $strip_top - 2 * $dbu)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 312 "$moved port registers moved to the strip's mouth"
