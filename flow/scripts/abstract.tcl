# ==============================================================================
# abstract.tcl : LEF abstract and one-corner Liberty of the partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(VIEW_STAGE)
set odb   [dict get {place 3_place final 6_final} $stage]
read_db $::env(RESULTS_DIR)/$odb.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints are read afresh, because the flow's copy holds the port
# driver that the timing model must leave out (TIMING_VIEW is set).
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set views  $::env(RESULTS_DIR)/../../../../abstract
file mkdir $views

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
# The abstract keeps the real obstructions. With whole layers obstructed
# the top's router found no access point on the clock pin (DRT-0073).
write_abstract_lef $views/$::env(DESIGN_NAME).lef
