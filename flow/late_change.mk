# ==============================================================================
# late_change.mk : the late change as an ECO on the routed partition
# ==============================================================================

.PHONY: eco-partition-synth eco-partition eco-partition-polish eco-partition-views eco-partition-paths

# The base is the routed partition of this build folder unless ECO_BASE_BUILD
# names another flow build folder, whose base variant is then only read.
ECO_BASE_BUILD   ?= $(FLOW_BUILD)
ECO_JSON         ?= $(PROJECT_ROOT)/designs/acl_partition_eco.json
ECO_SOURCES      ?= eco-sources
ECO_WORK          = $(FLOW_BUILD)/acl_partition_eco

eco_base_results  = $(ECO_BASE_BUILD)/acl_partition/results/asap7/acl_partition/base
eco_base_reports  = $(ECO_BASE_BUILD)/acl_partition/reports/asap7/acl_partition/base
eco_results       = $(ECO_WORK)/results/asap7/acl_partition/eco
eco_reports       = $(ECO_WORK)/reports/asap7/acl_partition/eco
eco_objects       = $(ECO_WORK)/objects/asap7/acl_partition/eco
eco_base_stage    = $(if $(filter $(FLOW_BUILD),$(ECO_BASE_BUILD)),partition-final)

ECO_SCRIPTS = $(FLOW_DIR)/scripts/eco_change.tcl $(FLOW_DIR)/scripts/eco_patch.py \
              $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_finish.tcl \
              $(FLOW_DIR)/scripts/eco_footprint.tcl $(FLOW_DIR)/scripts/eco_slacks.tcl \
              $(FLOW_DIR)/scripts/eco_clear.py $(FLOW_DIR)/scripts/eco_passes.tcl

