# ==============================================================================
# scan_restitch.tcl : scan chains stitched again by clock leaf
# ==============================================================================

# Runs once the tree is built. Stitching by location before the tree let
# hops jump between the column taps and the overflow array's gated
# branches, and run 17 spent 5,587 of its 8,020 hold buffers on 3,084 such
# hops. Here the flops of each leaf net stay together, the leaves follow
# the bands of the first stitch, and a hop leaves its leaf only once per
# leaf. Chain ends, ports and mouth flops stay as they are.

set block [ord::get_db_block]
set die   [$block getDieArea]
set chain_count $::env(SCAN_CHAINS)
set edge        $::env(SCAN_EDGE)
set report_name $::env(REPORTS_DIR)/scan_chains.txt

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Chains as stitched
# ==============================================================================

set file [open $report_name]
set lines [split [string trim [read $file]] \n]
close $file

# The head of chain k is the net on the SI pin that its scan_in port
# reaches, perhaps through the port's buffer. The report is read only for
# the block chains, because a rerun of this stage finds it rewritten.
proc chain_head {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 440 "no port scan_in\[$chain\]"
  }
  set nets [list [$bterm getNet]]
  for {set step 0} {$step < 4 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI" && [string match SDF* [[$inst getMaster] getName]] \
            && [[$inst findITerm D] getNet] ne $net} {
          return $net
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 441 "no scan flop found behind scan_in\[$chain\]"
}

set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set heads $chain [chain_head $block $chain]
}

set through {}
foreach line $lines {
  if {[string match through* $line]} {
    lappend through $line
  }
}

# ==============================================================================
# Leaves
# ==============================================================================

# A mouth flop's SI shares the net of its D and is left alone.
set leaves [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq [[$inst findITerm D] getNet]} {
    continue
  }
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  incr count
}

# Each leaf is placed by the mean of its flops, as distance from the pin
# edge (along) and place along that edge (across).
set placed {}
dict for {leaf flops} $leaves {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [center_of $inst] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  switch -- $edge {
    north   { lappend placed [list $leaf [expr {[$die yMax] - $y}] $x [llength $flops]] }
    west    { lappend placed [list $leaf [expr {$x - [$die xMin]}] $y [llength $flops]] }
    default { utl::error FLW 442 "SCAN_EDGE $edge is not north or west" }
  }
}
set placed [lsort -integer -index 2 $placed]

# ==============================================================================
# Bands of leaves
# ==============================================================================

# Leaves are cut into twice as many bands as chains by flop count. Chain k
# runs out along band 2k and back along band 2k+1.
set bands [expr {2 * $chain_count}]
set band_of {}
set total 0
foreach entry $placed {
  set band [expr {min($bands - 1, (2 * $total + [lindex $entry 3]) * $bands / (2 * $count))}]
  dict lappend band_of $band $entry
  incr total [lindex $entry 3]
}

# Within a leaf, each flop goes next to the nearest one not yet taken.
proc leaf_order {flops from} {
  set order {}
  lassign $from px py
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      lassign [center_of $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [center_of $inst] px py
  }
  return $order
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ==============================================================================
# Stitching
# ==============================================================================

set report [open $report_name w]
puts $report "# chain in out flops first last"
set hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set outward [expr {[dict exists $band_of [expr {2 * $chain}]] ? [dict get $band_of [expr {2 * $chain}]] : {}}]
  set inward  [expr {[dict exists $band_of [expr {2 * $chain + 1}]] ? [dict get $band_of [expr {2 * $chain + 1}]] : {}}]
  set leaf_list [concat [lsort -integer -increasing -index 1 $outward] [lsort -integer -decreasing -index 1 $inward]]

  set buffer [$block findInst "scan_out_${chain}_buffer"]
  if {$buffer eq "NULL"} {
    utl::error FLW 443 "no scan_out_${chain}_buffer"
  }

  set net  [dict get $heads $chain]
  set from {0 0}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set from [center_of [$driver getInst]]
  }
  set order {}
  foreach entry $leaf_list {
    set flops [leaf_order [dict get $leaves [lindex $entry 0]] $from]
    set order [concat $order $flops]
    set from [center_of [lindex $flops end]]
    incr hops
  }
  if {![llength $order]} {
    utl::error FLW 444 "chain $chain has no flops"
  }
  foreach inst $order {
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
  }
  connect_pin $buffer A $net

  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %s" \
    $chain $chain $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach line $through {
  puts $report $line
}
close $report

# Buffers that fed only SI pins before are left without a load.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || [$input getSigType] eq "CLOCK" || $output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

utl::info FLW 445 "restitched $count flops of [dict size $leaves] leaves into $chain_count chains, $removed unloaded buffers removed"
