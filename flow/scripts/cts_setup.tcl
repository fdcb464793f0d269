# ==============================================================================
# cts_setup.tcl : clock wire model and SRAM clocks before the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and M6 at about 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, whose
# arrivals differ from the registers' by 100 ps or more. Their clock pins
# are taken off the clock now and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 521 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
