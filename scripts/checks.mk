# ==============================================================================
# checks.mk : project checks beside the sign-off command
# ==============================================================================

CHECKS     ?= $(or $(BUILD),build)/checks
CHECK_JOBS ?= 3

# Parts run in a make of their own, from the makefile that was invoked.
ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
sub_make       = $(MAKE) --no-print-directory -f $(ROOT_MAKEFILE)

.PHONY: signoff flat-timing ir-sum clock-report clock-report-level floorplan-final checks-bad

# ==============================================================================
# Sessions
# ==============================================================================

# One tool session per name in $(2), at most CHECK_JOBS at once. Each writes
# $(1)/NAME.txt ending in a PASS or FAIL line, and $(3) gets the name in
# $$session. A session that ends without that line has crashed.
define sessions
	@mkdir -p $(1)
	@rm -f $(foreach name,$(2),$(1)/$(name).txt $(1)/$(name).log)
	@printf '%s\n' $(2) | xargs -P $(CHECK_JOBS) -I{} bash -c \
	  'session={}; $(3) > $(1)/$$session.log 2>&1' || true
	@status=0; \
	for session in $(2); do \
	  if ! tail -n 1 $(1)/$$session.txt 2>/dev/null | grep -q ': PASS$$'; then \
	    status=1; \
	    tail -n 1 $(1)/$$session.txt 2>/dev/null | grep -q ': FAIL' || \
	      echo "$$session: FAIL (no verdict, see $(1)/$$session.log)" >> $(1)/$$session.txt; \
	  fi; \
	done; \
	cat $(foreach name,$(2),$(1)/$(name).txt) > $(1)/summary.txt; \
	grep -h -e '^FAIL' -e ': PASS$$' -e ': FAIL' $(1)/summary.txt; \
	exit $$status
endef

# ==============================================================================
# Flat timing
# ==============================================================================

FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF

flat-timing:
	$(call sessions,$(CHECKS)/flat_timing,$(FLAT_SESSIONS), \
	  FLAT_OUT=$(CHECKS)/flat_timing FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} \
	  sta -no_splash -exit scripts/flat_timing.tcl)

# ==============================================================================
# IR drop of both levels
# ==============================================================================

ir-sum:
	tclsh scripts/ir_sum.tcl

# ==============================================================================
# Clock arrival and slew
# ==============================================================================

CLOCK_CORNERS  = SS TT FF
CLOCK_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner)))

# The top's sessions read the partition's pin registers, so they come second.
clock-report:
	@status=0; \
	$(sub_make) clock-report-level CLOCK_REPORT_LEVEL=acl_partition || status=1; \
	$(sub_make) clock-report-level CLOCK_REPORT_LEVEL=mtwara_acl || status=1; \
	cat $(CHECKS)/clock_report/acl_partition/summary.txt $(CHECKS)/clock_report/mtwara_acl/summary.txt \
	  > $(CHECKS)/clock_report/summary.txt; \
	exit $$status

