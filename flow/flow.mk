# ==============================================================================
# flow.mk : synthesis, floorplan, placement and abstract targets
# ==============================================================================

FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD     ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 4
STAGE_TIMEOUT  ?= 3h

PARTITION_JSON ?= $(PROJECT_ROOT)/designs/acl_partition.json
TOP_JSON       ?= $(PROJECT_ROOT)/designs/mtwara_acl.json

design_files    = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(1)))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. Flops without a scan twin are barred, so that every flop can be
# swapped for an SDFH or SDFL before placement.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# ==============================================================================
# ORFS per level
# ==============================================================================

# A stage that hangs is stopped and fails.
orfs = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_DIR=$(FLOW_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  FLOW_BUILD=$(FLOW_BUILD) \
  DESIGN_FILES="$(call design_files,$(2))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

orfs_partition = $(call orfs,acl_partition,$(PARTITION_JSON))
orfs_top       = $(call orfs,mtwara_acl,$(TOP_JSON))

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

PARTITION_PLACED_ODB = $(call results,acl_partition)/3_place.odb
TOP_SYNTH_NETLIST    = $(call results,mtwara_acl)/1_2_yosys.v
TOP_PLACED_ODB       = $(call results,mtwara_acl)/3_place.odb

# ==============================================================================
# Stages by content
# ==============================================================================

# A stage reruns only when the content of an input or a setting changes. Its
# stamp lists the hash of every input and is written after the stage passes.
# $(1) stamp, $(2) input files, $(3) settings, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).inputs || { echo "$(notdir $(1)): an input is missing"; exit 1; }
	@if cmp -s $(1).inputs $(1); then \
	  rm -f $(1).inputs; echo "$(notdir $(1)): inputs unchanged, database kept"; \
	else \
	  rm -f $(1) && $(4) && mv $(1).inputs $(1); \
	fi
endef

STAMPS = $(FLOW_BUILD)/stamps

# ==============================================================================
# Partition
# ==============================================================================

PARTITION_CONFIG = $(FLOW_DIR)/acl_partition/config.mk

.PHONY: partition-synth partition-floorplan partition-place partition-abstract

partition-synth:
	$(call stage,$(STAMPS)/acl_partition.synth, \
	  $(call design_files,$(PARTITION_JSON)) $(PARTITION_JSON) \
	  $(PROJECT_ROOT)/constraints/acl_partition.func.sdc $(PARTITION_CONFIG), \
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
	  $(FLOW_DIR)/scripts/place_report.tcl, \
	  , \
	  $(orfs_partition) do-place && \
	  $(orfs_partition) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report)

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output.
partition-abstract: partition-place
	$(call stage,$(STAMPS)/acl_partition.abstract, \
	  $(STAMPS)/acl_partition.place $(PARTITION_CONFIG) \
	  $(PROJECT_ROOT)/constraints/acl_partition.func.sdc $(FLOW_DIR)/scripts/abstract.tcl, \
	  , \
	  $(orfs_partition) run CORNERS=slow TIMING_VIEW=1 RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow && \
	  $(orfs_partition) run CORNERS=fast TIMING_VIEW=1 RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast && \
	  $(orfs_partition) run CORNERS=typical TIMING_VIEW=1 RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typical)

# ==============================================================================
# Top
# ==============================================================================

TOP_CONFIG = $(FLOW_DIR)/mtwara_acl/config.mk

.PHONY: top-synth top-floorplan top-place

top-synth: partition-abstract
	$(call stage,$(STAMPS)/mtwara_acl.synth, \
	  $(STAMPS)/acl_partition.abstract \
	  $(call design_files,$(TOP_JSON)) $(TOP_JSON) \
	  $(PROJECT_ROOT)/constraints/mtwara_acl.func.sdc $(TOP_CONFIG), \
	  $(FLOW_DONT_USE), \
	  $(orfs_top) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,$(STAMPS)/mtwara_acl.floorplan, \
	  $(STAMPS)/mtwara_acl.synth $(TOP_CONFIG) \
	  $(PROJECT_ROOT)/pins/mtwara_acl.pins $(FLOW_DIR)/scripts/pin_order.tcl \
	  $(FLOW_DIR)/scripts/scan_flops.tcl $(FLOW_DIR)/scripts/tapcell.tcl \
	  $(FLOW_DIR)/mtwara_acl/macros.tcl $(FLOW_DIR)/mtwara_acl/pdn.tcl \
	  $(FLOW_DIR)/scripts/supply_pins.tcl, \
	  , \
	  $(orfs_top) do-floorplan)

top-place: top-floorplan
	$(call stage,$(STAMPS)/mtwara_acl.place, \
	  $(STAMPS)/mtwara_acl.floorplan $(TOP_CONFIG) \
	  $(FLOW_DIR)/scripts/place_report.tcl, \
	  , \
	  $(orfs_top) do-place && \
	  $(orfs_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report)

# ==============================================================================
# Floorplan checks
# ==============================================================================

.PHONY: check-floorplan

check-floorplan:
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_LEVELS="acl_partition mtwara_acl" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
