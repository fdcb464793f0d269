# ==============================================================================
# top.mk : flow stages of mtwara_acl
# ==============================================================================

TOP_CONFIG = $(sort $(FLOW_DIR)/mtwara_acl/config.mk $(FLOW_DIR)/$(TOP_FLOW)/config.mk)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-bumps

# Only the design file's source list feeds synthesis, so its bench entries
# can change without a rebuild.
top-synth: partition-abstract
	$(call stage,$(STAMPS)/mtwara_acl.synth, \
	  $(STAMPS)/acl_partition.abstract \
	  $(call design_files,$(TOP_JSON)) \
	  $(TOP_SDC) $(TOP_CONFIG) \
	  $(sort $(FLOW_DIR)/mtwara_acl/synth_keep.tcl $(wildcard $(FLOW_DIR)/$(TOP_FLOW)/synth_keep.tcl)), \
	  $(FLOW_DONT_USE), \
	  $(orfs_top) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,$(STAMPS)/mtwara_acl.floorplan, \
	  $(STAMPS)/mtwara_acl.synth $(TOP_CONFIG) \
	  $(PROJECT_ROOT)/pins/mtwara_acl.pins $(FLOW_DIR)/scripts/pin_order.tcl \
	  $(FLOW_DIR)/scripts/scan_flops.tcl $(FLOW_DIR)/scripts/tapcell.tcl \
	  $(FLOW_DIR)/mtwara_acl/macros.tcl $(FLOW_DIR)/mtwara_acl/pdn.tcl \
	  $(FLOW_DIR)/scripts/supply_pins.tcl $(FLOW_DIR)/mtwara_acl/port_band.tcl \
	  $(FLOW_DIR)/mtwara_acl/post_pdn.tcl $(FLOW_DIR)/mtwara_acl/partition_keepout.tcl, \
	  , \
	  $(orfs_top) do-floorplan)

top-place: top-floorplan
	$(call stage,$(STAMPS)/mtwara_acl.place, \
	  $(STAMPS)/mtwara_acl.floorplan $(TOP_CONFIG) \
	  $(FLOW_DIR)/scripts/place_report.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/mtwara_acl/mouth.tcl, \
	  , \
	  $(orfs_top) do-place && \
	  $(orfs_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report)


# ==============================================================================
# Clock tree, routing and layout
# ==============================================================================

TOP_BACKEND   = $(FLOW_DIR)/mtwara_acl/backend.mk
TOP_REPORT    = $(FLOW_DIR)/scripts/top_stage_report.tcl
PARTITION_GDS ?= $(call results,acl_partition)/6_final.gds

top_report = $(orfs_top) run REPORT_STAGE=$(1) RUN_SCRIPT=$(TOP_REPORT) RUN_LOG_NAME_STEM=$(1)_report

top-cts: top-place partition-insertion
	$(call stage,$(STAMPS)/mtwara_acl.cts, \
	  $(STAMPS)/mtwara_acl.place $(STAMPS)/acl_partition.insertion $(TOP_BACKEND) \
	  $(FLOW_DIR)/mtwara_acl/clock.tcl $(FLOW_DIR)/mtwara_acl/post_cts.tcl \
	  $(FLOW_DIR)/scripts/scan_restitch.tcl \
	  $(TOP_SDC) $(TOP_REPORT), \
	  , \
	  $(orfs_top) do-cts && $(call top_report,4_cts))

top-route: top-cts
	$(call stage,$(STAMPS)/mtwara_acl.route, \
	  $(STAMPS)/mtwara_acl.cts $(TOP_BACKEND) $(TOP_REPORT), \
	  , \
	  $(orfs_top) do-route && $(call top_report,5_route))

# The merged GDS draws the cells that the partition shares with the top from
# the partition's GDS alone.
# $(1) the top's variant, $(2) the partition's GDS if not the base's
gds_dedupe = klayout -zz -r $(FLOW_DIR)/scripts/gds_dedupe.py \
  -rd gds=$(call results,mtwara_acl)/../$(1)/6_final.gds -rd block=$(or $(2),$(PARTITION_GDS)) -rd name=acl_partition

top-final: top-route
	$(call stage,$(STAMPS)/mtwara_acl.final, \
	  $(STAMPS)/mtwara_acl.route $(TOP_BACKEND) $(FLOW_DIR)/mtwara_acl/final_rc.tcl \
	  $(PARTITION_GDS) $(TOP_REPORT), \
	  , \
	  $(orfs_top) do-final && $(orfs_top) do-gds && $(call gds_dedupe,base) && \
	  $(call top_report,6_final))

# Sign-off feeds each rail at the M9 straps under its bump pads.
top-bumps: top-floorplan
	cd $(PROJECT_ROOT) && BUMP_DATABASE=$(call results,mtwara_acl)/2_floorplan.odb \
	  openroad -no_splash -threads 1 -exit scripts/gen_bump_sources.tcl

# ==============================================================================
# Hold census
# ==============================================================================

# Hold endpoints and buffers by class, on the database after the tree, with
# the hold buffers taken out again to read the slack before repair.
TOP_REPORTS = $(FLOW_BUILD)/mtwara_acl/reports/asap7/mtwara_acl/base

.PHONY: top-hold-census
top-hold-census: top-cts
	CENSUS_ODB=4_cts.odb CENSUS_SDC=4_cts.sdc CENSUS_REPORT=$(TOP_REPORTS)/hold_census.txt \
	  $(orfs_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/hold_census.tcl RUN_LOG_NAME_STEM=4_hold_census
