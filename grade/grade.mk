# ==============================================================================
# grade.mk : sources, benches and flow of the 1.2 GHz grade
# ==============================================================================

GRADE_DIR       = $(BUILD)/grade
GRADE_SRC       = $(GRADE_DIR)/src
GRADE_STAMP     = $(GRADE_DIR)/src.stamp
GRADE_PATCHES   = $(sort $(wildcard grade/*.patch))
GRADE_INPUTS    = $(ECO_INPUTS) $(GRADE_PATCHES) grade/grade.mk
GRADE_PERIOD_NS = 0.8333
GRADE_FLOW_BUILD = $(PROJECT_ROOT)/build/flow1200

.PHONY: grade-sources grade-designs grade-designs-check grade-lint grade-bench grade-bench-partition \
        grade-bench-icarus grade-partition grade-top grade-flow

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The late change's patches go first, then the grade's own, each in name
# order with no fuzz. Release 1.0 and its late change never see a grade
# patch.
$(GRADE_STAMP): $(GRADE_INPUTS)
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(GRADE_SRC) $(GRADE_STAMP)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_TREES) $(GRADE_SRC)/
	@for file in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(GRADE_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
	    || { echo "$$file does not apply"; exit 1; }; \
	done
	touch $@

grade-sources: $(GRADE_STAMP)

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------

# The grade's design files are the base ones with every source path moved
# into the grade's copy, the grade's period and constraints, and the bench
# runs at the grade's period.
GRADE_DESIGNS     = acl_partition mtwara_acl
GRADE_DESIGN_DIR ?= designs
GRADE_RULE = walk(if type == "string" and test("^(rtl|sim|model|tb)/") then "build/grade/src/" + . else . end) \
  | .clocks |= map(.period_ns = $(GRADE_PERIOD_NS) | .target_ns = $(GRADE_PERIOD_NS)) \
  | .bench.plusargs |= map(. + " +period_ns=$(GRADE_PERIOD_NS)") \
  | .flow.config |= sub("/config.mk$$"; "_1200/config.mk") \
  | .flow.sdc |= map(sub(".func.sdc$$"; "_1200.func.sdc"))

grade-designs:
	@for design in $(GRADE_DESIGNS); do \
	  jq '$(GRADE_RULE)' designs/$$design.json > $(GRADE_DESIGN_DIR)/$${design}_1200.json || exit 1; \
	done

grade-designs-check:
	$(call designs_check,$(GRADE_DIR)/designs,$(GRADE_DESIGNS),$(GRADE_RULE),$(GRADE_DESIGN_DIR),1200)
	@echo "grade design files follow the base ones"

# The check must fail when the partition's grade design file keeps the
# period of release 1.0.
.PHONY: grade-designs-check-bad
grade-designs-check-bad:
	$(call designs_check_bad,$(GRADE_DIR)/designs_bad,1200,s|"period_ns": $(GRADE_PERIOD_NS)|"period_ns": 0.8888|, \
	  grade-designs-check,GRADE_DESIGN_DIR,release 1.0's period)

# ------------------------------------------------------------------------------
# Floorplan against release 1.0
# ------------------------------------------------------------------------------

# The grade's placed partition is held to the floorplan rules and to the
# SRAM origins and orientations of release 1.0's, and the check must fail on
# a copy with a turned SRAM and swapped pins.
GRADE_REFERENCE_BUILD ?= $(abspath build/flow)
GRADE_FLOORPLAN = FLOW_BUILD=$(GRADE_FLOW_BUILD) FLOORPLAN_SUFFIX=_1200 FLOORPLAN_REFERENCE=$(GRADE_REFERENCE_BUILD)

.PHONY: grade-floorplan-check grade-floorplan-check-bad
grade-floorplan-check:
	$(GRADE_FLOORPLAN) openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

grade-floorplan-check-bad:
	FLOORPLAN_BAD_BUILD=$(GRADE_FLOW_BUILD) openroad -no_splash -threads 1 -exit tests/cases/floorplan_bad/break.tcl
	$(GRADE_FLOORPLAN) FLOORPLAN_ODB=$(GRADE_FLOW_BUILD)/floorplan_bad/3_place.odb \
	  openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(GRADE_DIR)/floorplan_bad.log 2>&1 \
	  && { echo "floorplan check passed a broken grade placement"; exit 1; } || true
	@grep -q "^FAIL  acl_partition  macro_reference .*u_way0.u_value_ram.u_macro at .* reference " $(GRADE_DIR)/floorplan_bad.log \
	  || { echo "the broken placement did not fail on the turned SRAM against the reference"; exit 1; }
	@grep "^FAIL" $(GRADE_DIR)/floorplan_bad.log
	@echo "floorplan check failed on the broken grade placement, as it must"

# ------------------------------------------------------------------------------
# Lint and benches
# ------------------------------------------------------------------------------

GRADE_BENCH_DIR        = $(GRADE_DIR)/bench
GRADE_BENCH_BINARY     = $(GRADE_BENCH_DIR)/obj/Vmtwara_acl_tb
GRADE_PARTITION_DIR    = $(GRADE_BENCH_DIR)/partition
GRADE_PARTITION_BINARY = $(GRADE_PARTITION_DIR)/obj/Vacl_partition_tb

grade-lint: $(GRADE_STAMP)
	cd $(GRADE_SRC) && verilator --lint-only -Wall --top-module acl_partition $(PARTITION_RTL)
	cd $(GRADE_SRC) && verilator --lint-only -Wall --top-module mtwara_acl $(BENCH_RTL)

$(GRADE_BENCH_BINARY): $(GRADE_STAMP)
	$(call build_bench,mtwara_acl_tb,$(GRADE_BENCH_DIR),$(addprefix $(GRADE_SRC)/,$(BENCH_RTL) $(BENCH_SOURCES)))

$(GRADE_PARTITION_BINARY): $(GRADE_STAMP)
	$(call build_bench,acl_partition_tb,$(GRADE_PARTITION_DIR),$(addprefix $(GRADE_SRC)/,$(PARTITION_RTL) $(PARTITION_SOURCES)))

grade-bench grade-bench-partition: private .SHELLFLAGS := -o pipefail -c
grade-bench grade-bench-partition grade-bench-icarus: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)

grade-bench: $(GRADE_BENCH_BINARY)
	$(call run_bench,$(GRADE_BENCH_BINARY),$(GRADE_BENCH_DIR),$(BENCH_RUNS),120,^FIGURE\|BENCH FAIL)

grade-bench-partition: $(GRADE_PARTITION_BINARY)
	$(call run_bench,$(GRADE_PARTITION_BINARY),$(GRADE_PARTITION_DIR),$(PARTITION_RUNS),60,^test \|BENCH FAIL)

grade-bench-icarus: $(GRADE_STAMP)
	mkdir -p $(GRADE_BENCH_DIR)
	iverilog -g2012 -gno-assertions -o $(GRADE_BENCH_DIR)/xcheck.vvp -s mtwara_acl_xcheck_tb \
	  $(addprefix $(GRADE_SRC)/,$(BENCH_RTL) tb/mtwara_acl_xcheck_tb.sv)
	vvp -n $(GRADE_BENCH_DIR)/xcheck.vvp +period_ns=$(BENCH_PERIOD_NS) > $(GRADE_BENCH_DIR)/xcheck.log 2>&1; \
	  grep -v '$$finish called' $(GRADE_BENCH_DIR)/xcheck.log | tail -n 4
	@if grep -q "^ERROR\|BENCH FAIL" $(GRADE_BENCH_DIR)/xcheck.log; then \
	  grep -m 6 -A 1 "^ERROR\|BENCH FAIL" $(GRADE_BENCH_DIR)/xcheck.log; echo "four-state run failed"; exit 1; fi
	@test "$$(grep -v '$$finish called' $(GRADE_BENCH_DIR)/xcheck.log | tail -n 1)" = "BENCH PASS"

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Both levels run release 1.0's stages in a build folder of their own, on
# the grade's design files, settings and constraints.
grade_flow = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW_BUILD) \
  PARTITION_JSON=$(PROJECT_ROOT)/designs/acl_partition_1200.json \
  TOP_JSON=$(PROJECT_ROOT)/designs/mtwara_acl_1200.json \
  PARTITION_FLOW=acl_partition_1200 TOP_FLOW=mtwara_acl_1200 ECO_REROUTE_NETS= \
  PARTITION_SDC="$(PROJECT_ROOT)/constraints/acl_partition_1200.func.sdc $(PROJECT_ROOT)/constraints/acl_partition.func.sdc" \
  TOP_SDC="$(PROJECT_ROOT)/constraints/mtwara_acl_1200.func.sdc $(PROJECT_ROOT)/constraints/mtwara_acl.func.sdc"

GRADE_PARTITION_STAGE ?= partition-final
GRADE_TOP_STAGE       ?= top-final

grade-partition: $(GRADE_STAMP)
	$(grade_flow) $(GRADE_PARTITION_STAGE)

grade-top: $(GRADE_STAMP)
	$(grade_flow) $(GRADE_TOP_STAGE)

# ==============================================================================
# Hand-off views
# ==============================================================================

# The grade's views sit beside release 1.0's, and its timing constraints
# travel with the 1.0 files that they source.
GRADE_TOP_VARIANT ?= slew
GRADE_TOP_TARGET   = $(if $(filter base,$(GRADE_TOP_VARIANT)),top-final,top-$(GRADE_TOP_VARIANT))
GRADE_VIEWS        = $(VIEWS)/grade

.PHONY: views-1200 views-1200-partition views-grade-partition views-grade-top views-check-1200

views-1200: $(GRADE_STAMP)
	$(grade_flow) -j1 views-grade-partition views-grade-top

views-1200-partition: $(GRADE_STAMP)
	$(grade_flow) -j1 views-grade-partition

views-grade-partition: partition-insertion partition-abstract partition-final
	$(call level_views,$(GRADE_VIEWS)/acl_partition,acl_partition,$(call results,acl_partition))
	cp $(PROJECT_ROOT)/constraints/acl_partition_1200.func.sdc $(GRADE_VIEWS)/acl_partition/
	$(call partition_model,$(GRADE_VIEWS)/acl_partition,$(PARTITION_ABSTRACT))

views-grade-top: $(GRADE_TOP_TARGET)
	$(call level_views,$(GRADE_VIEWS)/mtwara_acl,mtwara_acl,$(call top_variant_results,$(GRADE_TOP_VARIANT)))
	cp $(PROJECT_ROOT)/constraints/mtwara_acl_1200.func.sdc $(GRADE_VIEWS)/mtwara_acl/

# The grade's partition must keep release 1.0's pins, pin order and outline.
GRADE_REFERENCE_VIEWS ?= $(VIEWS)/base/acl_partition

views-check-1200:
	VIEWS_BASE=$(GRADE_REFERENCE_VIEWS) VIEWS_ECO=$(GRADE_VIEWS)/acl_partition \
	  VIEWS_OUT=$(GRADE_CHECKS)/views tclsh $(VIEW_SCRIPTS)/check_views.tcl

# ==============================================================================
# Sign-off of the grade
# ==============================================================================

# Each stage of the grade is built on the thread count of the run whose
# layout it repeats, since the flow repeats a layout exactly only at a fixed
# thread count: the partition as run 48 (6), the top's route as run 51 (10),
# its footprint round as run 51's (12) and its slew round as run 53's (8).
# Release 1.0's partition and top are built beside them on TOP_CORES, as
# make signoff builds them (run 39), because the grade's footprint is judged
# against 1.0's routed layouts and views. The two branches hold up to 21
# threads on 15 cores while both route; that costs time, not results.
# On a new layout the runs as built renew runs/signoff.csv with
# SIGNOFF_RECORD=--record, and the release runs are then held to it.
SIGNOFF_RECORD    ?=
GRADE_CHECKS      := $(CHECKS)/grade
GRADE_BASE_ARGS    = -D base=$(GRADE_REFERENCE_BUILD)
GRADE_SIGNOFF_ROOT = $(GRADE_CHECKS)/signoff_root
GRADE_SCAN_REPORT  = $(GRADE_FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.txt
GRADE_TOP_RESULTS  = $(GRADE_FLOW_BUILD)/mtwara_acl/results/asap7/mtwara_acl/$(GRADE_TOP_VARIANT)/$(1)

GRADE_PARTITION_CORES ?= 6
GRADE_TOP_CORES       ?= 10
GRADE_FOOTPRINT_CORES ?= 12
GRADE_SLEW_CORES      ?= 8

.PHONY: signoff-1200-flow signoff-1200

signoff-1200-flow: $(GRADE_STAMP)
	@( { $(grade_flow) -j1 partition-insertion views-grade-partition NUM_CORES=$(GRADE_PARTITION_CORES) && \
	     $(grade_flow) -j1 top-final NUM_CORES=$(GRADE_TOP_CORES) && \
	     $(grade_flow) -j1 $(if $(filter base,$(GRADE_TOP_VARIANT)),top-final,top-eco) NUM_CORES=$(GRADE_FOOTPRINT_CORES) && \
	     $(grade_flow) -j1 $(GRADE_TOP_TARGET) views-grade-top NUM_CORES=$(GRADE_SLEW_CORES); } \
	   2>&1 | sed -u 's/^/grade | /' ) & grade=$$!; \
	 ( $(sub_make) -j1 views-base-partition top-slew NUM_CORES=$(TOP_CORES) 2>&1 \
	   | sed -u 's/^/1.0   | /' ) & base=$$!; \
	 status=0; \
	 wait $$grade || { status=1; echo "signoff-1200-flow: the grade failed"; }; \
	 wait $$base || { status=1; echo "signoff-1200-flow: release 1.0's layouts failed"; }; \
	 exit $$status

# Each level is judged once as built and once with the release bars. The
# top's levels check reads the partition's first run. The project's checks
# read only the first runs, so they run beside the top's release run. The
# floorplan rules must also fail on a broken copy of the grade's placement.
signoff-1200: CHECKS := $(GRADE_CHECKS)
signoff-1200: signoff-1200-flow
	@mkdir -p $(CHECKS)/signoff
	@rm -f $(CHECKS)/signoff/parts.txt
	@echo "==== acl_partition_1200"
	@signoff run signoff/acl_partition_1200.toml $(GRADE_BASE_ARGS) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) > $(CHECKS)/signoff/acl_partition_1200.log 2>&1 || true
	$(call verdict,acl_partition_1200)
	@echo "==== mtwara_acl_1200, and acl_partition_1200 with the release bars"
	@signoff run signoff/mtwara_acl_1200.toml -D variant=$(GRADE_TOP_VARIANT) $(GRADE_BASE_ARGS) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) \
	   > $(CHECKS)/signoff/mtwara_acl_1200.log 2>&1 & top=$$!; \
	 signoff run signoff/acl_partition_1200.toml --release $(GRADE_BASE_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/acl_partition_1200.release \
	   > $(CHECKS)/signoff/acl_partition_1200.release.log 2>&1 & partition=$$!; \
	 wait $$top || true; \
	 wait $$partition || true
	$(call verdict,mtwara_acl_1200)
	$(call verdict,acl_partition_1200.release)
	@echo "==== mtwara_acl_1200 release, beside the project's checks"
	@mkdir -p $(GRADE_SIGNOFF_ROOT)
	@ln -sfn $(abspath build/signoff/acl_partition_1200) $(GRADE_SIGNOFF_ROOT)/acl_partition
	@ln -sfn $(abspath build/signoff/mtwara_acl_1200) $(GRADE_SIGNOFF_ROOT)/mtwara_acl
	@signoff run signoff/mtwara_acl_1200.toml -D variant=$(GRADE_TOP_VARIANT) $(GRADE_BASE_ARGS) --release -j $(SIGNOFF_JOBS) \
	  --out build/signoff/mtwara_acl_1200.release > $(CHECKS)/signoff/mtwara_acl_1200.release.log 2>&1 & \
	 echo $$! > $(CHECKS)/signoff/mtwara_acl_1200.release.pid
	$(call part,scan-shift,$(sub_make) scan-shift SCAN_DIR=$(CHECKS)/scan \
	  SCAN_PARTITION_NETLIST=$(GRADE_SIGNOFF_ROOT)/acl_partition/layout/final.v \
	  SCAN_TOP_NETLIST=$(GRADE_SIGNOFF_ROOT)/mtwara_acl/layout/final.v \
	  SCAN_PARTITION_REPORT=$(call GRADE_SCAN_REPORT,acl_partition) \
	  SCAN_TOP_REPORT=$(call GRADE_SCAN_REPORT,mtwara_acl))
	$(call part,bench-icarus,$(sub_make) grade-bench-icarus)
	$(call part,floorplan-final,$(GRADE_FLOORPLAN) FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=acl_partition \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl && \
	  $(GRADE_FLOORPLAN) FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=mtwara_acl \
	  FLOORPLAN_ODB=$(call GRADE_TOP_RESULTS,6_final.odb) \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl)
	$(call part,floorplan-bad,$(sub_make) grade-floorplan-check-bad)
	$(call part,flat-timing,$(sub_make) flat-timing CHECKS=$(CHECKS) SIGNOFF_ROOT=$(GRADE_SIGNOFF_ROOT) FLAT_SUFFIX=_1200)
	$(call part,ir-sum,$(sub_make) ir-sum SIGNOFF_ROOT=$(GRADE_SIGNOFF_ROOT) IR_OUT=$(CHECKS)/ir_sum)
	$(call part,clock-report,$(sub_make) clock-report CHECKS=$(CHECKS) SIGNOFF_ROOT=$(GRADE_SIGNOFF_ROOT) \
	  CLOCK_PERIOD=833.3 CLOCK_SUFFIX=_1200 CLOCK_VIEWS=$(GRADE_FLOW_BUILD)/acl_partition/abstract)
	$(call part,views-check,$(sub_make) views-check-1200)
	@pid=$$(cat $(CHECKS)/signoff/mtwara_acl_1200.release.pid); \
	 while kill -0 $$pid 2> /dev/null; do sleep 20; done
	$(call verdict,mtwara_acl_1200.release)
	@echo "==== sign-off parts of the grade"
	@cat $(CHECKS)/signoff/parts.txt
	@! grep -v ' PASS$$' $(CHECKS)/signoff/parts.txt > /dev/null

# ==============================================================================
# Timing classes
# ==============================================================================

# Endpoints under +30 ps at SS by path class, on the sign-off layouts under
# GRADE_CLASS_ROOT (release 1.0's by default), timed at the grade's period:
# the partition alone, the top alone on the partition's view, and flat.
GRADE_CLASS_ROOT ?= build/signoff
GRADE_CLASS_VIEW ?= build/flow/acl_partition/abstract/acl_partition_slow.lib
GRADE_CLASS_OUT  ?= $(GRADE_DIR)/classes

.PHONY: grade-classes

grade-classes:
	@mkdir -p $(GRADE_CLASS_OUT)
	@for level in acl_partition mtwara_acl flat; do \
	  SIGNOFF_ROOT=$(GRADE_CLASS_ROOT) GRADE_VIEW=$(GRADE_CLASS_VIEW) GRADE_OUT=$(GRADE_CLASS_OUT) \
	    GRADE_LEVEL=$$level GRADE_NAME=$$level sta -no_splash -exit scripts/grade_classes.tcl \
	    > $(GRADE_CLASS_OUT)/$$level.log 2>&1 || exit 1; \
	  head -n 5 $(GRADE_CLASS_OUT)/$$level.txt; \
	done

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: grade-check

grade-check: $(GRADE_STAMP) grade-designs-check grade-designs-check-bad grade-lint
	signoff run signoff/acl_partition_1200.toml --only lock,design,bench --out $(BUILD)/signoff/acl_partition_1200.bench
	signoff run signoff/mtwara_acl_1200.toml --only lock,design,bench --out $(BUILD)/signoff/mtwara_acl_1200.bench
