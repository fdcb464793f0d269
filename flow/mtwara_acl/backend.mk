# ==============================================================================
# backend.mk : clock tree, routing and final settings of mtwara_acl
# ==============================================================================

# ==============================================================================
# Clock tree
# ==============================================================================

# The trunk script places the trunk to the column taps and hands the tap and
# gated nets to the tree builder through CTS_ARGS.
export PRE_CTS_TCL        = $(FLOW_DIR)/mtwara_acl/clock.tcl
export CLOCK_BUFFER       = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Port budgets follow the tree, so the constraints are read again once it
# is built, and timing is repaired against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(FLOW_DIR)/mtwara_acl/post_cts.tcl
export CLOCK_TREE_SDC     = $(PROJECT_ROOT)/constraints/mtwara_acl.func.sdc

# At 20 ps of hold margin, repair after the tree ran out of buffers with
# 6,167 endpoints short, nearly all of them scan hops.
export HOLD_SLACK_MARGIN  = 15

# ==============================================================================
# Routing
# ==============================================================================

export GLOBAL_ROUTE_ARGS  = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ==============================================================================
# Final
# ==============================================================================

# M8 and M9 have no resistance in the platform, which stops the final
# report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mtwara_acl/final_rc.tcl

# The partition's layout is merged into the top's. Only the SRAM models
# stand without a layout. A run with PARTITION_GDS empty leaves the
# partition cells empty too.
PARTITION_GDS            ?= $(FLOW_BUILD)/acl_partition/results/asap7/acl_partition/base/6_final.gds
export ADDITIONAL_GDS     = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY    = fake.*$(if $(PARTITION_GDS),,|acl_partition)
