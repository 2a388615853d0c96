# HAND MUTANTS OF THE ALLOCATE WAIT
# Each patch in tests/cases applies with patch -p1 to its own copy of a mended release's sources, and
# the tests named on its "Tests:" line run on it at that release's period, MEND_BENCH_JOBS at a time. A
# mutant is caught when one of its tests ends in BENCH FAIL. Where the patch has an "Expect:" line, an
# extended regex, one of the BENCH ERROR lines of those tests must also match it. A survivor, a failure
# without the expected error, a patch that does not apply or names no test, or a run with no verdict at
# the release's period fails the target. make mend-mutants takes release 1.5 and make mend-1g-mutants
# release 1.6, with the same patches. Read after tests/mend_bench.mk.
MEND_MUTANTS = $(filter-out %_equivalent_hold.patch,$(sort $(wildcard tests/cases/mend_mutant_*.patch)))
MEND_MUTANT_DIR = $(TEST_DIR)/mend_mutants
MEND_MUTANT_RELEASE = 1.5
MEND_MUTANT_SOURCES = $(MEND_SOURCES)
MEND_MUTANT_PERIOD_NS = $(MEND_PERIOD_NS)

mend_mutant_name = $(basename $(notdir $(1)))
mend_mutant_tests = $(shell sed -n 's/^Tests: //p' $(1))
MEND_MUTANT_LOGS = $(foreach patch,$(MEND_MUTANTS),$(addprefix $(MEND_MUTANT_DIR)/$(call mend_mutant_name,$(patch))/,\
  $(addsuffix .log,$(call mend_mutant_tests,$(patch)))))

# The stem is the mutant's folder and the test, so $(*D) names the copy and $(*F) the test.
$(MEND_MUTANT_DIR)/%.log: mend-bench-force
	@$(call mend_run,$(MEND_MUTANT_DIR)/$(*D),$(MEND_MUTANT_DIR)/$(*D),$(*F),$(MEND_MUTANT_PERIOD_NS),$@)

.PHONY: mend-mutants mend-1g-mutants mend-mutants-bad mend-mutants-expect-bad

