# ==============================================================================
# eco_finish.tcl : routed timing and footprint swaps after the change
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_slacks.tcl

# ==============================================================================
# Splice
# ==============================================================================

# The patched DEF takes the wiring of every net that the router was free
# to route from the routed DEF, and keeps all other wiring as it was. The
# routed DEF lists held nets under NETS too, without their wires.
proc net_entries {file_name} {
  set entries {}
  set input [open $file_name]
  set in_nets 0
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current $name
    }
    dict append entries $current "$line\n"
  }
  close $input
  return $entries
}

set file [open $::env(OBJECTS_DIR)/6_eco_rerouted.txt]
set free [split [string trim [read $file]] "\n"]
close $file
set routed_nets [dict filter [net_entries $::env(OBJECTS_DIR)/6_eco_routed.def] script {name entry} {
  expr {$name in $free}
}]
set input   [open $::env(OBJECTS_DIR)/6_eco_patched.def]
set output  [open $::env(OBJECTS_DIR)/6_eco_spliced.def w]
set in_nets 0
set skip    0
set spliced 0
while {[gets $input line] >= 0} {
  if {$in_nets && [regexp {^END NETS} $line]} {
    set in_nets 0
    set skip 0
  } elseif {$in_nets && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    set skip [dict exists $routed_nets $name]
    if {$skip} {
      puts -nonewline $output [dict get $routed_nets $name]
      incr spliced
    }
  } elseif {!$in_nets && [regexp {^NETS } $line]} {
    set in_nets 1
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
if {$spliced != [llength $free]} {
  utl::error FLW 629 "$spliced of [llength $free] rerouted nets found in both DEFs"
}
utl::info FLW 627 "$spliced routed nets spliced into the patched DEF"

# ==============================================================================
# Routed change
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OBJECTS_DIR)/6_eco_spliced.def
if {![design_is_routed]} {
  utl::error FLW 628 "the spliced layout has unrouted nets"
}

# A DEF gives no core area, and the database takes it from the rows, which
# moved the core's edges by a row. The base's is set again.
set block      [ord::get_db_block]
set base_db    [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)/6_final.odb
set base_block [[$base_db getChip] getBlock]
$block setCoreArea [$base_block getCoreArea]

# ==============================================================================
# Held wires beside the rerouted ones
# ==============================================================================

# The router does not hold its wires to the corner spacing of held special
# wires, and run 25 kept 27 such markers between rerouted and held nets.
# The spliced layout is checked around the rerouted nets, and another pass
# keeps the rerouted wires out of each such corner.
source $::env(FLOW_DIR)/scripts/eco_passes.tcl
set pass [lindex [read_list $pass_file] 0]
set free [lsort $free]
set xs {}
set ys {}
foreach name $free {
  foreach iterm [[$block findNet $name] getITerms] {
    set bounds [[$iterm getInst] getBBox]
    lappend xs [$bounds xMin] [$bounds xMax]
    lappend ys [$bounds yMin] [$bounds yMax]
  }
}
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set check_box [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $reach)}] \
                    [expr {max(0, [tcl::mathfunc::min {*}$ys] - $reach)}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] \
                    [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die  [$block getDieArea]
  set step [expr {15 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
set check_report $::env(REPORTS_DIR)/6_eco_check_$pass.rpt
drt::check_drc -box $check_box -output_file $check_report -marker_name eco
lassign [paired_markers $check_report $free] conflicting keepouts
utl::info FLW 632 "pass $pass: [expr {[llength $conflicting] + [llength $keepouts]}] markers pair a rerouted net with a held one"
if {[llength $conflicting] + [llength $keepouts] && $pass < $::env(ECO_ROUTE_PASSES)} {
  request_pass $pass $conflicting $keepouts
}

# The constraints are the base's
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef

set parasitics $::env(OBJECTS_DIR)/6_eco.spef
read_parasitics $parasitics
set routed [worst_slacks]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# ==============================================================================
# Flavour swaps
# ==============================================================================

# A miss is mended by footprint swaps, which keep every place and wire, so
# the extraction stays valid and the database is written again as read.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[tcl::mathfunc::min {*}$routed] < 0} {
  set ::env(HOLD_SLACK_MARGIN) 0
  set ::env(ECO_SETUP_MARGIN) 0
  source $::env(FLOW_DIR)/scripts/eco_footprint.tcl
}
set swaps 0
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swaps
  }
}
if {$swaps} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
set final [worst_slacks]

# ==============================================================================
# Against the base
# ==============================================================================

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set old [$base_block findInst [$inst getName]]
  if {$old eq "NULL"} {
    incr added
    continue
  }
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
foreach inst [$base_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$block findInst [$inst getName]] eq "NULL"} {
    incr removed
  }
}

set change [open $::env(REPORTS_DIR)/6_eco_change.txt]
set lines  [split [string trimright [read $change]] "\n"]
close $change
lappend lines \
  [format "%-28s %s" routed $routed] \
  [format "%-28s %s" final $final] \
  [format "%-28s %d" flavour_swaps $swaps] \
  [format "%-28s %d" cells_added $added] \
  [format "%-28s %d" cells_removed $removed] \
  [format "%-28s %d" cells_resized $resized] \
  [format "%-28s %d" cells_moved $moved]

set file [open $::env(REPORTS_DIR)/6_eco_summary.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
