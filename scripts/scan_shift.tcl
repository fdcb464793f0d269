# ==============================================================================
# scan_shift.tcl : chain table and harness for the scan shift run
# ==============================================================================

# Usage, from the project root:
#   tclsh scripts/scan_shift.tcl LEVEL NETLIST REPORT OUTPUT_DIR \
#     [PARTITION_NETLIST PARTITION_REPORT]
# Writes OUTPUT_DIR/scan_shift_dut.svh, which tb/scan_shift_tb.sv includes,
# and OUTPUT_DIR/netlists.txt, the netlists to compile with it.
# SCAN_JOBS and SCAN_JOB split a top into runs that each keep a share of the
# partitions, and the top's own chains in the first.

if {[llength $argv] != 4 && [llength $argv] != 6} {
  puts stderr "usage: scan_shift.tcl LEVEL NETLIST REPORT OUTPUT_DIR \[PARTITION_NETLIST PARTITION_REPORT\]"
  exit 2
}
lassign $argv level netlist report output partition_netlist partition_report

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set pattern_bits [setting SCAN_PATTERN_BITS 256]
set jobs         [setting SCAN_JOBS 1]
set job          [setting SCAN_JOB 0]

proc fail {message} {
  puts stderr "scan_shift: $message"
  exit 1
}

proc read_file {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ==============================================================================
# Stitch reports
# ==============================================================================

# Returns a list of dicts, one per chain line, in file order.
proc read_report {file} {
  set chains {}
  set number 0
  foreach line [split [read_file $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line \
           -> index scan_in scan_out flops first last]} {
      lappend chains [dict create kind chain index $index scan_in $scan_in scan_out $scan_out \
                        flops $flops first $first last $last]
    } elseif {[regexp {^through\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line \
                 -> index scan_in scan_out instance inner]} {
      lappend chains [dict create kind through index $index scan_in $scan_in scan_out $scan_out \
                        instance $instance inner $inner]
    } else {
      fail "$file:$number: unparsed line: $line"
    }
  }
  if {[llength $chains] == 0} {
    fail "$file lists no chain"
  }
  return $chains
}

# ==============================================================================
# Netlist ports and scan flops
# ==============================================================================

# Ports of MODULE in declaration order as {direction name msb lsb}, and the
# number of scan flops placed directly in it.
proc read_module {file module} {
  set ports {}
  set flops 0
  set inside 0
  set found 0
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
      set inside [expr {$name eq $module}]
      if {$inside} {
        set found 1
      }
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set inside 0
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} \
                 $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s} $line]} {
      incr flops
    }
  }
  if {!$found} {
    fail "no module $module in $file"
  }
  return [list $ports $flops]
}

# Splits a port reference such as scan_in[4] into its name and bit.
proc port_bit {reference} {
  if {[regexp {^([A-Za-z_]\w*)\[(\d+)\]$} $reference -> name bit]} {
    return [list $name $bit]
  }
  if {[regexp {^[A-Za-z_]\w*$} $reference]} {
    return [list $reference ""]
  }
  fail "bad port reference $reference"
}

# ==============================================================================
# Chains and lengths
# ==============================================================================

set chains [read_report $report]
lassign [read_module $netlist $level] ports level_flops

set inner_length {}
set partition_flops ""
if {$partition_netlist ne ""} {
  set inner_sum 0
  foreach chain [read_report $partition_report] {
    if {[dict get $chain kind] ne "chain"} {
      fail "$partition_report: a partition chain passes through another block"
    }
    dict set inner_length [dict get $chain index] [dict get $chain flops]
    incr inner_sum [dict get $chain flops]
  }
  lassign [read_module $partition_netlist acl_partition] partition_ports partition_flops
  if {$partition_flops != $inner_sum} {
    fail "acl_partition has $partition_flops scan flops, its chains hold $inner_sum"
  }
}

