# RELEASE 1.2 BENCH
# The main bench of release 1.2 runs in the simulator on the patched sources of build/metal/src.
# Release 1.1 must fail it, and so must every hand mutant of ID and IDCODE in tests/cases. Read after
# tests/tests.mk and eco/metal/metal.mk.

METAL_BENCH_DIR ?= build/tests_metal_bench
METAL_DESIGN = eco/metal/design.json
METAL_TESTS ?= csr tap resets
METAL_MUTANTS = $(sort $(wildcard tests/cases/metal_mutant_*.patch))
METAL_MUTANT_DIR = mutants

# File names of the RTL (rtl) or of the bench (bench) in the design file
metal_files = $(notdir $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]))' $(METAL_DESIGN) $(1)))

# Plusargs of one test besides +test, as the design file gives them. The csr run needs its parity
# faults, and fails on its own when they are missing.
metal_plusargs = $(shell $(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print(" ".join(" ".join(run.split()[1:]) for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(METAL_DESIGN) $(1))

# One test: RTL and macro models from folder $(1), bench from folder $(2), test $(3), log $(4)
metal_run = $(NETLIST_SIM) srob_tb $$(cat $(CELL_MODELS)/cells.f) $(addprefix $(1)/,$(MACRO_MODELS)) \
  $(addprefix $(1)/rtl/,$(call metal_files,rtl)) $(addprefix $(2)/tb/,$(call metal_files,bench)) \
  +test=$(3) $(call metal_plusargs,$(3)) > $(4) 2>&1

.PHONY: metal-bench metal-bench-old metal-mutants metal-mutants-bad

metal-bench: metal-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(METAL_BENCH_DIR)
	@status=0; \
	$(foreach test,$(METAL_TESTS), \
	  log=$(METAL_BENCH_DIR)/metal_bench_$(test).log; \
	  start=$$(date +%s); \
	  if $(call metal_run,$(METAL_SOURCES),$(METAL_SOURCES),$(test),$$log) && grep -q '^BENCH PASS' $$log; then \
	    echo "metal_bench $(test): BENCH PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -E '^BENCH|rror|atal' $$log | head -40; \
	    echo "metal_bench $(test) failed, log in $$log"; status=1; \
	  fi;) \
	exit $$status

# RELEASE 1.1 AGAINST THE RELEASE 1.2 BENCH
# The release 1.1 RTL still reads 0x5A0B_0100 and 0x15B0_B001. The csr run must fail on ID and the
# tap run on IDCODE, and every miss of either run must be one of these two constants, so that the
# failure cannot come from elsewhere.
METAL_OLD_MISS = ^BENCH ERROR edge [0-9]+: (first read of )?ID(CODE)? .*(reads|gave) (5a0b0100|15b0b001)( response 00)?, expected (5a0b0102|25b0b001)

metal-bench-old: metal-sources eco-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(METAL_BENCH_DIR)
	@status=0; \
	$(foreach test,csr tap, \
	  log=$(METAL_BENCH_DIR)/metal_bench_old_$(test).log; \
	  if $(call metal_run,$(ECO_SOURCES),$(METAL_SOURCES),$(test),$$log); then \
	    echo "metal_bench_old $(test): release 1.1 passed the release 1.2 bench"; status=1; \
	  elif ! grep -q '^BENCH FAIL' $$log; then \
	    tail -20 $$log; echo "metal_bench_old $(test): no verdict, log in $$log"; status=1; \
	  elif grep '^BENCH ERROR' $$log | grep -v -E '$(METAL_OLD_MISS)'; then \
	    echo "metal_bench_old $(test): failed on more than ID and IDCODE, log in $$log"; status=1; \
	  else \
	    echo "metal_bench_old $(test): BENCH FAIL with $$(grep -c '^BENCH ERROR' $$log) misses"; \
	  fi;) \
	exit $$status
	@grep -m 1 -E '^BENCH ERROR .*: ID reads 5a0b0100, expected 5a0b0102' $(METAL_BENCH_DIR)/metal_bench_old_csr.log || \
	  { echo "metal_bench_old csr: failed without an ID miss"; exit 1; }
	@grep -m 1 -E '^BENCH ERROR .*: IDCODE .* reads 15b0b001, expected 25b0b001' $(METAL_BENCH_DIR)/metal_bench_old_tap.log || \
	  { echo "metal_bench_old tap: failed without an IDCODE miss"; exit 1; }

# HAND MUTANTS
# Once a test catches a mutant the later tests are left out, to keep CI short; METAL_MUTANT_ALL=1 runs
# every test on every mutant.
METAL_MUTANT_ALL ?= 0

# Each patch applies to its own copy of the release 1.2 sources, and every test of METAL_TESTS runs
# on it. A mutant is caught when a test fails with its closing line. A survivor, a patch that does not
# apply or a test that ends with no verdict fails the target. The first line of each patch says what
# it changes.
metal-mutants: metal-sources $(CELL_MODELS)/cells.f
	@test -n "$(METAL_MUTANTS)" || { echo "no mutants given"; exit 1; }
	@mkdir -p $(METAL_BENCH_DIR)/$(METAL_MUTANT_DIR)
	@status=0; caught=0; total=0; \
	for patch in $(METAL_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(METAL_BENCH_DIR)/$(METAL_MUTANT_DIR)/$$name; \
	  total=$$((total + 1)); \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $$copy/; \
	  if ! patch -p1 --no-backup-if-mismatch -s -d $$copy < $$patch; then \
	    echo "$$name: does not apply"; status=1; continue; \
	  fi; \
	  failed=""; open=""; first=""; \
	  $(foreach test,$(METAL_TESTS), \
	    log=$$copy/$(test).log; \
	    if [ -n "$$failed" ] && [ "$(METAL_MUTANT_ALL)" != 1 ]; then run=skip; \
	    elif $(call metal_run,$$copy,$$copy,$(test),$$log); then run=0; else run=1; fi; \
	    if [ $$run = skip ] || { [ $$run = 0 ] && grep -q '^BENCH PASS' $$log; }; then :; \
	    elif [ $$run = 1 ] && grep -q '^BENCH FAIL' $$log; then \
	      failed="$$failed $(test) ($$(grep -c '^BENCH ERROR' $$log))"; \
	      [ -n "$$first" ] || first=$$(grep -m 1 '^BENCH ERROR' $$log); \
	    else \
	      open="$$open $(test)"; \
	    fi;) \
	  if [ -n "$$open" ]; then \
	    verdict="no verdict in$$open, logs in $$copy"; status=1; \
	  elif [ -z "$$failed" ]; then \
	    verdict="survived"; status=1; \
	  else \
	    verdict="caught by$$failed, first: $$first"; caught=$$((caught + 1)); \
	  fi; \
	  echo "$$name: $$verdict"; \
	done; \
	echo "release 1.2 mutants: $$caught of $$total caught"; \
	exit $$status

# Both constants written as concatenations of their fields, which changes nothing, must come out as a
# survivor and fail the runner
metal-mutants-bad: metal-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(METAL_BENCH_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory metal-mutants METAL_MUTANTS=tests/cases/metal_equivalent_constants.patch \
	    METAL_MUTANT_DIR=mutants_bad > $(METAL_BENCH_DIR)/metal_mutants_bad.log 2>&1; then \
	  cat $(METAL_BENCH_DIR)/metal_mutants_bad.log; echo "metal-mutants-bad: the runner passed a survivor"; exit 1; fi
	@grep -m 1 -E '^metal_equivalent_constants: survived' $(METAL_BENCH_DIR)/metal_mutants_bad.log || \
	  { cat $(METAL_BENCH_DIR)/metal_mutants_bad.log; echo "metal-mutants-bad: failed without reporting the survivor"; exit 1; }
	@echo "metal-mutants-bad: the runner reported the survivor and failed"
