# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

# Runs after global placement. The flops of the level are cut into twice as
# many bands as chains, parallel to the pin edge's normal. Chain k runs away
# from the pin edge along band 2k and back along band 2k+1, so both of its
# ends sit at the pin edge, where its ports are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set chain_count $::env(SCAN_CHAINS)
set edge        $::env(SCAN_EDGE)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 401 "no port $name on [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ==============================================================================
# Scan flops and mouth flops
# ==============================================================================

# A mouth flop passes a hardened block's chain through the top. Its D comes
# from a scan_in port or from a block's scan_out pin, perhaps through the
# port buffers, and its SI is tied to the same net, so that it carries the
# chain in either mode.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back through buffers and inverters, and through flops when asked,
# to a port or a block pin.
proc source_of {net through_flops} {
  for {set step 0} {$step < 8} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {!$through_flops} {
        return ""
      }
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops  {}
set mouths {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set data   [[$inst findITerm D] getNet]
  set source [source_of $data 0]
  if {[regexp {^scan_in\[\d+\]$|/scan_out\[\d+\]$} $source]} {
    connect_pin $inst SI $data
    lappend mouths $inst
  } else {
    lappend flops $inst
  }
}

set block_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      incr block_chains
    }
  }
}
if {[llength $mouths] != 2 * $block_chains} {
  utl::error FLW 402 "[llength $mouths] mouth flops for $block_chains block chains"
}

# ==============================================================================
# Bands
# ==============================================================================

# Each flop gets its distance from the pin edge (along) and its place
# along that edge (across).
set placed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -- $edge {
    north   { lappend placed [list $inst [expr {[$die yMax] - $y}] $x] }
    west    { lappend placed [list $inst [expr {$x - [$die xMin]}] $y] }
    default { utl::error FLW 403 "SCAN_EDGE $edge is not north or west" }
  }
}

set placed [lsort -integer -index 2 $placed]
set count  [llength $placed]
set bands  [expr {2 * $chain_count}]

# ==============================================================================
# Stitching
# ==============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain in out flops first last"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set outward [expr {2 * $chain}]
  set first   [expr {$outward * $count / $bands}]
  set middle  [expr {($outward + 1) * $count / $bands}]
  set last    [expr {($outward + 2) * $count / $bands}]
  set order   [concat \
    [lsort -integer -increasing -index 1 [lrange $placed $first [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $placed $middle [expr {$last - 1}]]]]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low until now, so its old net and tie cell go.
  # The port gets a buffer of its own, as every switching port does.
  set bterm  [$block findBTerm "scan_out\[$chain\]"]
  set old    [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_${chain}_buffer"]
  set port   [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  set head [lindex $order 0 0]
  set tail [lindex $order end 0]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %s" \
    $chain $chain $chain [llength $order] [$head getName] [$tail getName]]
}

# ==============================================================================
# Block chains through the mouth flops
# ==============================================================================

# Each block chain is traced to its ports through the mouth flops and the
# buffers or inverters beside them, so the report gives the real wiring.
proc sink_of {net} {
  for {set step 0} {$step < 8} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D A}} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm QN] getNet]
      } elseif {[$inst findITerm B] eq "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      continue
    }
    set source [source_of [$iterm getNet] 1]
    set sink   [sink_of [[$inst findITerm "scan_out\[$index\]"] getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} $source -> port] || $sink ne "scan_out\[$port\]"} {
      utl::error FLW 405 "chain $index of [$inst getName] runs from '$source' to '$sink'"
    }
    puts $report [format "through %d %s %s %s %d" $port $source $sink [$inst getName] $index]
  }
}

close $report
utl::info FLW 404 "stitched $count flops into $chain_count chains, [llength $mouths] mouth flops"
