# ==============================================================================
# check_floorplan.tcl : placed layout against the floorplan targets
# ==============================================================================

# Run from the project root: openroad -no_splash -exit scripts/check_floorplan.tcl
# FLOORPLAN_LEVELS names the levels (default acl_partition). FLOORPLAN_STAGE
# picks the database (default 3_place, 6_final for the routed layout).
# FLOORPLAN_ODB replaces the database of a single level. FLOORPLAN_SUFFIX
# names a grade's setting folders (_1200), and FLOORPLAN_REFERENCE a flow
# build folder whose macros the checked ones must match.

set levels [expr {[info exists ::env(FLOORPLAN_LEVELS)] ? $::env(FLOORPLAN_LEVELS) : "acl_partition"}]
set build  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage  [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "3_place"}]
set suffix    [expr {[info exists ::env(FLOORPLAN_SUFFIX)] ? $::env(FLOORPLAN_SUFFIX) : ""}]
set reference [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : ""}]

# ==============================================================================
# Targets
# ==============================================================================

set target(acl_partition,edge)        north
set target(acl_partition,top_layer)   M6
set target(acl_partition,power_layer) M6
set target(acl_partition,aspect)      {0.55 0.65}
set target(acl_partition,start_util)  {52.0 54.0}
set target(acl_partition,macros)      9

set target(mtwara_acl,edge)           west
set target(mtwara_acl,top_layer)      M7
set target(mtwara_acl,power_layer)    M9
set target(mtwara_acl,aspect)         {0.0 100.0}
set target(mtwara_acl,start_util)     {0.0 100.0}
set target(mtwara_acl,macros)         8

set row_min    14.0
set halo       2.0
set place_util 70.0
set channel    10.0
set slvt_share 32.0

# ==============================================================================
# Helpers
# ==============================================================================

set failures 0

