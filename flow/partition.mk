# ==============================================================================
# partition.mk : flow stages of acl_partition
# ==============================================================================

PARTITION_CONFIG  = $(sort $(FLOW_DIR)/acl_partition/config.mk $(FLOW_DIR)/$(PARTITION_FLOW)/config.mk)
PARTITION_BACKEND = $(FLOW_DIR)/acl_partition/backend.mk

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route \
        partition-final partition-abstract partition-insertion

# Only the design file's source list feeds synthesis, so its bench entries
# can change without a rebuild.
partition-synth:
	$(call stage,$(STAMPS)/acl_partition.synth, \
	  $(call design_files,$(PARTITION_JSON)) \
	  $(PARTITION_SDC) $(PARTITION_CONFIG), \
	  $(FLOW_DONT_USE), \
	  $(orfs_partition) do-yosys-canonicalize do-yosys do-1_synth)

partition-floorplan: partition-synth
	$(call stage,$(STAMPS)/acl_partition.floorplan, \
	  $(STAMPS)/acl_partition.synth $(PARTITION_CONFIG) \
	  $(PROJECT_ROOT)/pins/acl_partition.pins $(FLOW_DIR)/scripts/pin_order.tcl \
	  $(FLOW_DIR)/scripts/scan_flops.tcl $(FLOW_DIR)/scripts/tapcell.tcl \
	  $(FLOW_DIR)/acl_partition/macros.tcl $(FLOW_DIR)/acl_partition/pdn.tcl \
	  $(FLOW_DIR)/scripts/supply_pins.tcl, \
	  , \
	  $(orfs_partition) do-floorplan)

partition-place: partition-floorplan
	$(call stage,$(STAMPS)/acl_partition.place, \
	  $(STAMPS)/acl_partition.floorplan $(PARTITION_CONFIG) \
	  $(FLOW_DIR)/scripts/place_report.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl, \
	  , \
	  $(orfs_partition) do-place && \
	  $(orfs_partition) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report)

partition-cts: partition-place
	$(call stage,$(STAMPS)/acl_partition.cts, \
	  $(STAMPS)/acl_partition.place $(PARTITION_BACKEND) \
	  $(FLOW_DIR)/scripts/cts_setup.tcl $(FLOW_DIR)/scripts/cts_finish.tcl, \
	  , \
	  $(orfs_partition) do-cts)

partition-route: partition-cts
	$(call stage,$(STAMPS)/acl_partition.route, \
	  $(STAMPS)/acl_partition.cts $(PARTITION_BACKEND), \
	  , \
	  $(orfs_partition) do-route)

# The static drop is left to sign-off, which feeds the grid at the
# partition's pins. The flow's own analysis would stop the final report on
# the first grid fault instead of listing it.
partition-final: partition-route
	$(call stage,$(STAMPS)/acl_partition.final, \
	  $(STAMPS)/acl_partition.route $(PARTITION_BACKEND), \
	  , \
	  $(orfs_partition) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish && $(orfs_partition) do-gds)

# The views come from the routed partition, or from the placed one where
# only the placement is built (continuous integration). Each corner is
# written in a session of its own, because with both loaded the fast view
# takes the slow clock-to-output.
PARTITION_VIEW_STAGE ?= final
views_session = $(orfs_partition) run CORNERS=$(1) TIMING_VIEW=1 VIEW_STAGE=$(PARTITION_VIEW_STAGE) \
  RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(1)

partition-abstract: partition-$(PARTITION_VIEW_STAGE)
	$(call stage,$(STAMPS)/acl_partition.abstract, \
	  $(STAMPS)/acl_partition.$(PARTITION_VIEW_STAGE) $(PARTITION_CONFIG) \
	  $(PARTITION_SDC) $(FLOW_DIR)/scripts/abstract.tcl, \
	  $(PARTITION_VIEW_STAGE), \
	  $(call views_session,slow) && $(call views_session,fast) && $(call views_session,typical))

# The top balances its tree against the clock arrival at the partition's
# pin registers, measured on the routed partition, one corner a session.
insertion_session = $(orfs_partition) run CORNERS=$(1) \
  RUN_SCRIPT=$(FLOW_DIR)/scripts/pin_insertion.tcl RUN_LOG_NAME_STEM=7_insertion_$(1)

partition-insertion: partition-abstract partition-final
	$(call stage,$(STAMPS)/acl_partition.insertion, \
	  $(STAMPS)/acl_partition.final $(PARTITION_CONFIG) \
	  $(PARTITION_SDC) $(FLOW_DIR)/scripts/pin_insertion.tcl, \
	  , \
	  $(call insertion_session,slow) && $(call insertion_session,fast))

# ==============================================================================
# Hold census
# ==============================================================================

PARTITION_REPORTS = $(FLOW_BUILD)/acl_partition/reports/asap7/acl_partition/base

.PHONY: partition-hold-census
partition-hold-census: partition-cts
	CENSUS_ODB=4_cts.odb CENSUS_SDC=4_cts.sdc CENSUS_REPORT=$(PARTITION_REPORTS)/hold_census.txt \
	  $(orfs_partition) run RUN_SCRIPT=$(FLOW_DIR)/scripts/hold_census.tcl RUN_LOG_NAME_STEM=4_hold_census
