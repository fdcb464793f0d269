# ==============================================================================
# gen_bump_sources.tcl : writes the bump feed points for sign-off
# ==============================================================================

# Run from the project root: openroad -no_splash -exit scripts/gen_bump_sources.tcl
# BUMP_DATABASE names the top's database with its power grid.

read_db $::env(BUMP_DATABASE)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set output signoff/mtwara_acl.bumps.toml

# ==============================================================================
# M9 straps
# ==============================================================================

# M9 straps run north to south, so each is known by its centre x.
proc strap_boxes {block name} {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box getDX] > [$box getDY]} {
        utl::error FLW 600 "$name has an M9 strap that runs east to west"
      }
      lappend boxes $box
    }
  }
  if {[llength $boxes] < 2} {
    utl::error FLW 601 "$name has [llength $boxes] M9 straps"
  }
  return $boxes
}

foreach rail {VDD VSS} {
  set straps($rail)  [strap_boxes $block $rail]
  set centres($rail) [lsort -real -unique [lmap box $straps($rail) {
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
  }]]
  set between($rail) [lmap a [lrange $centres($rail) 0 end-1] b [lrange $centres($rail) 1 end] {
    expr {($a + $b) / 2}
  }]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# ==============================================================================
# Bump field
# ==============================================================================

# Each rail has its own 40 um grid of 16 um pads, centred between two of its
# straps so that every pad covers two of them. The VSS grid lies half a
# pitch north of the VDD grid and, in x, at the nearest place between two
# VSS straps to half a pitch east. The field is centred on the die.
set pitch 40.0
set pad   16.0
set inset 3.0

set left     [expr {[$die xMin] / double($dbu)}]
set right    [expr {[$die xMax] / double($dbu)}]
set bottom   [expr {[$die yMin] / double($dbu)}]
set top      [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($left + $right) / 2}]
set center_y [expr {($bottom + $top) / 2}]

set start_x(VDD) [nearest $between(VDD) [expr {$center_x - $pitch / 4}]]
set start_x(VSS) [nearest $between(VSS) [expr {$start_x(VDD) + $pitch / 2}]]
set start_y(VDD) [expr {$center_y - $pitch / 4}]
set start_y(VSS) [expr {$center_y + $pitch / 4}]

# ==============================================================================
# Feed points
# ==============================================================================

# A pad feeds each strap of its rail whose centre line passes under it, at
# the pad's middle and 3 um inside its north and south edges.
foreach rail {VDD VSS} {
  set points($rail) {}
  set pads($rail)   0
  for {set i -20} {$i <= 20} {incr i} {
    for {set j -20} {$j <= 20} {incr j} {
      set x [expr {$start_x($rail) + $i * $pitch}]
      set y [expr {$start_y($rail) + $j * $pitch}]
      if {$x - $pad / 2 < $left || $x + $pad / 2 > $right || $y - $pad / 2 < $bottom || $y + $pad / 2 > $top} {
        continue
      }
      set fed 0
      foreach box $straps($rail) {
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach along [list [expr {$y - $pad / 2 + $inset}] $y [expr {$y + $pad / 2 - $inset}]] {
          if {$along * $dbu >= [$box yMin] && $along * $dbu <= [$box yMax]} {
            lappend points($rail) [format {["M9", %.3f, %.3f]} $strap_x $along]
            incr fed
          }
        }
      }
      if {$fed < 6} {
        utl::error FLW 602 "$rail pad at $x $y has $fed feed points"
      }
      incr pads($rail)
    }
  }
  utl::info FLW 603 "$rail: $pads($rail) pads, [llength $points($rail)] feed points"
}

# ==============================================================================
# Sign-off table
# ==============================================================================

set file [open $output w]
puts $file "# Written by scripts/gen_bump_sources.tcl from the top's power grid."
puts $file "# =============================================================================="
puts $file "# mtwara_acl.bumps.toml : bump feed points of the top's supplies"
puts $file "# =============================================================================="
puts $file ""
puts $file "\[power\]"
foreach rail {VDD VSS} {
  puts $file ""
  puts $file "# $pads($rail) pads of $pad um on a $pitch um grid"
  puts $file "sources.$rail = \["
  puts $file "  [join $points($rail) ",\n  "],"
  puts $file "\]"
}
close $file
utl::info FLW 604 "wrote $output"