clock-report-level:
	$(call sessions,$(CHECKS)/clock_report/$(CLOCK_REPORT_LEVEL),$(CLOCK_SESSIONS), \
	  CLOCK_OUT=$(CHECKS)/clock_report/$(CLOCK_REPORT_LEVEL) CLOCK_LEVEL=$(CLOCK_REPORT_LEVEL) \
	  CLOCK_MODE=$${session%_*} CLOCK_CORNER=$${session#*_} \
	  openroad -threads 1 -no_splash -exit scripts/clock_report.tcl)

# ==============================================================================
# Floorplan targets on the routed databases
# ==============================================================================

# The top is judged on the variant that sign-off judges, because its
# rounds swap thresholds and add cells after the route.
floorplan-final:
	FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=acl_partition \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
	FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=mtwara_acl FLOORPLAN_ODB=$(TOP_SIGNOFF_RESULTS)/6_final.odb \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

# The late change's routed layouts, each level against the base's macros
FLOORPLAN_FLOW = $(or $(FLOW_BUILD),build/flow)

.PHONY: floorplan-final-eco
floorplan-final-eco:
	FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=acl_partition FLOORPLAN_REFERENCE=$(FLOORPLAN_FLOW) \
	  FLOORPLAN_ODB=$(FLOORPLAN_FLOW)/acl_partition_eco/results/asap7/acl_partition/eco/6_final.odb \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
	FLOORPLAN_STAGE=6_final FLOORPLAN_LEVELS=mtwara_acl FLOORPLAN_REFERENCE=$(FLOORPLAN_FLOW) \
	  FLOORPLAN_ODB=$(FLOORPLAN_FLOW)/mtwara_acl/results/asap7/mtwara_acl/$(TOP_CHANGE_VARIANT)/6_final.odb \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

# ==============================================================================
# Sign-off of every level
# ==============================================================================

# One part of the sign-off run: $(1) name, $(2) command. Its log goes to
# $(CHECKS)/signoff/NAME.log and its result to the table, and a failure never
# stops the parts after it.
define part
	@echo "==== $(1)"
	@if ( $(2) ) > $(CHECKS)/signoff/$(1).log 2>&1; then \
	  printf '%-24s %s\n' $(1) PASS >> $(CHECKS)/signoff/parts.txt; \
	else \
	  printf '%-24s %s\n' $(1) FAIL >> $(CHECKS)/signoff/parts.txt; \
	fi; \
	tail -n 40 $(CHECKS)/signoff/$(1).log
endef

# The sign-off command exits 0 on OPEN too, so its last line decides.
# $(1) level
define verdict
	@tail -n 3 $(CHECKS)/signoff/$(1).log
	@printf '%-24s %s\n' signoff-$(1) \
	  "$$(tail -n 1 $(CHECKS)/signoff/$(1).log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' | grep . || echo 'FAIL (no verdict)')" \
	  >> $(CHECKS)/signoff/parts.txt
endef

# Base and ECO of one level are judged side by side, each on SIGNOFF_JOBS
# cores. $(1) and $(3) configurations, $(2) and $(4) their further arguments
SIGNOFF_JOBS ?= 7

define verdict_pair
	@echo "==== $(1) and $(3)"
	@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) > $(CHECKS)/signoff/$(1).log 2>&1 & first=$$!; \
	 signoff run signoff/$(3).toml -j $(SIGNOFF_JOBS) $(4) > $(CHECKS)/signoff/$(3).log 2>&1 & second=$$!; \
	 wait $$first || true; \
	 wait $$second || true
	$(call verdict,$(1))
	$(call verdict,$(3))
endef

# The base, which has no open item, is judged with the release bars. The
# late change keeps the listed one, so it is judged without them (a
# release run fails on any open item). On a new layout its runs renew
# runs/signoff.csv with ECO_SIGNOFF_ARGS=--record.
BASE_SIGNOFF_ARGS ?= --release
ECO_SIGNOFF_ARGS  ?=

# The base is judged on the top's last repair round, the late change on the
# changed partition and the top timed again on it. A top comes after the
# partitions, whose reports its levels check reads. The project's checks run
# on both; the changed design's read its sign-off folders through a root of
# links, under the level names that the scripts expect.
ECO_CHECKS       = $(CHECKS)/late_change
ECO_SIGNOFF_ROOT = $(ECO_CHECKS)/signoff_root
ECO_SCAN_REPORT  = $(or $(FLOW_BUILD),build/flow)/acl_partition_eco/reports/asap7/acl_partition/eco/scan_chains.txt

# The top's rounds and the late change on the partition share only the
# routed partition, so once it is built they run side by side, each as a
# serial make on cores of its own. The change's make only reads the
# partition (eco_base_stage is emptied), so that the two never check one
# stamp at once. Every line of that step carries its branch's name.
TOP_CORES    ?= 11
CHANGE_CORES ?= 4

