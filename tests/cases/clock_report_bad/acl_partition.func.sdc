# ==============================================================================
# acl_partition.func.sdc : partition constraints with an unmeetable clock slew
# ==============================================================================

source constraints/acl_partition.func.sdc

# No clock tree in ASAP7 has edges this sharp.
set_max_transition 5 -clock_path [all_clocks]
