# ==============================================================================
# eco.mk : repair rounds on a routed level
# ==============================================================================

.PHONY: top-eco top-slew top-clock top-late-change partition-eco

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
# resize runs the resizer and the router instead. The round repairs setup
# to 10 ps, since the slew round after it costs a few picoseconds: at 0 the
# grade's top stopped at +4.1 ps and ended at +2.0 ps (run 56), and at 10 it
# ended at +15.4 ps on the same layout (run 76).
ECO_MODE              ?= footprint
ECO_SETUP_MARGIN      ?= 10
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

# ==============================================================================
# Slew round of the top
# ==============================================================================

# Run 24 left four pins over the slow corner's 320 ps slew limit, each at
# the end of a wire of about 115 um from a BUFx2 or BUFx3 repeater that
# placement had sized on estimated wires. This round runs the resizer on
# the footprint round's layout, with extracted parasitics, and routes the
# nets that it changes. It repairs to the limit itself, so that it touches
# only the nets over it. Nets named in ECO_REROUTE_NETS are routed afresh,
# for a pin where the router finds no access point that their old wires
# reach (DRT-1231). The present layout needs none.
TOP_SLEW_VARIANT     = slew
ECO_SLEW_MARGIN     ?= 0
ECO_REROUTE_NETS    ?=
top_slew_settings    = resize $(ECO_HOLD_SLACK_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SETUP_FLOOR) $(ECO_REROUTE_NETS)

top-slew: top-eco
	$(call stage,$(STAMPS)/mtwara_acl.$(TOP_SLEW_VARIANT), \
	  $(STAMPS)/mtwara_acl.$(ECO_VARIANT) $(ECO_SCRIPT) $(TOP_CONFIG) $(TOP_BACKEND) \
	  $(FLOW_DIR)/mtwara_acl/final_rc.tcl $(PARTITION_GDS) $(TOP_REPORT), \
	  $(top_slew_settings), \
	  $(orfs_top) FLOW_VARIANT=$(TOP_SLEW_VARIANT) ECO_SOURCE_VARIANT=$(ECO_VARIANT) \
	    HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) ECO_MODE=resize SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_SLEW_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	    ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_SLEW_VARIANT) do-6_report && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_SLEW_VARIANT) do-gds && \
	  $(call gds_dedupe,$(TOP_SLEW_VARIANT)) && \
	  $(call top_report,6_final) FLOW_VARIANT=$(TOP_SLEW_VARIANT) && \
	  cat $(FLOW_BUILD)/mtwara_acl/reports/asap7/mtwara_acl/$(TOP_SLEW_VARIANT)/6_eco_summary.txt)

# ==============================================================================
# Clock round of the top
# ==============================================================================

# The slew round's router left the probe key's leaf net of run 78 with a
# 16 um detour, and two of its clock pins at 83.6 ps of slew at the typical
# corner, over the kit's 60 ps (run 87). This round splits each leaf net
# with a sink over ECO_CLOCK_SLEW (ps, slow corner) and routes the changed
# nets. Sign-off judges this round's layout.
TOP_CLOCK_VARIANT    = clock
TOP_SIGNOFF_VARIANT  = $(TOP_CLOCK_VARIANT)
ECO_CLOCK_SLEW      ?= 60
ECO_CLOCK_REACH     ?= 30

top-clock: top-slew
	$(call stage,$(STAMPS)/mtwara_acl.$(TOP_CLOCK_VARIANT), \
	  $(STAMPS)/mtwara_acl.$(TOP_SLEW_VARIANT) $(FLOW_DIR)/scripts/eco_clock.tcl $(TOP_CONFIG) $(TOP_BACKEND) \
	  $(FLOW_DIR)/mtwara_acl/final_rc.tcl $(PARTITION_GDS) $(TOP_REPORT), \
	  $(ECO_CLOCK_SLEW) $(ECO_CLOCK_REACH), \
	  $(orfs_top) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) ECO_SOURCE_VARIANT=$(TOP_SLEW_VARIANT) \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=6_clock && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) do-6_report && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) do-gds && \
	  $(call gds_dedupe,$(TOP_CLOCK_VARIANT)) && \
	  $(call top_report,6_final) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) && \
	  cat $(FLOW_BUILD)/mtwara_acl/reports/asap7/mtwara_acl/$(TOP_CLOCK_VARIANT)/6_clock_summary.txt)

# ==============================================================================
# Top on the changed partition
# ==============================================================================

# The late change keeps the partition's outline and pins, so the top keeps
# its routed layout. Its variant reads the clock round's DEF with the changed
# partition's abstract and merges the changed partition's GDS; sign-off
# times it with the changed partition's Liberty. The flow's own stages do
# not run in the variant, so its log folder is made here.
TOP_CHANGE_VARIANT   = late_change
ECO_PARTITION_GDS    = $(FLOW_BUILD)/acl_partition_eco/results/asap7/acl_partition/eco/6_final.gds
top_variant_results  = $(FLOW_BUILD)/mtwara_acl/results/asap7/mtwara_acl/$(1)

top-late-change: top-clock eco-partition-views
	$(call stage,$(STAMPS)/mtwara_acl.$(TOP_CHANGE_VARIANT), \
	  $(STAMPS)/mtwara_acl.$(TOP_SIGNOFF_VARIANT) $(STAMPS)/acl_partition_eco.views $(ECO_PARTITION_GDS) \
	  $(FLOW_DIR)/scripts/gds_dedupe.py $(FLOW_DIR)/scripts/late_change_odb.tcl, \
	  , \
	  mkdir -p $(call top_variant_results,$(TOP_CHANGE_VARIANT)) \
	    $(subst /results/,/logs/,$(call top_variant_results,$(TOP_CHANGE_VARIANT))) && \
	  cp $(addprefix $(call top_variant_results,$(TOP_SIGNOFF_VARIANT))/6_final.,def v sdc spef) \
	    $(call top_variant_results,$(TOP_CHANGE_VARIANT))/ && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_CHANGE_VARIANT) PARTITION_VIEWS=$(ECO_VIEWS) \
	    LATE_CHANGE_START=$(call top_variant_results,$(TOP_SIGNOFF_VARIANT))/6_final.odb \
	    run RUN_SCRIPT=$(FLOW_DIR)/scripts/late_change_odb.tcl RUN_LOG_NAME_STEM=6_late_change_odb && \
	  $(orfs_top) FLOW_VARIANT=$(TOP_CHANGE_VARIANT) PARTITION_VIEWS=$(ECO_VIEWS) PARTITION_GDS=$(ECO_PARTITION_GDS) do-gds && \
	  $(call gds_dedupe,$(TOP_CHANGE_VARIANT),$(ECO_PARTITION_GDS)))