.PHONY: signoff-flow

signoff-flow:
	$(sub_make) -j1 partition-final NUM_CORES=$(TOP_CORES)
	@( $(sub_make) -j1 top-clock NUM_CORES=$(TOP_CORES) 2>&1 | sed -u 's/^/top    | /' ) & top=$$!; \
	 ( $(sub_make) -j1 eco-partition-views eco_base_stage= NUM_CORES=$(CHANGE_CORES) 2>&1 \
	   | sed -u 's/^/change | /' ) & change=$$!; \
	 status=0; \
	 wait $$top || { status=1; echo "signoff-flow: the top's rounds failed"; }; \
	 wait $$change || { status=1; echo "signoff-flow: the late change failed"; }; \
	 exit $$status
	$(sub_make) -j1 top-late-change NUM_CORES=$(TOP_CORES)

signoff: signoff-flow
	@mkdir -p $(CHECKS)/signoff
	@rm -f $(CHECKS)/signoff/parts.txt
	$(call verdict_pair,acl_partition,$(BASE_SIGNOFF_ARGS),acl_partition_eco,$(ECO_SIGNOFF_ARGS))
	$(call verdict_pair,mtwara_acl,-D variant=$(TOP_SIGNOFF_VARIANT) $(BASE_SIGNOFF_ARGS),mtwara_acl_eco,$(ECO_SIGNOFF_ARGS))
	$(call part,scan-shift,$(sub_make) scan-shift)
	$(call part,bench-icarus,$(sub_make) bench-icarus)
	$(call part,floorplan-final,$(sub_make) floorplan-final)
	$(call part,flat-timing,$(sub_make) flat-timing)
	$(call part,ir-sum,$(sub_make) ir-sum)
	$(call part,clock-report,$(sub_make) clock-report)
	@mkdir -p $(ECO_SIGNOFF_ROOT)
	@ln -sfn $(abspath build/signoff/acl_partition_eco) $(ECO_SIGNOFF_ROOT)/acl_partition
	@ln -sfn $(abspath build/signoff/mtwara_acl_eco) $(ECO_SIGNOFF_ROOT)/mtwara_acl
	$(call part,scan-shift-eco,$(sub_make) scan-shift SCAN_DIR=$(ECO_CHECKS)/scan \
	  SCAN_PARTITION_NETLIST=$(ECO_SIGNOFF_ROOT)/acl_partition/layout/final.v \
	  SCAN_TOP_NETLIST=$(ECO_SIGNOFF_ROOT)/mtwara_acl/layout/final.v \
	  SCAN_PARTITION_REPORT=$(ECO_SCAN_REPORT))
	$(call part,bench-icarus-eco,$(sub_make) eco-bench-icarus)
	$(call part,floorplan-final-eco,$(sub_make) floorplan-final-eco)
	$(call part,eco-cones,$(sub_make) eco-cones)
	$(call part,flat-timing-eco,$(sub_make) flat-timing CHECKS=$(ECO_CHECKS) SIGNOFF_ROOT=$(ECO_SIGNOFF_ROOT))
	$(call part,ir-sum-eco,$(sub_make) ir-sum SIGNOFF_ROOT=$(ECO_SIGNOFF_ROOT) IR_OUT=$(ECO_CHECKS)/ir_sum)
	$(call part,clock-report-eco,$(sub_make) clock-report CHECKS=$(ECO_CHECKS) SIGNOFF_ROOT=$(ECO_SIGNOFF_ROOT))
	$(call part,views-check,$(sub_make) views-check)
	@echo "==== sign-off parts"
	@cat $(CHECKS)/signoff/parts.txt
	@! grep -v ' PASS$$' $(CHECKS)/signoff/parts.txt > /dev/null

# ==============================================================================
# Each check on its bad input
# ==============================================================================

