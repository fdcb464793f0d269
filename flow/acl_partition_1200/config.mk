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
