# ==============================================================================
# eco.mk : patched source copy and benches of the late change
# ==============================================================================

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMP   = $(ECO_DIR)/src.stamp
ECO_TREES   = rtl sim model tb
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_INPUTS  = $(foreach tree,$(ECO_TREES),$(wildcard $(tree)/*)) $(ECO_PATCHES) eco/eco.mk

.PHONY: eco-sources eco-designs eco-designs-check eco-designs-check-bad eco-lint eco-bench eco-bench-partition \
        eco-bench-icarus

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is made afresh on every change, so each patch meets the base files
# it was written against. Patches apply in name order with no fuzz, and a
# hunk that does not apply stops the build.
$(ECO_STAMP): $(ECO_INPUTS)
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_STAMP)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
	    || { echo "$$file does not apply to the base sources"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_STAMP)

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------

# The ECO's design files must equal the base ones with every source path
# moved into the patched copy. Their paths name build/eco/src, so the copy
# must be made with the default BUILD.
ECO_DESIGNS     = acl_partition mtwara_acl
ECO_DESIGN_DIR ?= designs
ECO_PATH_RULE   = walk(if type == "string" and test("^(rtl|sim|model|tb)/") then "build/eco/src/" + . else . end)

# The ECO design files are written from the base ones by this rule.
eco-designs:
	@for design in $(ECO_DESIGNS); do \
	  jq '$(ECO_PATH_RULE)' designs/$$design.json > $(ECO_DESIGN_DIR)/$${design}_eco.json || exit 1; \
	done

# Both the late change's and the grade's design files are checked against
# their rule, and each check must fail on one bad copy.
define designs_check
	@mkdir -p $(1)
	@for design in $(2); do \
	  jq -S '$(3)' designs/$$design.json > $(1)/$$design.expected.json || exit 1; \
	  jq -S . $(4)/$${design}_$(5).json > $(1)/$$design.found.json || exit 1; \
	  if ! diff $(1)/$$design.expected.json $(1)/$$design.found.json; then \
	    echo "$(4)/$${design}_$(5).json differs from its rule on designs/$$design.json"; exit 1; \
	  fi; \
	done
endef

define designs_check_bad
	rm -rf $(1)
	mkdir -p $(1)
	cp designs/*_$(2).json $(1)/
	sed -i '$(3)' $(1)/acl_partition_$(2).json
	@if cmp -s designs/acl_partition_$(2).json $(1)/acl_partition_$(2).json; then \
	  echo "the bad case no longer changes the design file"; exit 1; fi
	@if $(MAKE) --no-print-directory $(4) $(5)=$(1); then \
	  echo "design file check passed $(6)"; exit 1; fi
	@echo "design file check failed on $(6), as it must"
endef

eco-designs-check:
	$(call designs_check,$(ECO_DIR)/designs,$(ECO_DESIGNS),$(ECO_PATH_RULE),$(ECO_DESIGN_DIR),eco)
	@echo "ECO design files equal the base ones but for their paths"

# The check must fail when the partition's ECO design names one base file.
eco-designs-check-bad:
	$(call designs_check_bad,$(ECO_DIR)/designs_bad,eco,s|"build/eco/src/rtl/acl_way.sv"|"rtl/acl_way.sv"|, \
	  eco-designs-check,ECO_DESIGN_DIR,a file with a base path)

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# Both levels, because the engine's ports change inside the partition
eco-lint: $(ECO_STAMP)
	cd $(ECO_SRC) && verilator --lint-only -Wall --top-module acl_partition $(PARTITION_RTL)
	cd $(ECO_SRC) && verilator --lint-only -Wall --top-module mtwara_acl $(BENCH_RTL)

# ------------------------------------------------------------------------------
# Benches on the patched copy
# ------------------------------------------------------------------------------

# The file lists are the base benches', read from the patched copy. A patch
# that adds a file must add it here as well.
ECO_BENCH_DIR            = $(ECO_DIR)/bench
ECO_BENCH_BINARY         = $(ECO_BENCH_DIR)/obj/Vmtwara_acl_tb
ECO_PARTITION_DIR        = $(ECO_BENCH_DIR)/partition
ECO_PARTITION_BINARY     = $(ECO_PARTITION_DIR)/obj/Vacl_partition_tb

$(ECO_BENCH_BINARY): $(ECO_STAMP)
	$(call build_bench,mtwara_acl_tb,$(ECO_BENCH_DIR),$(addprefix $(ECO_SRC)/,$(BENCH_RTL) $(BENCH_SOURCES)))

$(ECO_PARTITION_BINARY): $(ECO_STAMP)
	$(call build_bench,acl_partition_tb,$(ECO_PARTITION_DIR),$(addprefix $(ECO_SRC)/,$(PARTITION_RTL) $(PARTITION_SOURCES)))

# The runs go on past a failing run, so that every miss of the base benches
# on the changed design is listed. Under the Makefile's -e the runner would
# stop at the first one.
eco-bench eco-bench-partition: private .SHELLFLAGS := -o pipefail -c

eco-bench: $(ECO_BENCH_BINARY)
	$(call run_bench,$(ECO_BENCH_BINARY),$(ECO_BENCH_DIR),$(BENCH_RUNS),120,^FIGURE\|BENCH FAIL)

eco-bench-partition: $(ECO_PARTITION_BINARY)
	$(call run_bench,$(ECO_PARTITION_BINARY),$(ECO_PARTITION_DIR),$(PARTITION_RUNS),60,^test \|BENCH FAIL)

# Four-state run after both resets, as bench-icarus on the base
eco-bench-icarus: $(ECO_STAMP)
	mkdir -p $(ECO_BENCH_DIR)
	iverilog -g2012 -gno-assertions -o $(ECO_BENCH_DIR)/xcheck.vvp -s mtwara_acl_xcheck_tb \
	  $(addprefix $(ECO_SRC)/,$(BENCH_RTL) tb/mtwara_acl_xcheck_tb.sv)
	vvp -n $(ECO_BENCH_DIR)/xcheck.vvp +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/xcheck.log 2>&1; \
	  grep -v '$$finish called' $(ECO_BENCH_DIR)/xcheck.log | tail -n 4
	@if grep -q "^ERROR\|BENCH FAIL" $(ECO_BENCH_DIR)/xcheck.log; then \
	  grep -m 6 -A 1 "^ERROR\|BENCH FAIL" $(ECO_BENCH_DIR)/xcheck.log; echo "four-state run failed"; exit 1; fi
	@test "$$(grep -v '$$finish called' $(ECO_BENCH_DIR)/xcheck.log | tail -n 1)" = "BENCH PASS"

# ------------------------------------------------------------------------------
# Mutants of the late change
# ------------------------------------------------------------------------------

# Each hand-made mutant is judged by the patched partition bench on a copy of
# the patched sources, ECO_MUTANT_JOBS at once. A mutant that no run fails
# stops the target.
ECO_MUTANTS     ?= tests/cases/eco_mutants.ini
ECO_MUTANT_OUT  ?= $(ECO_DIR)/mutants
ECO_MUTANT_JOBS ?= 4

.PHONY: eco-mutants

eco-mutants: $(ECO_STAMP)
	$(PYTHON_EXE) scripts/eco_mutants.py --cases $(ECO_MUTANTS) --source $(ECO_SRC) \
	  --out $(ECO_MUTANT_OUT) --jobs $(ECO_MUTANT_JOBS) --make "$(MAKE)"
