# ==============================================================================
# config.mk : ORFS settings for mtwara_acl at 1.2 GHz
# ==============================================================================

include $(FLOW_DIR)/mtwara_acl/config.mk

# ==============================================================================
# Clock
# ==============================================================================

export SDC_FILE           = $(PROJECT_ROOT)/constraints/mtwara_acl_1200.func.sdc
export CLOCK_TREE_SDC     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/mtwara_acl_1200/synth_keep.tcl

# ==============================================================================
# Repair margins
# ==============================================================================

# Release 1.0's top read 22.1 ps of setup slack after the tree and -24.0 ps
# routed (run 39), so repair aims 40 ps above zero.
export SETUP_SLACK_MARGIN = 40
