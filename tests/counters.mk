# EVENT COUNTERS OF RELEASE 1.1
# The counter bench runs in the simulator on the patched sources of build/eco/src. Release 1.0 must
# fail it, and so must every hand mutant of the stop logic in tests/cases. Read after tests/tests.mk
# and eco/eco.mk.

COUNTERS_DIR ?= build/tests_counters
COUNTERS_SEED ?= 1
COUNTERS_MUTANTS = $(sort $(wildcard tests/cases/counters_mutant_*.patch))
COUNTERS_MUTANT_DIR = mutants

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Sources of one run: the cell and macro models, the RTL, then the bench, all from folder $(1)
counters_sources = $$(cat $(CELL_MODELS)/cells.f) $(addprefix $(1)/,$(MACRO_MODELS)) \
  $(addprefix $(1)/rtl/,$(notdir $(call design_files,eco/design.json))) \
  $(1)/tb/srob_tb_pkg.sv $(1)/tb/srob_counter_tb.sv +seed=$(COUNTERS_SEED)

.PHONY: counters-bench counters-bench-old counters-mutants counters-mutants-bad

counters-bench: eco-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(COUNTERS_DIR)
	$(NETLIST_SIM) srob_counter_tb $(call counters_sources,$(ECO_SOURCES)) > $(COUNTERS_DIR)/counters_bench.log 2>&1 || \
	  { grep -E 'MISS|rror|atal' $(COUNTERS_DIR)/counters_bench.log | head -40; \
	    echo "counters_bench failed, log in $(COUNTERS_DIR)/counters_bench.log"; exit 1; }
	@grep -E '^BENCH PASS' $(COUNTERS_DIR)/counters_bench.log || \
	  { tail -20 $(COUNTERS_DIR)/counters_bench.log; echo "counters_bench: no closing line"; exit 1; }

# The same bench on the RTL of release 1.0, whose counters wrap. The run must fail on a counter that
# read a small value where the stop was expected.
counters-bench-old: eco-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(COUNTERS_DIR)
	@if $(NETLIST_SIM) srob_counter_tb $$(cat $(CELL_MODELS)/cells.f) $(MACRO_MODELS) $(call design_files,design.json) \
	    $(ECO_SOURCES)/tb/srob_tb_pkg.sv $(ECO_SOURCES)/tb/srob_counter_tb.sv +seed=$(COUNTERS_SEED) \
	    > $(COUNTERS_DIR)/counters_bench_old.log 2>&1; then \
	  echo "counters_bench_old: release 1.0 passed the counter bench"; exit 1; fi
	@grep -m 1 -E '^COUNT MISS COUNT\[[0-9]+\] read 000000[0-9a-f]{2}, expected ffffffff' $(COUNTERS_DIR)/counters_bench_old.log || \
	  { tail -20 $(COUNTERS_DIR)/counters_bench_old.log; echo "counters_bench_old: failed without a wrapped counter"; exit 1; }

# HAND MUTANTS
# Each patch applies to its own copy of the patched sources. A mutant is caught when the bench
# fails with its closing line. A survivor, a patch that does not apply or a run that ends with no
# verdict fails the target. The first line of each patch says what it changes.
counters-mutants: eco-sources $(CELL_MODELS)/cells.f
	@test -n "$(COUNTERS_MUTANTS)" || { echo "no mutants given"; exit 1; }
	@mkdir -p $(COUNTERS_DIR)/$(COUNTERS_MUTANT_DIR)
	@status=0; caught=0; total=0; \
	for patch in $(COUNTERS_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(COUNTERS_DIR)/$(COUNTERS_MUTANT_DIR)/$$name; \
	  total=$$((total + 1)); \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $$copy/; \
	  if ! patch -p1 --no-backup-if-mismatch -s -d $$copy < $$patch; then \
	    echo "$$name: does not apply"; status=1; continue; \
	  fi; \
	  if $(NETLIST_SIM) srob_counter_tb $(call counters_sources,$$copy) > $$copy.log 2>&1; then run=0; else run=1; fi; \
	  if [ $$run = 0 ] && grep -q '^BENCH PASS' $$copy.log; then \
	    verdict="survived"; status=1; \
	  elif [ $$run = 1 ] && grep -q '^BENCH FAIL' $$copy.log; then \
	    verdict="caught, $$(grep -c '^COUNT MISS' $$copy.log) misses, first: $$(grep -m 1 -E '^(COUNT MISS|BENCH ERROR)' $$copy.log)"; \
	    caught=$$((caught + 1)); \
	  else \
	    verdict="no verdict, log in $$copy.log"; status=1; \
	  fi; \
	  echo "$$name: $$verdict"; \
	done; \
	echo "counter mutants: $$caught of $$total caught"; \
	exit $$status

# A rewrite of the stop detect that changes nothing must come out as a survivor and fail the runner
counters-mutants-bad: eco-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(COUNTERS_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory counters-mutants COUNTERS_MUTANTS=tests/cases/counters_equivalent_stop.patch \
	    COUNTERS_MUTANT_DIR=mutants_bad > $(COUNTERS_DIR)/counters_mutants_bad.log 2>&1; then \
	  cat $(COUNTERS_DIR)/counters_mutants_bad.log; echo "counters-mutants-bad: the runner passed a survivor"; exit 1; fi
	@grep -m 1 -E '^counters_equivalent_stop: survived' $(COUNTERS_DIR)/counters_mutants_bad.log || \
	  { cat $(COUNTERS_DIR)/counters_mutants_bad.log; echo "counters-mutants-bad: failed without reporting the survivor"; exit 1; }
	@echo "counters-mutants-bad: the runner reported the survivor and failed"
