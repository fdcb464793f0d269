# ==============================================================================
# eco_passes.tcl : held nets released between routing passes
# ==============================================================================

set released_file $::env(OBJECTS_DIR)/6_eco_released.txt
set pass_file     $::env(OBJECTS_DIR)/6_eco_pass.txt
set again_file    $::env(OBJECTS_DIR)/6_eco_again
set keepout_file  $::env(OBJECTS_DIR)/6_eco_keepouts.txt
set new_cell_file $::env(OBJECTS_DIR)/6_eco_new_cells.txt

proc read_list {file_name} {
  if {![file exists $file_name]} {
    return {}
  }
  set file [open $file_name]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

proc write_list {file_name names} {
  set file [open $file_name w]
  puts $file [join $names "\n"]
  close $file
}

# Markers of a report as type, signal nets, layer, box in microns and the
# instances named. The reports print a register's bus net without the
# escapes that its name has in the database (row_east_p1[7]), and such a
# net was left out of its marker, which left two pairs in run 28's layout.
# Sources are split on spaces, so an instance keeps the escapes that the
# list of new cells has.
proc read_markers {report} {
  set block   [ord::get_db_block]
  set markers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets  {}
      set insts {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          lappend insts $name
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
          }
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list [string trim $type] $nets $layer $x1 $y1 $x2 $y2 $insts]
    }
  }
  close $file
  return $markers
}

proc split_nets {nets free} {
  set held {}
  set with_free 0
  foreach name $nets {
    if {[lsearch -sorted -exact $free $name] >= 0} {
      set with_free 1
    } else {
      lappend held $name
    }
  }
  return [list $with_free $held]
}

# Held nets named in the router's markers
proc held_in_markers {report free} {
  set names {}
  foreach marker [read_markers $report] {
    lassign [split_nets [lindex $marker 1] $free] with_free held
    lappend names {*}$held
  }
  return [lsort -unique $names]
}

# A check of the whole layout also reports the base's own single-net
# markers at the SRAM pins, so only markers that pair a held net with a
# rerouted net or a new cell count. A corner spacing marker between two
# wires becomes a keep-out for the rerouted one, and any other marker
# releases the held net. A held wire's end within the end-of-line keep-out
# of a new flop's pin is not within plain spacing of it, so it passes the
# check on new cells' shapes and only this marker finds it (_00139_ at
# u_engine.error_count[11], run 82).
proc paired_markers {report free} {
  set new_cells [lsort [read_list $::new_cell_file]]
  set names    {}
  set keepouts {}
  foreach marker [read_markers $report] {
    lassign $marker type nets layer x1 y1 x2 y2 insts
    lassign [split_nets $nets $free] with_free held
    set on_new_cell 0
    foreach inst $insts {
      if {[lsearch -sorted -exact $new_cells $inst] >= 0} {
        set on_new_cell 1
      }
    }
    if {!($with_free || $on_new_cell) || ![llength $held]} {
      continue
    }
    if {$type eq "Corner Spacing" && $with_free} {
      lappend keepouts [list $layer $x1 $y1 $x2 $y2]
    } else {
      lappend names {*}$held
    }
  }
  return [list [lsort -unique $names] $keepouts]
}

# The next pass routes these nets afresh with the rest, and this session ends
proc request_pass {pass names {keepouts {}}} {
  utl::info FLW 624 "pass $pass: [llength $names] held nets to release: $names"
  utl::info FLW 633 "pass $pass: [llength $keepouts] keep-outs at corner spacing markers"
  write_list $::released_file [lsort -unique [concat [read_list $::released_file] $names]]
  write_list $::keepout_file [concat [read_list $::keepout_file] [lmap box $keepouts {join $box " "}]]
  write_list $::again_file $pass
  exit
}