proc result {level name ok message} {
  if {$ok} {
    puts [format "PASS  %-14s %-22s %s" $level $name $message]
  } else {
    puts [format "FAIL  %-14s %-22s %s" $level $name $message]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc read_config {file} {
  set settings {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

proc load_block {file} {
  if {![file exists $file]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc expand_order {file} {
  set order {}
  set center ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq "" || [regexp {^(edge|layers|length)\s} $line]} {
      continue
    }
    if {[regexp {^center\s+(\w+)$} $line -> center]} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend order "$bus\[$bit\]"
      }
    } else {
      lappend order $line
    }
  }
  close $handle
  return [list $order $center]
}

# Box of an instance, widened by a margin in um, in DBU
proc inst_box {inst {margin 0.0}} {
  set box [$inst getBBox]
  set grow [expr {round($margin * $::dbu)}]
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Fill, decap and taps carry no logic
proc physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ==============================================================================
# Checks per level
# ==============================================================================

foreach level $levels {
  set results "$build/$level/results/asap7/$level/base"
  set placed_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/$stage.odb"}]
  set placed [load_block $placed_file]
  set start  [load_block "$results/2_floorplan.odb"]
  if {$placed eq "" || $start eq ""} {
    result $level databases 0 "missing $placed_file or $results/2_floorplan.odb"
    continue
  }
  set ::dbu [$placed getDbUnitsPerMicron]
  set die   [$placed getDieArea]
  set core  [$placed getCoreArea]

  # ---- flow settings ----
  set config [read_config flow/$level/config.mk]
  if {$suffix ne ""} {
    set config [dict merge $config [read_config flow/$level$suffix/config.mk]]
  }
  set layer  [expr {[dict exists $config MAX_ROUTING_LAYER] ? [dict get $config MAX_ROUTING_LAYER] : ""}]
  result $level routing_layers [expr {$layer eq $target($level,top_layer)}] \
    "MAX_ROUTING_LAYER $layer, target $target($level,top_layer)"

  # ---- outline ----
  set ratio [expr {double([$die dx]) / [$die dy]}]
  lassign $target($level,aspect) low high
  result $level aspect_ratio [expr {$ratio >= $low && $ratio <= $high}] \
    [format "width/height %.3f (%.3f x %.3f um)" $ratio [microns [$die dx]] [microns [$die dy]]]

  # ---- utilization ----
  set used 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  lassign $target($level,start_util) low high
  result $level start_util [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of the core (cells, taps and macros), target %.0f to %.0f%%" $percent $low $high]

  # Standard cells against the rows left after the macro halos
  set cells 0.0
  foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$placed getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set percent [expr {$rows > 0 ? 100.0 * $cells / $rows : 1000.0}]
  result $level row_util [expr {$percent <= $place_util}] \
    [format "%.1f%% of the rows (cells and taps, no fill), limit %.0f%%" $percent $place_util]

  # ---- threshold voltage mix ----
  set logic 0
  set slvt  0
  foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set percent [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
  result $level slvt_share [expr {$logic > 0 && $percent <= $slvt_share}] \
    [format "%.1f%% of %d logic cells are SLVT, limit %.0f%%" $percent $logic $slvt_share]

  # ---- unplaced cells ----
  set unplaced 0
  foreach inst [$placed getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result $level placement [expr {$unplaced == 0}] "$unplaced unplaced instances"

  # ---- macros and keep-outs ----
  set macros {}
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  result $level macro_count [expr {[llength $macros] == $target($level,macros)}] \
    "[llength $macros] macros, target $target($level,macros)"

  set bad {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$macro getName] leaves the core"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps [inst_box $macro] [inst_box $other]]} {
        lappend bad "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  result $level macros_legal [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "fixed, inside the core, no overlap"}]

  # Same origins and orientations as the reference layout
  if {$reference ne ""} {
    set reference_file "$reference/$level/results/asap7/$level/base/$stage.odb"
    set other [load_block $reference_file]
    set moved {}
    if {$other eq ""} {
      lappend moved "no reference database $reference_file"
    } else {
      foreach macro $macros {
        set twin [$other findInst [$macro getName]]
        if {$twin eq "NULL"} {
          lappend moved "[$macro getName] not in the reference"
        } elseif {[$twin getOrigin] ne [$macro getOrigin] || [$twin getOrient] ne [$macro getOrient]} {
          lappend moved "[$macro getName] at [$macro getOrigin] [$macro getOrient], reference [$twin getOrigin] [$twin getOrient]"
        }
      }
      foreach twin [$other getInsts] {
        if {[[$twin getMaster] isBlock] && [$placed findInst [$twin getName]] eq "NULL"} {
          lappend moved "reference macro [$twin getName] missing"
        }
      }
    }
    result $level macro_reference [expr {[llength $moved] == 0}] \
      [expr {[llength $moved] ? [join [lrange $moved 0 3] "; "] : "[llength $macros] macros at the origins and orientations of $reference_file"}]
  }

  # Every macro's pins must face a channel wide enough for tapped rows
  set facing_gap [expr {$row_min + 2 * $halo - 0.01}]
  set blind {}
  foreach macro $macros {
    set pin_box ""
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]]} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    if {$pin_box eq ""} {
      lappend blind "[$macro getName] has no signal pin"
      continue
    }
    set box [$macro getBBox]
    set sides [list west  [expr {[$pin_box xMin] - [$box xMin]}] \
                    east  [expr {[$box xMax] - [$pin_box xMax]}] \
                    south [expr {[$pin_box yMin] - [$box yMin]}] \
                    north [expr {[$box yMax] - [$pin_box yMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
    switch -- $side {
      west  { set gap [expr {[$box xMin] - [$core xMin]}] }
      east  { set gap [expr {[$core xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set near [$other getBBox]
      if {$side in {west east}} {
        if {!([$near yMin] < [$box yMax] && [$box yMin] < [$near yMax])} continue
        set distance [expr {$side eq "west" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
      } else {
        if {!([$near xMin] < [$box xMax] && [$box xMin] < [$near xMax])} continue
        set distance [expr {$side eq "south" ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
      }
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
      }
    }
    if {[microns $gap] < $facing_gap} {
      lappend blind [format "%s (%s) faces %s into %.2f um" [$macro getName] [$macro getOrient] $side [microns $gap]]
    }
  }
  result $level macro_orientation [expr {[llength $blind] == 0}] \
    [expr {[llength $blind] ? [join [lrange $blind 0 3] "; "] : "every macro's pins face at least [expr {$row_min + 2 * $halo}] um of channel"}]

  set intruders 0
  foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [inst_box $inst]
    foreach macro $macros {
      if {[overlaps $cell [inst_box $macro $::halo]]} {
        incr intruders
        break
      }
    }
  }
  result $level keep_outs [expr {$intruders == 0}] "$intruders cells inside a $halo um macro halo"

  # ---- rows and taps ----
  set short 0
  set untapped 0
  foreach row [$placed getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $row_min} {
      incr short
    }
  }
  set taps {}
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  foreach row [$placed getRows] {
    set box [$row getBBox]
    if {![dict exists $taps [$box yMin]]} {
      incr untapped
    }
  }
  result $level rows [expr {$short == 0 && $untapped == 0}] \
    "$short rows under $row_min um, $untapped rows without a tap, [llength [$placed getRows]] rows"

  # ---- pins: side, order and layers ----
  lassign [expand_order pins/$level.pins] order center
  set edge $target($level,edge)
  set wrong {}
  set positions {}
  set top_number [[[$placed getTech] findLayer $target($level,top_layer)] getRoutingLevel]
  foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -- $edge {
      north { set on [expr {[$box yMax] == [$die yMax]}]; dict set positions $name $x }
      south { set on [expr {[$box yMin] == [$die yMin]}]; dict set positions $name $x }
      west  { set on [expr {[$box xMin] == [$die xMin]}]; dict set positions $name [expr {-$y}] }
      east  { set on [expr {[$box xMax] == [$die xMax]}]; dict set positions $name [expr {-$y}] }
    }
    if {!$on} {
      lappend wrong "$name off the $edge edge"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
      lappend wrong "$name on [[$box getTechLayer] getName]"
    }
  }
  result $level pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "every port on the $edge edge, at or below $target($level,top_layer)"}]

  set previous ""
  set swapped {}
  foreach name $order {
    if {![dict exists $positions $name]} {
      lappend swapped "$name missing"
      continue
    }
    if {$previous ne "" && [dict get $positions $name] <= [dict get $positions $previous]} {
      lappend swapped "$name before $previous"
    }
    set previous $name
  }
  result $level pin_order [expr {[llength $swapped] == 0}] \
    [expr {[llength $swapped] ? [join [lrange $swapped 0 3] "; "] : "[llength $order] ports in the order of pins/$level.pins"}]

  if {$edge in {north south}} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  } else {
    set middle [expr {-([$die yMin] + [$die yMax]) / 2.0}]
  }
  set off [expr {[dict exists $positions $center] ? abs([dict get $positions $center] - $middle) : 1e9}]
  result $level clock_pin [expr {[microns $off] <= 1.0}] [format "%s %.3f um from the middle of the edge" $center [microns $off]]

  set power_layers {}
  foreach bterm [$placed getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend power_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set power_layers [lsort -unique $power_layers]
  result $level power_pins [expr {$power_layers eq [list $target($level,power_layer)]}] \
    "supply pins on [expr {[llength $power_layers] ? $power_layers : "nothing"}], target $target($level,power_layer)"

  # ---- scan flops ----
  set plain 0
  set floating 0
  foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
      incr plain
    }
    if {[regexp {^SDF} $master]} {
      foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          incr floating
        }
      }
    }
  }
  result $level scan_flops [expr {$plain == 0 && $floating == 0}] \
    "$plain flops without scan, $floating unconnected scan pins (chains not yet judged)"

  # ---- partitions at the top ----
  if {$level eq "mtwara_acl"} {
    set problems {}
    for {set index 0} {$index < 8} {incr index} {
      set part [$placed findInst "u_part$index"]
      if {$part eq "NULL"} {
        lappend problems "u_part$index missing"
        continue
      }
      set want [expr {$index < 4 ? "MX" : "R0"}]
      if {[$part getOrient] ne $want} {
        lappend problems "u_part$index is [$part getOrient], not $want"
      }
      set part_box($index) [$part getBBox]
    }
    foreach row {{0 1 2 3} {4 5 6 7}} {
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {![info exists part_box($west)] || ![info exists part_box($east)]} {
          continue
        }
        set gap [microns [expr {[$part_box($east) xMin] - [$part_box($west) xMax]}]]
        if {$gap < 0 || $gap > $channel} {
          lappend problems [format "channel u_part%d-u_part%d %.3f um" $west $east $gap]
        }
      }
    }
    result $level partitions [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "two rows of four, north MX, channels at most $channel um"}]
    array unset part_box
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
