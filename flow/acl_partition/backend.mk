# ==============================================================================
# backend.mk : clock tree, routing and final settings for acl_partition
# ==============================================================================

# ==============================================================================
# Clock tree
# ==============================================================================

# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# against the built tree, because port delays count from its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(FLOW_DIR)/scripts/cts_setup.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/scripts/cts_finish.tcl
export LEVEL_SDC          = $(PROJECT_ROOT)/constraints/acl_partition.func.sdc
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Sign-off read the first routed partition 29 ps worse than the flow's last
# estimate (way 3 priority to rs_priority, -17.8 ps), so repair aims 40 ps
# above zero.
export SETUP_SLACK_MARGIN = 40
# Four nets reached 356 ps of slew at SS against the 320 ps limit.
export SLEW_MARGIN        = 20

# ==============================================================================
# Routing
# ==============================================================================

export MIN_CLK_ROUTING_LAYER = M4
