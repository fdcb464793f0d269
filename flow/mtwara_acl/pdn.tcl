# ==============================================================================
# pdn.tcl : top power grid, rails to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The M9 straps carry the supply pins. Bumps sit on a 40 um grid per rail,
# so each 16 um pad covers at least one M9 strap of its rail (10 um pitch).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Partitions
# ==============================================================================

# Each partition's M6 straps are its supply pins, joined from the M7 straps
# that pass over it.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells acl_partition -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

