# ==============================================================================
# flow.mk : flow settings shared by both levels
# ==============================================================================

FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD     ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 4
STAGE_TIMEOUT  ?= 3h

PARTITION_JSON ?= $(PROJECT_ROOT)/designs/acl_partition.json
TOP_JSON       ?= $(PROJECT_ROOT)/designs/mtwara_acl.json

# Settings and constraints per level. The 1.2 GHz grade names its own
# setting folders, which include release 1.0's and override the clock.
PARTITION_FLOW ?= acl_partition
TOP_FLOW       ?= mtwara_acl
PARTITION_SDC  ?= $(PROJECT_ROOT)/constraints/acl_partition.func.sdc
TOP_SDC        ?= $(PROJECT_ROOT)/constraints/mtwara_acl.func.sdc

design_files    = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(1)))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. Flops without a scan twin are barred, so that every flop can be
# swapped for an SDFH or SDFL before placement.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# ==============================================================================
# ORFS per level
# ==============================================================================

# A stage that hangs is stopped and fails.
# $(1) level, $(2) design file, $(3) setting folder
orfs = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(3)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_DIR=$(FLOW_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  FLOW_BUILD=$(FLOW_BUILD) \
  DESIGN_FILES="$(call design_files,$(2))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

orfs_partition = $(call orfs,acl_partition,$(PARTITION_JSON),$(PARTITION_FLOW))
orfs_top       = $(call orfs,mtwara_acl,$(TOP_JSON),$(TOP_FLOW))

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

include $(FLOW_DIR)/partition.mk
include $(FLOW_DIR)/top.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/late_change.mk

# ==============================================================================
# Floorplan checks
# ==============================================================================

.PHONY: check-floorplan

check-floorplan:
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_LEVELS="acl_partition mtwara_acl" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
