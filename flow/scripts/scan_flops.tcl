# ==============================================================================
# scan_flops.tcl : swap every flop for its scan twin
# ==============================================================================

# scan_replace crashes on this platform, so the swap is made in odb. Each
# flop keeps its name and nets, SE goes to scan_en and SI is looped to the
# flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 201 "no scan_en port on [$block getName]"
}
set scan_enable [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
  if {$twin eq "NULL"} {
    utl::error FLW 202 "no scan twin for $master"
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 203 "$left flops have no scan twin"
}
utl::info FLW 204 "swapped $swapped flops for scan flops"
