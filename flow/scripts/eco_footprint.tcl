# ==============================================================================
# eco_footprint.tcl : timing repair by threshold-voltage swaps
# ==============================================================================

# The kit's SLVT, LVT and RVT cells share one footprint and one set of pin
# shapes, so a cell on a failing path can be swapped to another flavour on
# the routed database without touching a wire. Hold paths take a slower
# flavour, setup paths a faster one. A swap stands only if the slack at its
# endpoint improves and the other side's slack through the cell stays at
# or above its floor: ECO_SETUP_FLOOR for setup, the hold margin for hold.

set margin(min) [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set margin(max) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set floor(max)  [expr {[info exists ::env(ECO_SETUP_FLOOR)] ? $::env(ECO_SETUP_FLOOR) : 5.0}]
set floor(min)  $margin(min)

# The next flavour, slower for hold (min) and faster for setup (max)
proc next_flavour {master side} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order [expr {$side eq "min" ? {SL L L R R {}} : {R L L SL SL {}}}]
  set next [dict get $order $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# The driving cells of a path's data pins, launch register first
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# ==============================================================================
# Swaps
# ==============================================================================

proc swap_rounds {side} {
  upvar #0 margin margin floor floor
  set other [expr {$side eq "min" ? "max" : "min"}]
  set swaps 0
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set path_ends [find_timing_paths -path_delay $side -slack_max $margin($side) \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      break
    }

    # Path objects do not survive a swap, so the paths are read into names
    # before the first one. Ports are left to the flow's own repair.
    set targets [lmap path_end $path_ends {
      list [get_full_name [$path_end pin]] [path_drivers $path_end]
    }]

    set swapped 0
    foreach target $targets {
      lassign $target endpoint drivers
      if {[llength [get_pins -quiet $endpoint]] != 1} {
        continue
      }
      foreach name $drivers {
        set before [pin_slack [get_pins $endpoint] $side]
        if {$before >= $margin($side)} {
          break
        }
        set master [get_property [get_cells $name] ref_name]
        set next [next_flavour $master $side]
        if {$next eq "" || [dict exists $tried $name,$next]} {
          continue
        }
        dict set tried $name,$next 1

        replace_cell [get_cells $name] $next
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set through [tcl::mathfunc::min {*}[lmap pin $outputs {pin_slack $pin $other}]]
        set after [pin_slack [get_pins $endpoint] $side]
        if {$after <= $before || $through < $floor($other)} {
          replace_cell [get_cells $name] $master
          continue
        }
        utl::info FLW 551 [format "%s %s -> %s, %s slack at %s %.1f -> %.1f ps" \
          $name $master $next [dict get {min hold max setup} $side] $endpoint $before $after]
        incr swaps
        incr swapped
      }
    }
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

set hold_swaps  [swap_rounds min]
set setup_swaps [swap_rounds max]
utl::info FLW 552 "$hold_swaps cells swapped to a slower flavour for hold, $setup_swaps to a faster one for setup"

# Timing taken straight after the swaps read -1,517 ps of setup at the slow
# corner, which the extraction after the round did not confirm (run 18), so
# the unchanged parasitics are read again before the figures are taken.
read_parasitics $parasitics