# A partition chain passes one mouth flop on each side of the partition.
set own_sum 0
set mouth 0
set table {}
foreach chain $chains {
  if {[dict get $chain kind] eq "chain"} {
    set length [dict get $chain flops]
    incr own_sum $length
  } else {
    set inner [dict get $chain inner]
    if {![dict exists $inner_length $inner]} {
      fail "chain [dict get $chain index] passes partition chain $inner, which no partition report lists"
    }
    set length [expr {1 + [dict get $inner_length $inner] + 1}]
    incr mouth 2
  }
  if {$length < 1} {
    fail "chain [dict get $chain index] is empty"
  }
  set instance [expr {[dict get $chain kind] eq "through" ? [dict get $chain instance] : ""}]
  lappend table [list [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] \
                   $length $instance]
}

# Every scan flop of the level must sit on one of the chains.
if {$level_flops != $own_sum + $mouth} {
  fail "$level has $level_flops scan flops, its chains hold $own_sum and $mouth mouth flops"
}

# ==============================================================================
# Ports
# ==============================================================================

set width {}
foreach port $ports {
  lassign $port direction name msb lsb
  if {$msb eq ""} {
    dict set width $name 1
  } else {
    dict set width $name [expr {abs($msb - $lsb) + 1}]
  }
}
foreach name {clk scan_en test_mode scan_in scan_out} {
  if {![dict exists $width $name]} {
    fail "$level has no port $name"
  }
}

# Each scan port bit is on exactly one chain.
foreach side {scan_in scan_out} {
  set used {}
  foreach row $table {
    set reference [lindex $row [expr {$side eq "scan_in" ? 1 : 2}]]
    lassign [port_bit $reference] name bit
    if {$name ne $side} {
      fail "chain [lindex $row 0] uses $reference as its $side"
    }
    if {[dict exists $used $reference]} {
      fail "$reference is on two chains"
    }
    dict set used $reference 1
  }
  if {[dict size $used] != [dict get $width $side]} {
    fail "$side has [dict get $width $side] bits, the report uses [dict size $used]"
  }
}

# ==============================================================================
# Share of this run
# ==============================================================================

