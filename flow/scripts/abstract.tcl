# ==============================================================================
# abstract.tcl : LEF abstract and one-corner Liberty of the placed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints are read afresh, because the flow's copy holds the port
# driver that the timing model must leave out (TIMING_VIEW is set).
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set corner $::env(CORNERS)
set views  $::env(RESULTS_DIR)/../../../../abstract
file mkdir $views

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
