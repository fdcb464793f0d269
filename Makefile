# ==============================================================================
# Makefile : build, checks and hand-off views of MTWARA-ACL
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build

.PHONY: all check lock-design-bench mutants early floorplan-check floorplan-check-bad clean

all: views

include flow/flow.mk
include tb/bench.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

check: lock-design-bench bench-icarus mutants partition-place floorplan-check floorplan-check-bad early

lock-design-bench:
	signoff run signoff/acl_partition.toml --only lock,design,bench
	signoff run signoff/mtwara_acl.toml --only lock,design,bench

# The partition is tested where it stands, so its mutants are drawn at the top.
mutants:
	signoff run signoff/mtwara_acl.toml --only coverage,mutants -j 8 --out $(BUILD)/signoff/mtwara_acl.mutants

early: partition-place top-synth
	signoff run signoff/acl_partition.toml --early $(PARTITION_PLACED_ODB)
	signoff run signoff/mtwara_acl.toml --early $(TOP_SYNTH_NETLIST)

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
