# ==============================================================================
# scan.mk : scan shift simulation through every chain
# ==============================================================================

SCAN_DIR     ?= build/scan
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 60m
SCAN_JOBS    ?= 3
SCAN_FROM    ?= signoff

SCAN_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)

scan_report = $(SCAN_FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.txt
scan_odb    = $(SCAN_FLOW_BUILD)/$(1)/results/asap7/$(1)/base/$(2)

SCAN_PARTITION_REPORT ?= $(call scan_report,acl_partition)
SCAN_TOP_REPORT       ?= $(call scan_report,mtwara_acl)

# SCAN_FROM picks the netlists: signoff (the sign-off run's final netlists),
# route (the flow's 6_final.v) or place (written from 3_place.odb).
ifeq ($(SCAN_FROM),signoff)
SCAN_PARTITION_NETLIST ?= build/signoff/acl_partition/layout/final.v
SCAN_TOP_NETLIST       ?= build/signoff/mtwara_acl/layout/final.v
else ifeq ($(SCAN_FROM),route)
SCAN_PARTITION_NETLIST ?= $(call scan_odb,acl_partition,6_final.v)
SCAN_TOP_NETLIST       ?= $(call scan_odb,mtwara_acl,6_final.v)
else ifeq ($(SCAN_FROM),place)
SCAN_PARTITION_NETLIST ?= $(SCAN_DIR)/netlists/acl_partition.place.v
SCAN_TOP_NETLIST       ?= $(SCAN_DIR)/netlists/mtwara_acl.place.v
else
$(error SCAN_FROM must be signoff, route or place)
endif

scan_shift = SCAN_SEED=$(SCAN_SEED) SCAN_TIMEOUT=$(SCAN_TIMEOUT) SCAN_JOBS=$(SCAN_JOBS) \
  SCAN_MODELS=$(SCAN_DIR)/models scripts/scan_shift.sh

# A broken netlist must fail on the chains, not on a missing input.
# $(1) run folder, $(2) arguments after it
define scan_must_fail
	@if $(scan_shift) $(1) $(2); then \
	  echo "scan shift passed a broken netlist ($(1))"; exit 1; fi
	@grep -q "^SCAN FAIL" $(1)/shift.log || { echo "scan shift did not reach its check ($(1))"; exit 1; }
	@echo "scan shift failed on the broken netlist, as it must ($(1))"
endef

.PHONY: scan-shift scan-shift-partition scan-shift-top scan-shift-bad scan-shift-small \
        $(addprefix scan-shift-bad-,$(SCAN_BREAKS))

# ------------------------------------------------------------------------------
# Real netlists
# ------------------------------------------------------------------------------

scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(filter $(SCAN_DIR)/%,$(SCAN_PARTITION_NETLIST))
	$(scan_shift) $(SCAN_DIR)/acl_partition acl_partition \
	  $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT)

scan-shift-top: $(filter $(SCAN_DIR)/%,$(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST))
	$(scan_shift) $(SCAN_DIR)/mtwara_acl mtwara_acl \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) \
	  $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT)

$(SCAN_DIR)/netlists/%.place.v: FORCE
	mkdir -p $(SCAN_DIR)/netlists
	SCAN_ODB=$(call scan_odb,$*,3_place.odb) SCAN_NETLIST=$@ \
	  openroad -no_splash -threads 1 -exit scripts/scan_shift_netlist.tcl > $(SCAN_DIR)/netlists/$*.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlists/$*.log; exit 1; }

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Broken netlists
# ------------------------------------------------------------------------------

SCAN_CASES = tests/cases/scan_shift_bad

# The partition netlist with chain 1 fed from scan_in[0] (cross), with one
# flop of chain 0 bypassed (skip) and with one scan input of chain 0 left
# undriven (open). Each must fail.
SCAN_BREAKS = cross skip open

scan-shift-bad: $(addprefix scan-shift-bad-,$(SCAN_BREAKS))

scan-shift-bad-%: $(filter $(SCAN_DIR)/%,$(SCAN_PARTITION_NETLIST))
	mkdir -p $(SCAN_DIR)/bad
	tclsh $(SCAN_CASES)/break.tcl $* $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT) $(SCAN_DIR)/bad/$*.v
	$(call scan_must_fail,$(SCAN_DIR)/bad/$*,acl_partition $(SCAN_DIR)/bad/$*.v $(SCAN_PARTITION_REPORT))

# The small netlists of the test case must pass as they are and fail broken.
scan-shift-small:
	$(scan_shift) $(SCAN_DIR)/small/acl_partition acl_partition \
	  $(SCAN_CASES)/acl_partition.v $(SCAN_CASES)/acl_partition.chains.txt
	$(scan_shift) $(SCAN_DIR)/small/mtwara_acl mtwara_acl \
	  $(SCAN_CASES)/mtwara_acl.v $(SCAN_CASES)/mtwara_acl.chains.txt \
	  $(SCAN_CASES)/acl_partition.v $(SCAN_CASES)/acl_partition.chains.txt
	for mode in $(SCAN_BREAKS); do \
	  tclsh $(SCAN_CASES)/break.tcl $$mode $(SCAN_CASES)/acl_partition.v \
	    $(SCAN_CASES)/acl_partition.chains.txt $(SCAN_DIR)/small/$$mode.v || exit 1; \
	done
	$(call scan_must_fail,$(SCAN_DIR)/small/cross,acl_partition $(SCAN_DIR)/small/cross.v $(SCAN_CASES)/acl_partition.chains.txt)
	$(call scan_must_fail,$(SCAN_DIR)/small/skip,acl_partition $(SCAN_DIR)/small/skip.v $(SCAN_CASES)/acl_partition.chains.txt)
	$(call scan_must_fail,$(SCAN_DIR)/small/open,acl_partition $(SCAN_DIR)/small/open.v $(SCAN_CASES)/acl_partition.chains.txt)