# The patched RTL is synthesized with the partition's own settings in a work
# folder of its own, and every later step of the change writes variant eco
# there.
orfs_eco = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/acl_partition/config.mk \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) \
  FLOW_DIR=$(FLOW_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  FLOW_BUILD=$(FLOW_BUILD) \
  DESIGN_FILES="$(call design_files,$(ECO_JSON))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# As for the base, only the design file's source list feeds synthesis.
eco-partition-synth: $(ECO_SOURCES)
	$(call stage,$(STAMPS)/acl_partition_eco.synth, \
	  $(call design_files,$(ECO_JSON)) \
	  $(PROJECT_ROOT)/constraints/acl_partition.func.sdc $(PARTITION_CONFIG), \
	  $(FLOW_DONT_USE), \
	  $(orfs_eco) do-yosys-canonicalize do-yosys do-1_synth)

# ==============================================================================
# ECO on the routed base
# ==============================================================================

# New scan hops and the rewired compare are held this far above a hold miss
# at the fast corner, where the signed-off base has 6.7 ps (run 79). The
# new nets are timed on their wire capacitance alone before routing, which
# read the gated select 14 ps better than its routed slack, so setup is
# repaired to 30 ps.
ECO_CHANGE_HOLD_MARGIN  ?= 10
ECO_CHANGE_SETUP_MARGIN ?= 30

# The router's passes, the first of five iterations and each later one to
# the end. A pass whose markers, or the check of the spliced layout, still
# name a held net releases it for the next.
ECO_ROUTE_PASSES ?= 4

eco_change_settings = $(ECO_CHANGE_HOLD_MARGIN) $(ECO_CHANGE_SETUP_MARGIN) $(ECO_ROUTE_PASSES)

eco-partition: eco-partition-synth $(eco_base_stage)
	$(call stage,$(STAMPS)/acl_partition_eco.route, \
	  $(STAMPS)/acl_partition_eco.synth $(ECO_SCRIPTS) $(PARTITION_CONFIG) $(PARTITION_BACKEND) \
	  $(addprefix $(eco_base_results)/,6_final.odb 6_final.sdc 6_final.spef) \
	  $(eco_base_reports)/scan_chains.txt, \
	  $(eco_change_settings), \
	  $(orfs_eco) ECO_BASE=$(eco_base_results) ECO_BASE_REPORTS=$(eco_base_reports) \
	    ECO_HOLD_MARGIN=$(ECO_CHANGE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_CHANGE_SETUP_MARGIN) \
	    run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_change.tcl RUN_LOG_NAME_STEM=6_eco_change && \
	  pass=0; while :; do \
	    pass=$$((pass + 1)); \
	    $(orfs_eco) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	      run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$pass || exit 1; \
	    test -f $(eco_objects)/6_eco_again && continue; \
	    $(orfs_eco) ECO_BASE=$(eco_base_results) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	      run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish_$$pass || exit 1; \
	    test -f $(eco_objects)/6_eco_again || break; \
	  done && \
	  $(orfs_eco) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report && \
	  $(orfs_eco) do-gds && \
	  cat $(eco_reports)/6_eco_summary.txt)

# ==============================================================================
# Last markers on the routed change
# ==============================================================================

# The stage's last pass can end with corner spacing markers against held
# wires that its own check finds but may no longer act on (3 in run 28).
# This stage checks the routed change again and runs up to
# ECO_POLISH_PASSES more passes from it, each with the keep-outs of all
# the passes before. On the base layout of run 78 three passes left 5, 2
# and 9 markers, so up to eight are run.
ECO_POLISH_PASSES ?= 8

eco_route_pass  = $(orfs_eco) ECO_ROUTE_PASSES=$(1) \
  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$(2)
eco_finish_pass = $(orfs_eco) ECO_BASE=$(eco_base_results) ECO_ROUTE_PASSES=$(1) \
  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish_$(2)

eco-partition-polish: eco-partition
	$(call stage,$(STAMPS)/acl_partition_eco.polish, \
	  $(STAMPS)/acl_partition_eco.route $(ECO_SCRIPTS), \
	  $(ECO_POLISH_PASSES), \
	  limit=$$(($(ECO_ROUTE_PASSES) + $(ECO_POLISH_PASSES))); \
	  $(call eco_finish_pass,$$limit,polish) || exit 1; \
	  pass=$(ECO_ROUTE_PASSES); while test -f $(eco_objects)/6_eco_again; do \
	    pass=$$((pass + 1)); \
	    $(call eco_route_pass,$$limit,$$pass) || exit 1; \
	    test -f $(eco_objects)/6_eco_again && continue; \
	    $(call eco_finish_pass,$$limit,$$pass) || exit 1; \
	  done && \
	  $(orfs_eco) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report && \
	  $(orfs_eco) do-gds && \
	  cat $(eco_reports)/6_eco_summary.txt)

# ==============================================================================
# SRAM read and compare slack, before and after
# ==============================================================================

# Each database is timed at the slow corner alone, on its own extraction.
paths_session = $(orfs_eco) CORNERS=slow PATHS_ODB=$(1)/6_final.odb PATHS_SPEF=$(1)/6_final.spef \
  PATHS_REPORT=$(eco_reports)/sram_paths_$(2).txt \
  run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/sram_paths.tcl RUN_LOG_NAME_STEM=7_sram_paths_$(2)

eco-partition-paths: eco-partition-polish
	$(call stage,$(STAMPS)/acl_partition_eco.paths, \
	  $(STAMPS)/acl_partition_eco.polish $(PROJECT_ROOT)/scripts/sram_paths.tcl \
	  $(PROJECT_ROOT)/constraints/acl_partition.func.sdc, \
	  , \
	  $(call paths_session,$(eco_base_results),base) && $(call paths_session,$(eco_results),eco))

# ==============================================================================
# Views for the top
# ==============================================================================

# Each corner is written in a session of its own from the constraints
# without a port driver (TIMING_VIEW), because with both corners loaded the
# fast view takes the slow clock-to-output.
ECO_VIEWS = $(ECO_WORK)/abstract

eco_view_session      = $(orfs_eco) run CORNERS=$(1) TIMING_VIEW=1 VIEW_STAGE=final \
  RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(1)
eco_insertion_session = $(orfs_eco) run CORNERS=$(1) \
  RUN_SCRIPT=$(FLOW_DIR)/scripts/pin_insertion.tcl RUN_LOG_NAME_STEM=7_insertion_$(1)
pin_listing           = PINS_ODB=$(1) PINS_LISTING=$(2) \
  openroad -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/pin_listing.tcl

# The pin order file goes with the views only once every port of the changed
# layout has the base's shapes.
eco-partition-views: eco-partition-polish
	$(call stage,$(STAMPS)/acl_partition_eco.views, \
	  $(STAMPS)/acl_partition_eco.polish $(PARTITION_CONFIG) \
	  $(PROJECT_ROOT)/constraints/acl_partition.func.sdc $(FLOW_DIR)/scripts/abstract.tcl \
	  $(FLOW_DIR)/scripts/pin_insertion.tcl $(PROJECT_ROOT)/scripts/pin_listing.tcl \
	  $(PROJECT_ROOT)/pins/acl_partition.pins, \
	  , \
	  $(call eco_view_session,slow) && $(call eco_view_session,fast) && $(call eco_view_session,typical) && \
	  $(call eco_insertion_session,slow) && $(call eco_insertion_session,fast) && \
	  $(call pin_listing,$(eco_base_results)/6_final.odb,$(eco_reports)/pins_base.txt) && \
	  $(call pin_listing,$(eco_results)/6_final.odb,$(eco_reports)/pins_eco.txt) && \
	  cmp $(eco_reports)/pins_base.txt $(eco_reports)/pins_eco.txt && \
	  cp $(PROJECT_ROOT)/pins/acl_partition.pins $(ECO_VIEWS)/)

# The comparison must fail on a layout with one pin moved by a track.
.PHONY: eco-partition-pins-bad
eco-partition-pins-bad: eco-partition
	PINS_ODB=$(eco_results)/6_final.odb PINS_BAD_ODB=$(eco_reports)/pins_bad.odb \
	  openroad -no_splash -threads 1 -exit $(PROJECT_ROOT)/tests/cases/pins_bad/move_pin.tcl
	$(call pin_listing,$(eco_results)/6_final.odb,$(eco_reports)/pins_eco.txt)
	$(call pin_listing,$(eco_reports)/pins_bad.odb,$(eco_reports)/pins_bad.txt)
	if cmp -s $(eco_reports)/pins_eco.txt $(eco_reports)/pins_bad.txt; then \
	  echo "pin comparison passed a moved pin"; exit 1; fi
	@echo "pin comparison failed on the moved pin, as it must"

# ==============================================================================
# Patch check on a bad patch
# ==============================================================================

ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) \
              $(addprefix $(PLATFORM_LIB)/,fakeram_256x128.lib fakeram7_256x34.lib fakeregfile_64x64.lib)
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The patch of the routed base must fail its own check when one new
# register is fed from another's data net.
.PHONY: eco-patch-bad
eco-patch-bad: eco-partition-synth
	mkdir -p $(eco_reports)
	if $(PYTHON_EXE) $(PROJECT_ROOT)/tests/cases/eco_patch_bad/spoil.py \
	     --base $(eco_base_results)/6_final.v --new $(eco_results)/1_2_yosys.v --liberty $(ECO_LIBERTY) \
	     --patch $(eco_reports)/patch_bad.tcl --report $(eco_reports)/patch_bad.txt; then \
	  echo "patch check passed a register fed from a wrong net"; exit 1; fi
	grep -q "^mismatch register" $(eco_reports)/patch_bad.txt
	@echo "patch check failed on the spoiled patch, as it must"