# $(1) case, $(2) command that must fail, $(3) text its output must hold
define bad_case
	@echo "==== $(1)"
	@mkdir -p $(CHECKS)/bad
	@if ( $(2) ) > $(CHECKS)/bad/$(1).log 2>&1; then \
	  printf '%-24s %s\n' $(1) "FAIL (the check passed a bad input)" >> $(CHECKS)/bad/cases.txt; \
	elif grep -q -e '$(strip $(3))' $(CHECKS)/bad/$(1).log; then \
	  printf '%-24s %s\n' $(1) "PASS (failed as it must: $(strip $(3)))" >> $(CHECKS)/bad/cases.txt; \
	else \
	  printf '%-24s %s\n' $(1) "FAIL (failed for another reason, see $(CHECKS)/bad/$(1).log)" >> $(CHECKS)/bad/cases.txt; \
	fi
endef

checks-bad: partition-place
	@mkdir -p $(CHECKS)/bad
	@rm -f $(CHECKS)/bad/cases.txt
	$(call bad_case,floorplan_slvt_bad, \
	  openroad -threads 1 -no_splash -exit tests/cases/floorplan_slvt_bad/break.tcl && \
	  FLOORPLAN_ODB=build/checks/bad/floorplan_slvt/3_place.odb \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl, \
	  FAIL.*slvt_share)
	$(call bad_case,ir_sum_bad, \
	  IR_PARTITION_REPORT=tests/cases/ir_sum_bad/acl_partition.json \
	  IR_TOP_REPORT=tests/cases/ir_sum_bad/mtwara_acl.json \
	  IR_OUT=$(CHECKS)/bad/ir_sum tclsh scripts/ir_sum.tcl, \
	  VDD: 3.19% over 3.0%)
	$(call bad_case,flat_timing_bad, \
	  tclsh tests/cases/flat_timing_bad/break.tcl && \
	  FLAT_PARTITION=build/checks/bad/flat_timing/acl_partition FLAT_OUT=$(CHECKS)/bad/flat_timing \
	  FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl, \
	  drivers lack parasitics)
	$(call bad_case,flat_reference_bad, \
	  tclsh tests/cases/flat_reference_bad/break.tcl && \
	  FLAT_SDC=build/checks/bad/flat_reference/mtwara_acl.func.sdc FLAT_OUT=$(CHECKS)/bad/flat_reference \
	  FLAT_MODE=func FLAT_CORNER=FF sta -no_splash -exit scripts/flat_timing.tcl, \
	  port delays of clk have 0 reference pins)
	$(call bad_case,clock_report_bad, \
	  CLOCK_SDC=tests/cases/clock_report_bad/acl_partition.func.sdc CLOCK_OUT=$(CHECKS)/bad/clock_report \
	  CLOCK_LEVEL=acl_partition CLOCK_MODE=func CLOCK_CORNER=SS \
	  openroad -threads 1 -no_splash -exit scripts/clock_report.tcl, \
	  clock-tree pins over)
	$(call bad_case,views_bad, \
	  tclsh tests/cases/views_bad/break.tcl && \
	  VIEWS_BASE=build/views/base/acl_partition VIEWS_ECO=build/checks/bad/views/acl_partition \
	  VIEWS_OUT=$(CHECKS)/bad/views tclsh scripts/check_views.tcl, \
	  pin order differs)
	$(call bad_case,eco_mutants_bad, \
	  $(sub_make) eco-mutants ECO_MUTANTS=tests/cases/eco_mutants_bad.ini \
	    ECO_MUTANT_OUT=$(CHECKS)/bad/eco_mutants ECO_MUTANT_JOBS=1, \
	  mutants caught. 1 survived)
	$(call bad_case,cones_bad, \
	  $(cones_swap) && $(cones_small) --synth $(CONES_OUT)/synth_swapped.v --report $(CHECKS)/bad/cones.txt, \
	  DIFFERS *parity_q)
	@cat $(CHECKS)/bad/cases.txt
	@! grep -v ' PASS (' $(CHECKS)/bad/cases.txt > /dev/null