mend-mutants: mend-sources $(CELL_MODELS)/cells.f
	@test -n "$(MEND_MUTANTS)" || { echo "no mutants given"; exit 1; }
	@test -n "$(MEND_MUTANT_PERIOD_NS)" || { echo "mend_mutants: no clk_core period for release $(MEND_MUTANT_RELEASE)"; exit 1; }
	@rm -rf $(MEND_MUTANT_DIR)
	@mkdir -p $(MEND_MUTANT_DIR)
	@for patch in $(MEND_MUTANTS); do \
	  copy=$(MEND_MUTANT_DIR)/$$(basename $$patch .patch); \
	  mkdir -p $$copy; \
	  cp -r $(MEND_MUTANT_SOURCES)/rtl $(MEND_MUTANT_SOURCES)/tb $$copy/; \
	  patch -p1 --no-backup-if-mismatch -s -d $$copy < $$patch > $$copy/patch.log 2>&1 || touch $$copy/not_applied; \
	done
	@$(MAKE) --no-print-directory -k -j $(MEND_BENCH_JOBS) $(MEND_MUTANT_LOGS) || true
	@status=0; caught=0; total=0; \
	period=$$(printf '%.3f' $(MEND_MUTANT_PERIOD_NS)); \
	for patch in $(MEND_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(MEND_MUTANT_DIR)/$$name; \
	  tests=$$(sed -n 's/^Tests: //p' $$patch); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  total=$$((total + 1)); \
	  if [ -e $$copy/not_applied ]; then \
	    cat $$copy/patch.log; echo "$$name: does not apply"; status=1; continue; \
	  fi; \
	  if [ -z "$$tests" ]; then \
	    echo "$$name: names no test"; status=1; continue; \
	  fi; \
	  failed=""; open=""; first=""; matched=""; \
	  for test in $$tests; do \
	    log=$$copy/$$test.log; \
	    if [ ! -f $$log ] || ! grep -q "clk_core period $$period ns$$" $$log; then \
	      open="$$open $$test"; \
	    elif grep -q '^exit 0 ' $$log && grep -q '^BENCH PASS$$' $$log; then :; \
	    elif grep -q '^exit [1-9]' $$log && grep -q '^BENCH FAIL' $$log; then \
	      failed="$$failed $$test ($$(grep -c '^BENCH ERROR' $$log))"; \
	      [ -n "$$first" ] || first=$$(grep -m 1 '^BENCH ERROR' $$log); \
	      [ -z "$$expect" ] || [ -n "$$matched" ] || matched=$$(grep '^BENCH ERROR' $$log | grep -m 1 -E -- "$$expect"); \
	    else \
	      open="$$open $$test"; \
	    fi; \
	  done; \
	  if [ -n "$$open" ]; then \
	    echo "$$name: no verdict at $$period ns in$$open, logs in $$copy"; status=1; \
	  elif [ -z "$$failed" ]; then \
	    echo "$$name: survived $$tests"; status=1; \
	  elif [ -n "$$expect" ] && [ -z "$$matched" ]; then \
	    echo "$$name: failed$$failed without the expected error ($$expect), first: $$first"; status=1; \
	  elif [ -n "$$expect" ]; then \
	    echo "$$name: caught by$$failed, expected: $$matched"; caught=$$((caught + 1)); \
	  else \
	    echo "$$name: caught by$$failed, first: $$first"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "allocate wait mutants of release $(MEND_MUTANT_RELEASE) at $$period ns: $$caught of $$total caught"; \
	exit $$status

# The same patches on copies of release 1.6's sources, at its period
mend-1g-mutants: mend-sources $(CELL_MODELS)/cells.f
	@test -n "$(MEND_1G_PERIOD_NS)" || { echo "mend_1g_mutants: no clk_core period in mend/design_1g.json"; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mend-mutants MEND_MUTANT_RELEASE=1.6 \
	  MEND_MUTANT_SOURCES=$(MEND_1G_SOURCES) MEND_MUTANT_PERIOD_NS=$(MEND_1G_PERIOD_NS) \
	  MEND_MUTANT_DIR=$(TEST_DIR)/mend_1g_mutants

# A release stop that also names the queue's valid head, which changes nothing, must come out as a
# survivor and fail the runner.
mend-mutants-bad: mend-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(MEND_BENCH_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mend-mutants \
	    MEND_MUTANTS=tests/cases/mend_mutant_equivalent_hold.patch MEND_MUTANT_DIR=$(TEST_DIR)/mend_mutants_bad \
	    > $(MEND_BENCH_DIR)/mend_mutants_bad.log 2>&1; then \
	  cat $(MEND_BENCH_DIR)/mend_mutants_bad.log; echo "mend-mutants-bad: the runner passed a survivor"; exit 1; fi
	@grep -m 1 -E '^mend_mutant_equivalent_hold: survived' $(MEND_BENCH_DIR)/mend_mutants_bad.log || \
	  { cat $(MEND_BENCH_DIR)/mend_mutants_bad.log; echo "mend-mutants-bad: failed without reporting the survivor"; exit 1; }
	@echo "mend-mutants-bad: the runner reported the survivor and failed"

# A mutant that is caught, but not by the error that its Expect: line names, must fail the runner.
mend-mutants-expect-bad: mend-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(MEND_BENCH_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mend-mutants \
	    MEND_MUTANTS=tests/cases/mend_expect_unmet.patch MEND_MUTANT_DIR=$(TEST_DIR)/mend_mutants_expect_bad \
	    > $(MEND_BENCH_DIR)/mend_mutants_expect_bad.log 2>&1; then \
	  cat $(MEND_BENCH_DIR)/mend_mutants_expect_bad.log; echo "mend-mutants-expect-bad: the runner passed a mutant without its expected error"; exit 1; fi
	@grep -m 1 -E '^mend_expect_unmet: failed notice_pending \([0-9]+\) without the expected error' $(MEND_BENCH_DIR)/mend_mutants_expect_bad.log || \
	  { cat $(MEND_BENCH_DIR)/mend_mutants_expect_bad.log; echo "mend-mutants-expect-bad: failed without reporting the missing error"; exit 1; }
	@echo "mend-mutants-expect-bad: the runner reported the missing error and failed"