# ==============================================================================
# Next-state proof of the undecided hash registers
# ==============================================================================

# The sign-off command's equiv leaves the hash and parity registers
# undecided, because the two syntheses associate their XOR trees
# differently. Their next states are proved on BDDs here, for the points of
# the command's last run and for every hash register. ECO_CONES_BUILD names
# the flow build folder read, and the reports go to this one. Scan enable is
# held low, as in the sign-off configuration.
PYTHON_EXE        ?= python3
ECO_CONES_BUILD   ?= $(FLOW_BUILD)
ECO_POINTS        ?= $(ECO_CONES_BUILD)/../signoff/acl_partition_eco/equiv/points.txt
ECO_HASH_REGISTERS = h2_p1* bloom_row_p1* row_east_p1* row_west_p1*

eco_cones_results = $(ECO_CONES_BUILD)/acl_partition_eco/results/asap7/acl_partition/eco
eco_cones_stage   = $(if $(filter $(FLOW_BUILD),$(ECO_CONES_BUILD)),eco-partition)

check_cones = timeout 20m $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_cones.py --hold scan_en=0

.PHONY: eco-cones eco-cones-bad eco-cones-small

eco-cones: $(eco_cones_stage)
	mkdir -p $(eco_reports)
	$(check_cones) --layout $(eco_cones_results)/6_final.v --synth $(eco_cones_results)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --registers $(ECO_HASH_REGISTERS) --report $(eco_reports)/cones_hash.txt
	$(check_cones) --layout $(eco_cones_results)/6_final.v --synth $(eco_cones_results)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --points $(ECO_POINTS) --report $(eco_reports)/cones_points.txt

