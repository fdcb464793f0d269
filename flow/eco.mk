# ==============================================================================
# eco.mk : repair rounds on a routed level
# ==============================================================================

.PHONY: top-eco partition-eco

ECO_SCRIPT             = $(FLOW_DIR)/scripts/eco.tcl
ECO_FOOTPRINT          = $(FLOW_DIR)/scripts/eco_footprint.tcl
ECO_VARIANT           ?= eco
ECO_SOURCE_VARIANT    ?= base

# The round repairs hold on extracted parasitics at both corners, where the
# flow's slack equals sign-off's, so it aims 5 ps over hold and not at the
# level's margin. On the routed top of run 11, 5,025 endpoints lay within
# 20 ps of a hold miss and 15 within 5 ps.
ECO_HOLD_SLACK_MARGIN ?= 5

# A footprint round swaps threshold-voltage flavours on hold and setup
# paths and keeps every wire, so the router does not run. It serves a routed
# level whose last misses are few, where the resizer's buffers would send
# the whole level through the router again (two hours at the top). ECO_MODE
# resize runs the resizer and the router instead.
ECO_MODE              ?= footprint
ECO_SETUP_MARGIN      ?= 0
ECO_SETUP_FLOOR       ?= 5

eco_summary  = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$(ECO_VARIANT)/6_eco_summary.txt
eco_source   = $(STAMPS)/$(1).$(if $(filter base,$(ECO_SOURCE_VARIANT)),final,$(ECO_SOURCE_VARIANT))
eco_settings = $(ECO_SOURCE_VARIANT) $(ECO_HOLD_SLACK_MARGIN) $(SKIP_DETAILED_ROUTE) $(ECO_MODE) $(ECO_SETUP_MARGIN) $(ECO_SETUP_FLOOR)
eco_round    = $(1) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_VARIANT=$(ECO_SOURCE_VARIANT) \
  HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) ECO_MODE=$(ECO_MODE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
  run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco

# ==============================================================================
# Rounds
# ==============================================================================

# A round writes 6_1_fill.odb of its own variant, and the flow's final stage
# and layout run on it there.
top-eco: top-final
	$(call stage,$(STAMPS)/mtwara_acl.$(ECO_VARIANT), \
	  $(call eco_source,mtwara_acl) $(ECO_SCRIPT) $(ECO_FOOTPRINT) $(TOP_CONFIG) $(TOP_BACKEND) \
	  $(FLOW_DIR)/mtwara_acl/final_rc.tcl $(PARTITION_GDS) $(TOP_REPORT), \
	  $(eco_settings), \
	  $(call eco_round,$(orfs_top)) && \
	  $(orfs_top) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && \
	  $(orfs_top) FLOW_VARIANT=$(ECO_VARIANT) do-gds && \
	  $(call gds_dedupe,$(ECO_VARIANT)) && \
	  $(call top_report,6_final) FLOW_VARIANT=$(ECO_VARIANT) && \
	  cat $(call eco_summary,mtwara_acl))

partition-eco: partition-final
	$(call stage,$(STAMPS)/acl_partition.$(ECO_VARIANT), \
	  $(call eco_source,acl_partition) $(ECO_SCRIPT) $(ECO_FOOTPRINT) $(PARTITION_CONFIG) $(PARTITION_BACKEND), \
	  $(eco_settings), \
	  $(call eco_round,$(orfs_partition)) && \
	  $(orfs_partition) FLOW_VARIANT=$(ECO_VARIANT) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report && \
	  $(orfs_partition) FLOW_VARIANT=$(ECO_VARIANT) do-gds && \
	  cat $(call eco_summary,acl_partition))
