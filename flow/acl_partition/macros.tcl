# ==============================================================================
# macros.tcl : partition SRAM placement
# ==============================================================================

# Column widths, west to east (um). Every SRAM pin edge faces a channel.
#
#   A      16.72   value SRAMs of ways 0 (north) and 1 (south), mirrored
#   L      18.00   read registers, SEC-DED and compare of ways 0 and 1
#   B       8.93   meta SRAMs of ways 0 and 1
#   spine  22.212  pin registers, mask, hashes, Bloom SRAM, select, inserts
#   C       8.93   meta SRAMs of ways 2 and 3, mirrored
#   R      18.00   read registers, SEC-DED and compare of ways 2 and 3
#   D      16.72   value SRAMs of ways 2 (north) and 3 (south)
#
# Rows shorter than 14 um get no taps, so a channel between two SRAMs needs
# 14 um of rows plus the 2 um macro halo on each side. L and R are therefore
# 18 um, six more than a bare compare column, and the spine gives up the
# difference. The spine keeps 18.2 um of rows between the near meta SRAMs.
#
# The outline holds 7,352 um2 of SRAM and 3,220 um2 of cells (the first
# placement's count, scan flops and taps included) at 53% utilization, so
# 19,950 um2. At a width to height ratio of 0.6 that is 109.512 um (2,028
# sites) by 182.25 um (675 rows).
#
# Near ways (0, 2) are flush with the pin edge, far ways (1, 3) with the
# south edge, 93.12 um from it. Meta SRAMs cover the lower half of their
# value SRAM, so the channels reach the spine above each of them. The Bloom
# SRAM sits on the spine axis just above the near meta SRAMs, 14 um below
# the pin edge, which leaves the pin registers a full-width band.

set block [ord::get_db_block]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 301 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# An SRAM's pins are M4 bars, and a pin off the M4 track grid has no
# access point (DRT-0255). Each SRAM is therefore moved down by less than
# one track pitch, until its pins sit on tracks.
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set pin_y ""
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$pin_y eq "" && [$shape getTechLayer] eq $layer} {
          set box   [$iterm getBBox]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set shift [expr {($pin_y - $origin) % $step}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) - $shift}]
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Columns
# ==============================================================================

set width  109.512
set height 182.25

set a_west 0.0
set b_west [expr {16.72 + 18.0}]
set spine  [expr {$width - 2 * (16.72 + 18.0 + 8.93)}]
set c_west [expr {$b_west + 8.93 + $spine}]
set d_west [expr {$width - 16.72}]

set near [expr {$height - 84.0}]
set far  0.0

# ==============================================================================
# Ways
# ==============================================================================

put_macro [find_macro fakeram_256x128 *u_way0?u_value_ram?u_macro] $a_west $near MY
put_macro [find_macro fakeram_256x128 *u_way1?u_value_ram?u_macro] $a_west $far  MY
put_macro [find_macro fakeram_256x128 *u_way2?u_value_ram?u_macro] $d_west $near R0
put_macro [find_macro fakeram_256x128 *u_way3?u_value_ram?u_macro] $d_west $far  R0

put_macro [find_macro fakeram7_256x34 *u_way0?u_meta_ram?u_macro] $b_west $near R0
put_macro [find_macro fakeram7_256x34 *u_way1?u_meta_ram?u_macro] $b_west $far  R0
put_macro [find_macro fakeram7_256x34 *u_way2?u_meta_ram?u_macro] $c_west $near MY
put_macro [find_macro fakeram7_256x34 *u_way3?u_meta_ram?u_macro] $c_west $far  MY

# ==============================================================================
# Bloom filter
# ==============================================================================

set spine_axis [expr {$b_west + 8.93 + $spine / 2.0}]
put_macro [find_macro fakeregfile_64x64 *u_bloom?u_bloom_ram?u_macro] \
  [expr {$spine_axis - 8.36 / 2.0}] [expr {$near + 42.0}] R0
