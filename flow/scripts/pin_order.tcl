# ==============================================================================
# pin_order.tcl : place ports from a pin-order file
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ==============================================================================
# Read the pin order
# ==============================================================================

set edge   ""
set layers {}
set length 0
set center ""
set order  {}

set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    edge    { set edge   [lindex $words 1] }
    layers  { set layers [lrange $words 1 end] }
    length  { set length [lindex $words 1] }
    center  { set center [lindex $words 1] }
    default {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend order "$bus\[$bit\]"
        }
      } elseif {[regexp {^\w+$} $line]} {
        lappend order $line
      } else {
        utl::error FLW 101 "$::env(PIN_ORDER): cannot read '$line'"
      }
    }
  }
}
close $file

# ==============================================================================
# Check it against the ports
# ==============================================================================

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

set listed [concat $order [list $center]]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 102 "$::env(PIN_ORDER): $name is not a port of [$block getName]"
  }
}
foreach name $ports {
  if {$name ni $listed} {
    utl::error FLW 103 "$::env(PIN_ORDER): port $name is missing"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 104 "$::env(PIN_ORDER): a port is listed twice"
}

# ==============================================================================
# Slots along the edge
# ==============================================================================

# The center pin goes in the middle slot, with an empty slot at the end when
# the count is even, so that it lands on the middle of the edge.
set half  [expr {[llength $order] / 2}]
set slots [linsert $order $half $center]
if {[llength $slots] % 2 == 0} {
  lappend slots ""
}
set pitch [expr {double($length) / [llength $slots]}]

# Runs go west to east on the north and south edges, north to south on the
# west and east edges.
if {$edge in {north south}} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set step   $pitch
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set step   [expr {-$pitch}]
}
set start [expr {$middle - $step * ([llength $slots] - 1) / 2.0}]

# ==============================================================================
# Place
# ==============================================================================

# Pins are left FIXED, because the placement stage runs its own pin placer
# on every pin that is merely PLACED.

set depth 0.192
set index 0
foreach name $slots {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set position [expr {$start + $index * $step}]
  incr index
  if {$name eq ""} {
    continue
  }

  # Snap to a track of the pin's layer
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set position [expr {double($best) / $dbu}]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]

  switch -- $edge {
    north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
    south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
    west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list $depth $width] }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

utl::info FLW 105 "placed [llength $listed] ports on the $edge edge from $::env(PIN_ORDER)"
