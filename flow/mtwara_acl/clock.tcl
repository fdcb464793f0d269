# ==============================================================================
# clock.tcl : clock trunk from the strip's mouth to the column taps
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]

set_wire_rc -clock -layer M5

proc add_clock_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $master ${name}_buf]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# ==============================================================================
# Columns and strip
# ==============================================================================

# A column is the pair of partitions whose clock pins share one x.
set pairs {}
set strip_bottom [[$block getDieArea] yMin]
set strip_top    [[$block getDieArea] yMax]
set die_middle   [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend pairs $x $inst
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}

set tap_x [lsort -integer [dict keys $pairs]]
if {[llength $tap_x] != 4} {
  utl::error FLW 501 "expected four partition columns, found [llength $tap_x]"
}
dict for {x parts} $pairs {
  if {[llength $parts] != 2} {
    utl::error FLW 502 "column at x [expr {$x / double($dbu)}] holds [llength $parts] partitions"
  }
}

set trunk_y [expr {($strip_bottom + $strip_top) / 2}]
utl::info FLW 503 "strip [expr {$strip_bottom / double($dbu)}] to [expr {$strip_top / double($dbu)}] um, taps at [lmap x $tap_x {expr {$x / double($dbu)}}] um"

# ==============================================================================
# Trunk
# ==============================================================================

# The trunk runs east on the strip's centre line to the strip's middle and
# splits there into two halves, each of which feeds two column taps. Every
# tap then sees the same path, so the columns are balanced by construction.
# A repeater stands every half column pitch.
set west_split [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_split [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set middle     [expr {($west_split + $east_split) / 2}]

set mouth [expr {[[$block getDieArea] xMin] + 2 * $dbu}]
set port_net [[$block findBTerm clk] getNet]
set net [add_clock_buffer $buffer clk_trunk_mouth $mouth $trunk_y $port_net]
set net [add_clock_buffer $buffer clk_trunk_0 [lindex $tap_x 0] $trunk_y $net]
set net [add_clock_buffer $buffer clk_trunk_1 $west_split $trunk_y $net]
set net [add_clock_buffer $buffer clk_trunk_2 [lindex $tap_x 1] $trunk_y $net]
set trunk_end [add_clock_buffer $buffer clk_trunk_middle $middle $trunk_y $net]

set net [add_clock_buffer $buffer clk_west_0 [lindex $tap_x 1] $trunk_y $trunk_end]
set west [add_clock_buffer $buffer clk_west_split $west_split $trunk_y $net]
set net [add_clock_buffer $buffer clk_east_0 [lindex $tap_x 2] $trunk_y $trunk_end]
set east [add_clock_buffer $buffer clk_east_split $east_split $trunk_y $net]

# ==============================================================================
# Column taps
# ==============================================================================

# Each split feeds one buffer per column, which splits three ways at the
# tap: the partitions' clock pins, the clock gates, and the registers. The
# branches are apart, so that the tree builder leaves the partitions alone
# and each branch can be delayed by itself once the tree is built. With the
# three branch buffers fed straight from the split, the west split drove
# two gate branches more than the east one, and the west partitions' pins
# were clocked 38 ps later (run 15).
set columns {}
foreach x $tap_x split [list $west $west $east $east] {
  set column [llength $columns]
  set feed [add_clock_buffer $buffer clk_column_$column $x $trunk_y $split]
  lappend columns [list \
    [add_clock_buffer $buffer clk_tap_$column $x $trunk_y $feed] \
    [add_clock_buffer $buffer clk_gate_$column $x $trunk_y $feed] \
    [add_clock_buffer $buffer clk_part_$column $x $trunk_y $feed]]
}

# ==============================================================================
# Sinks
# ==============================================================================

# A sink goes to the column whose tap is nearest in x, so the mouth's port
# registers fall to the first column.
proc nearest_column {x tap_x} {
  set nearest 0
  for {set column 1} {$column < [llength $tap_x]} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

set counts {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getName] eq "clk_trunk_mouth_buf"} {
    continue
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lassign [lindex $columns [nearest_column $x $tap_x]] registers gates partitions
  if {[[$inst getMaster] isBlock]} {
    set net $partitions
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set net $gates
  } else {
    set net $registers
  }
  $iterm connect $net
  dict incr counts [$net getName]
}

dict for {name count} $counts {
  utl::info FLW 504 "$name: $count sinks"
}

# A column without clock gates keeps no gate buffer.
foreach column $columns {
  set gates [lindex $column 1]
  if {[llength [$gates getITerms]] == 1} {
    set name [$gates getName]
    odb::dbInst_destroy [$block findInst ${name}_buf]
    odb::dbNet_destroy $gates
  }
}

# ==============================================================================
# Trunk wiring rule
# ==============================================================================

# The trunk and column nets get double spacing from M4 up. On the default
# rule the west half of the trunk was routed on M6 between signal wires,
# with 12 of its 17 fF as coupling, against 0.5 of 5 fF on the east half
# (run 15). The width stays, because the kit's width tables allow only
# 24 nm and then 120 nm and up on M4 and M5, and double-width wires left
# 54 rect-only errors on M5 that the router could not clear (run 17). The
# clock port's net keeps the default rule.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set rule [$block findNonDefaultRule clock_trunk]
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|west|east|column)_[a-z0-9]+$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
utl::info FLW 506 "$ruled trunk nets on the double-spacing rule"

# ==============================================================================
# Tree below the taps
# ==============================================================================

# The tree builder gets the register and gate nets of each column and the
# output of every clock gate, and keeps the trunk as placed. The partition
# nets carry two pins each and need no tree.
set clock_nets {}
dict for {name count} $counts {
  if {![string match clk_part_* $name]} {
    lappend clock_nets $name
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -repair_clock_nets \
  -root_buf $::env(CLOCK_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 505 "tree below [llength $clock_nets] nets"
