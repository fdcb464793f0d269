# ==============================================================================
# Makefile : build, checks and hand-off views of MTWARA-ACL
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build

.PHONY: all check lock-design-bench mutants early floorplan-check floorplan-check-bad clean

all: views

# Continuous integration stops at placement, so the top is built against the
# placed partition's views there, and against the routed one's otherwise.
PARTITION_VIEW_STAGE ?= $(if $(filter check check-flow early,$(MAKECMDGOALS)),place,final)

include flow/flow.mk
include tb/bench.mk
include scripts/scan.mk
include scripts/checks.mk
include eco/eco.mk
include grade/grade.mk
include flow/views.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The simulation half and the flow half share nothing, so they run side by
# side, each as a serial make of its own (the flow's stages must not run in
# parallel). Each line carries its half's name.
.PHONY: check-simulation check-flow

check:
	@( $(MAKE) -j1 check-simulation 2>&1 | sed -u 's/^/simulation | /' ) & simulation=$$!; \
	 ( $(MAKE) -j1 check-flow 2>&1 | sed -u 's/^/flow       | /' ) & flow=$$!; \
	 status=0; \
	 wait $$simulation || { status=1; echo "check: the simulation half failed"; }; \
	 wait $$flow || { status=1; echo "check: the flow half failed"; }; \
	 exit $$status

check-simulation: lock-design-bench bench-icarus bench-icarus-bad scan-shift-small eco-cones-small mutants eco-mutants \
                  grade-check

check-flow: partition-place floorplan-check floorplan-check-bad early

# Runs with --only or --early keep folders of their own, because a run
# empties its folder and the levels check reads the full runs.
lock-design-bench:
	signoff run signoff/acl_partition.toml --only lock,design,bench --out $(BUILD)/signoff/acl_partition.bench
	signoff run signoff/mtwara_acl.toml --only lock,design,bench --out $(BUILD)/signoff/mtwara_acl.bench

# The partition's mutants are drawn from its own bench. The top's draw covers
# all of its RTL, the partition's modules included, through the top's bench.
MUTANT_JOBS ?= 8

mutants:
	signoff run signoff/acl_partition.toml --only coverage,mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/acl_partition.mutants
	signoff run signoff/mtwara_acl.toml --only coverage,mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/mtwara_acl.mutants

early: partition-place top-synth
	signoff run signoff/acl_partition.toml --early $(PARTITION_PLACED_ODB) --out $(BUILD)/signoff/acl_partition.early
	signoff run signoff/mtwara_acl.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/mtwara_acl.early

floorplan-check: partition-place
	openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a placement with a turned SRAM and swapped pins.
floorplan-check-bad: partition-place
	openroad -no_splash -exit tests/cases/floorplan_bad/break.tcl
	if FLOORPLAN_ODB=$(BUILD)/flow/floorplan_bad/3_place.odb \
	   openroad -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a broken placement"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/*
