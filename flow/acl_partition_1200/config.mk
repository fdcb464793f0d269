# ==============================================================================
# config.mk : ORFS settings for acl_partition at 1.2 GHz
# ==============================================================================

include $(FLOW_DIR)/acl_partition/config.mk

# ==============================================================================
# Clock
# ==============================================================================

export SDC_FILE           = $(PROJECT_ROOT)/constraints/acl_partition_1200.func.sdc
export LEVEL_SDC          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# ==============================================================================
# Repair margins
# ==============================================================================

# The first grade partition (run 46) ended with 27 pins up to 336 ps of slew
# against the 320 ps limit, all on one BUFx10 net of 90 loads, and 2.2 ps of
# hold at FF on the SRAM inputs, where the top's flat timing can read a few
# picoseconds less.
export SLEW_MARGIN        = 30
export HOLD_SLACK_MARGIN  = 15