# The proof must fail on a synthesized netlist in which one XOR gate of
# h2_p1[3] reads a key bit from outside the cone.
eco-cones-bad: $(eco_cones_stage)
	mkdir -p $(eco_reports)
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/cases/cones_bad/spoil.py --synth $(eco_cones_results)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --register 'h2_p1[3]' --out $(eco_reports)/cones_bad.v
	if $(check_cones) --layout $(eco_cones_results)/6_final.v --synth $(eco_reports)/cones_bad.v \
	     --liberty $(ECO_LIBERTY) --registers 'h2_p1*' --report $(eco_reports)/cones_bad.txt; then \
	  echo "cone proof passed a spoiled hash cone"; exit 1; fi
	grep -q '^DIFFERS *h2_p1\[3\] ' $(eco_reports)/cones_bad.txt
	@echo "cone proof failed on the spoiled cone, as it must"

# ------------------------------------------------------------------------------
# Small case
# ------------------------------------------------------------------------------

CONES_CASE    = $(PROJECT_ROOT)/tests/cases/cones_bad
CONES_LIBERTY = $(addprefix $(PLATFORM_LIB)/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
CONES_OUT     = $(CHECKS)/cones

cones_small = $(check_cones) --layout $(CONES_CASE)/layout.v --liberty $(CONES_LIBERTY) \
  --points $(CONES_CASE)/points.txt --registers 'key_q*' 'mask_q*'

# The copy masks key bit 3 with mask bit 2
cones_swap = mkdir -p $(CONES_OUT) && \
  sed 's/\.B(_07_), \.Y(_13_)/.B(_06_), .Y(_13_)/' $(CONES_CASE)/synth.v > $(CONES_OUT)/synth_swapped.v && \
  ! cmp -s $(CONES_CASE)/synth.v $(CONES_OUT)/synth_swapped.v

# The masked parity register must be proved as synthesized and fail with one
# key bit masked by the wrong mask bit.
eco-cones-small:
	mkdir -p $(CONES_OUT)
	$(cones_small) --synth $(CONES_CASE)/synth.v --report $(CONES_OUT)/small.txt
	$(cones_swap)
	if $(cones_small) --synth $(CONES_OUT)/synth_swapped.v --report $(CONES_OUT)/small_swapped.txt; then \
	  echo "cone proof passed the swapped mask bit"; exit 1; fi
	grep -q '^DIFFERS *parity_q ' $(CONES_OUT)/small_swapped.txt
	@echo "cone proof failed on the swapped mask bit, as it must"