set partitions {}
foreach row $table {
  if {[lindex $row 4] ne "" && [lindex $row 4] ni $partitions} {
    lappend partitions [lindex $row 4]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partition_netlist eq ""} {
  set jobs 1
  set job  0
}
if {$job < 0 || $job >= $jobs} {
  fail "run $job of $jobs"
}
# The top's own chains cost about as much as one and a half partitions, so the
# first run, which keeps them, is dealt its partitions last.
set kept {}
foreach instance $partitions {
  if {([lsearch -exact $partitions $instance] + 1) % $jobs == $job} {
    lappend kept $instance
  }
}
set share {}
foreach row $table {
  set instance [lindex $row 4]
  if {($instance eq "" && $job == 0) || $instance in $kept} {
    lappend share $row
  }
}
set table $share
if {[llength $table] == 0} {
  fail "run $job of $jobs has no chain"
}

# ==============================================================================
# Netlists
# ==============================================================================

# The partitions that another run keeps become idle copies with their outputs
# low. An acl_partition that the top netlist may carry gives way to the
# partition netlist.
set netlists [list $netlist]
if {$partition_netlist ne ""} {
  set copy    {}
  set skip    0
  set renamed 0
  foreach line [split [read_file $netlist] "\n"] {
    if {[regexp {^\s*module\s+acl_partition\M} $line]} {
      set skip 1
    }
    if {$skip} {
      if {[regexp {^\s*endmodule} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^(\s*)acl_partition(\s+)(\\\S+|\S+)(\s*\(.*)$} $line -> indent gap name rest] \
          && [string trimleft $name "\\"] ni $kept} {
      set line "${indent}acl_partition_idle$gap$name$rest"
      incr renamed
    }
    lappend copy $line
  }
  if {$renamed != [llength $partitions] - [llength $kept]} {
    fail "$renamed partitions made idle, [expr {[llength $partitions] - [llength $kept]}] expected"
  }

  set idle [list "module acl_partition_idle ("]
  set names {}
  foreach port $partition_ports {
    lappend names "  [lindex $port 0] [expr {[lindex $port 2] eq "" ? "" : "\[[lindex $port 2]:[lindex $port 3]\] "}][lindex $port 1]"
  }
  lappend idle [join $names ",\n"]
  lappend idle ");"
  foreach port $partition_ports {
    if {[lindex $port 0] eq "output"} {
      lappend idle "  assign [lindex $port 1] = '0;"
    }
  }
  lappend idle "endmodule"

  file mkdir $output
  set handle [open [file join $output top.v] w]
  puts $handle [join $copy "\n"]
  close $handle
  set handle [open [file join $output idle.v] w]
  puts $handle [join $idle "\n"]
  close $handle
  set netlists [list $partition_netlist [file join $output idle.v] [file join $output top.v]]
}

# ==============================================================================
# Harness
# ==============================================================================

set longest 0
foreach row $table {
  set longest [expr {max($longest, [lindex $row 3])}]
}

set lines {}
lappend lines "// Written by scripts/scan_shift.tcl for $level from"
lappend lines "//   $netlist"
lappend lines "//   $report"
lappend lines ""
lappend lines "localparam int CHAINS  = [llength $table];"
lappend lines "localparam int LONGEST = $longest;"
lappend lines "localparam int CYCLES  = $longest + $pattern_bits;"
lappend lines ""

foreach port $ports {
  lassign $port direction name msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  if {$direction eq "input" && $name ne "scan_in"} {
    lappend lines "logic ${range}$name;"
  } else {
    lappend lines "wire  ${range}$name;"
  }
}
lappend lines ""

set connections {}
foreach port $ports {
  set name [lindex $port 1]
  lappend connections "  .$name\($name\)"
}
lappend lines "$level dut ("
lappend lines [join $connections ",\n"]
lappend lines ");"
lappend lines ""

lappend lines "logic \[CHAINS-1:0\] chain_in;"
lappend lines "wire  \[CHAINS-1:0\] chain_out;"
lappend lines "int    chain_length \[CHAINS\];"
lappend lines "string chain_name   \[CHAINS\];"
lappend lines ""
set position 0
foreach row $table {
  lassign $row index scan_in scan_out length
  lappend lines "assign $scan_in = chain_in\[$position\];"
  lappend lines "assign chain_out\[$position\] = $scan_out;"
  incr position
}
lappend lines ""
lappend lines "initial begin"
set position 0
foreach row $table {
  lassign $row index scan_in scan_out length
  lappend lines "  chain_length\[$position\] = $length;"
  lappend lines "  chain_name\[$position\]   = \"chain $index $scan_in -> $scan_out\";"
  incr position
}
lappend lines "end"
lappend lines ""

# Functional inputs take fresh random values every cycle, so the shift path
# is seen not to depend on them.
lappend lines "task automatic drive_functional_inputs(inout integer seed);"
foreach port $ports {
  lassign $port direction name msb lsb
  if {$direction ne "input" || $name in {clk scan_en test_mode scan_in}} {
    continue
  }
  set words {}
  for {set bit 0} {$bit < [dict get $width $name]} {incr bit 32} {
    lappend words "\$random(seed)"
  }
  lappend lines "  $name = {[join $words {, }]};"
}
lappend lines "endtask"

file mkdir $output
set handle [open [file join $output scan_shift_dut.svh] w]
puts $handle [join $lines "\n"]
close $handle
set handle [open [file join $output netlists.txt] w]
puts $handle [join $netlists "\n"]
close $handle

set summary "$level: [llength $table] chains, longest $longest, $level_flops scan flops"
if {$partition_flops ne ""} {
  append summary ", $partition_flops in each acl_partition, run $job of $jobs keeps [join $kept {, }]"
}
puts $summary
