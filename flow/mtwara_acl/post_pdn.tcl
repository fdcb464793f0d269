# ==============================================================================
# post_pdn.tcl : top grid clean-up and partition keep-outs
# ==============================================================================

source $::env(FLOW_DIR)/mtwara_acl/port_band.tcl
source $::env(FLOW_DIR)/mtwara_acl/partition_keepout.tcl
