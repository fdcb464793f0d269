# ==============================================================================
# pdn.tcl : partition power grid, M1 to M6
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The M6 straps are the partition's power pins. The top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset keeps every M5 strap at least 0.7 um from the SRAM pin edges
# (x = 16.72, 34.72, 74.79 and 92.79 um), so that no strap covers the via
# sites beside a pin. At 0.3 um one ran 76 nm from the pins of ways 0 and 1.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==============================================================================
# SRAMs
# ==============================================================================

# SRAM supply pins are horizontal M4 bars. The core M5 straps cross them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set bloom_ram fakeregfile_64x64
set way_rams  [lsearch -all -inline -not -exact [lsort -unique $srams] $bloom_ram]

define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells $way_rams -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Bloom SRAM straps
# The Bloom SRAM draws 7.7 mW on 8.36 um of width, where the core grid has
# one strap per rail, and it dropped 1.65% there. Its own straps come at a
# third of the core pitch. The first pair starts 1.0 um from its pin edge.
define_pdn_grid -name bloom -voltage_domains CORE -macro \
  -cells $bloom_ram -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bloom -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_connect -grid bloom -layers {M4 M5}
add_pdn_connect -grid bloom -layers {M5 M6}

