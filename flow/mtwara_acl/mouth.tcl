# ==============================================================================
# mouth.tcl : port registers fixed at the strip's mouth
# ==============================================================================

# Every port ends on a register at the strip's mouth, so that the port
# registers share one clock arrival. Left free, global placement pulls the
# reset and scan mouth registers toward the partitions they feed (one ended
# 413 um from the west edge). The registers of these modules are therefore
# put on legal sites in the west 30 um of the strip before global
# placement and held there (FIRM). A placement region made global
# placement diverge, and moving them after it left its buffer chains
# strung across the strip.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set mouth_west [expr {round(1.0 * $dbu)}]
set mouth_east [expr {round(30.0 * $dbu)}]

# ==============================================================================
# Free sites per row
# ==============================================================================

# The strip's rows are the rows that start at the west edge. Taps and end
# caps already stand in them.
set rows    {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $mouth_west} {
    continue
  }
  dict set rows [$box yMin] {}
  dict set orients [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $mouth_east || ![dict exists $rows [$box yMin]]} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc free_x {taken x width} {
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$x + $width > $left && $x < $right} {
      set x $right
    }
  }
  return $x
}

# ==============================================================================
# Registers
# ==============================================================================

# Each register takes the free site nearest to its height after the first
# placement, scanning rows outward from there.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_test_ports|u_reset_control|u_ingress|u_egress|u_axi_slave)\.} [$inst getName]]
      && [string match SDF* [[$inst getMaster] getName]]} {
    lappend registers [list $inst [lindex [$inst getLocation] 1]]
  }
}

set row_y [lsort -integer [dict keys $rows]]
set fixed 0
foreach entry [lsort -integer -index 1 $registers] {
  lassign $entry inst y
  set width [[$inst getMaster] getWidth]
  set order [lsort -integer -index 1 [lmap row $row_y {list $row [expr {abs($row - $y)}]}]]
  set placed 0
  foreach candidate $order {
    set row   [lindex $candidate 0]
    set taken [dict get $rows $row]
    set x $mouth_west
    while {1} {
      set next [free_x $taken $x $width]
      set next [expr {$next + ($site_width - $next % $site_width) % $site_width}]
      if {$next == $x} {
        break
      }
      set x $next
    }
    if {$x + $width <= $mouth_east} {
      $inst setOrient [dict get $orients $row]
      $inst setLocation $x $row
      $inst setPlacementStatus FIRM
      dict lappend rows $row [list $x [expr {$x + $width}]]
      set placed 1
      incr fixed
      break
    }
  }
  if {!$placed} {
    utl::error FLW 313 "no free site at the strip's mouth for [$inst getName]"
  }
}
utl::info FLW 312 "$fixed port registers fixed at the strip's mouth"
