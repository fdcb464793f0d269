# ==============================================================================
# eco_footprint.tcl : hold repair by threshold-voltage swaps
# ==============================================================================

# The kit's SLVT, LVT and RVT cells share one footprint and one set of pin
# shapes, so a cell on a hold path can be swapped to a slower flavour on
# the routed database without touching a wire. A swap stands only if the
# hold slack at its endpoint improves and the setup slack through the cell
# stays at or above ECO_SETUP_FLOOR.

set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set setup_floor [expr {[info exists ::env(ECO_SETUP_FLOOR)] ? $::env(ECO_SETUP_FLOOR) : 5.0}]

proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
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

set swaps 0
set tried {}
for {set round 0} {$round < 4} {incr round} {
  set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    break
  }
  # Path objects do not survive a swap, so the paths are read into names
  # before the first one.
  set targets [lmap path_end $path_ends {
    list [get_full_name [$path_end pin]] [path_drivers $path_end]
  }]

  set swapped_in_round 0
  # Ports are left to the flow's own repair.
  foreach target $targets {
    lassign $target endpoint drivers
    if {[llength [get_pins -quiet $endpoint]] != 1} {
      continue
    }
    foreach name $drivers {
      if {[pin_slack [get_pins $endpoint] min] >= $hold_margin} {
        break
      }
      set master [get_property [get_cells $name] ref_name]
      set slower [slower_flavour $master]
      if {$slower eq "" || [dict exists $tried $name,$slower]} {
        continue
      }
      dict set tried $name,$slower 1

      set hold_before [pin_slack [get_pins $endpoint] min]
      replace_cell [get_cells $name] $slower
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set setup_after [tcl::mathfunc::min {*}[lmap pin $outputs {pin_slack $pin max}]]
      set hold_after [pin_slack [get_pins $endpoint] min]
      if {$hold_after <= $hold_before || $setup_after < $setup_floor} {
        replace_cell [get_cells $name] $master
        continue
      }
      utl::info FLW 551 [format "%s %s -> %s, hold at %s %.1f -> %.1f ps" \
        $name $master $slower $endpoint $hold_before $hold_after]
      incr swaps
      incr swapped_in_round
    }
  }
  if {!$swapped_in_round} {
    break
  }
}
utl::info FLW 552 "$swaps cells swapped to a slower threshold voltage"

# Timing taken straight after the swaps read -1,517 ps of setup at the slow
# corner, which the extraction after the round did not confirm (run 18), so
# the unchanged parasitics are read again before the figures are taken.
read_parasitics $::env(RESULTS_DIR)/$source/6_final.spef
