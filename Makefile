# Stockerau-ROB build and checks
SHELL := /bin/bash
JOBS ?= 8

include flow/flow.mk
include flow/handoff.mk
include flow/picture.mk
include flow/decap.mk
include tests/tests.mk
-include model/model.mk
include eco/eco.mk
include eco/metal/metal.mk
include grade/grade.mk
include lp/lp.mk
include mend/mend.mk
include tests/mend_bench.mk
include tests/mend_mutants.mk
include tests/metal.mk
include tests/counters.mk
include tests/masks.mk
include tests/grade_checks.mk
include tests/shadow.mk
include tests/gates.mk

SIGNOFF_CONFIG = signoff/srob.toml
SIGNOFF_OUT = build/signoff

.PHONY: test function early signoff

# CHECKS RUN IN CI
# The checks of release 1.0's layout, those of the later releases' patches, those of release 1.5 and
# those of release 1.6 share no folder, so the four groups run side by side, each in order. The last
# three keep their cell models apart.
test: metal-sources lp-sources mend-sources
	$(MAKE) -j 4 --output-sync=recurse test-layout-run test-releases-run test-mend-run test-mend-1g-run

# Each group runs serially, since some of its targets take files that an earlier one writes.
test-layout-run:
	$(MAKE) -j 1 test-layout

test-releases-run:
	$(MAKE) -j 1 test-releases TEST_DIR=build/tests_releases

test-mend-run:
	$(MAKE) -j 1 test-mend TEST_DIR=build/tests_mend

test-mend-1g-run:
	$(MAKE) -j 1 test-mend-1g TEST_DIR=build/tests_mend_1g

test-layout: function decap-capacitance decap-capacitance-bad place check-floorplan check-floorplan-bad check-floorplan-swap \
  equiv-place early netlist-checks netlist-checks-bad

test-releases: eco-function counters-bench counters-bench-old counters-mutants counters-mutants-bad \
  metal-function procedures-check-all metal-bench metal-bench-old metal-mutants metal-mutants-bad

# Release 1.5 through placement with its floorplan, pin and scan check, equivalence and early
# sign-off, its bench at 900 MHz, the tests of the allocate wait on releases 1.5 and 1.6 (those that
# releases 1.2 and 1.4 must fail run on them too), and the hand mutants of the allocate wait on both
# releases
test-mend: mend-place mend-check-floorplan mend-equiv mend-early mend-function mend-bench mend-bench-old \
  mend-mutants mend-1g-mutants mend-mutants-bad mend-mutants-expect-bad

# Release 1.6 through placement with its floorplan, pin and scan check, equivalence, early sign-off,
# its bench at 1 GHz and the proof of its gate enables; then release 1.4's proofs of the gate enables,
# its equivalence with release 1.2's RTL outside the wrappers, and its shadow-macro runs, each with
# its bad cases
test-mend-1g: mend-1g-place mend-1g-check-floorplan mend-1g-equiv mend-1g-early mend-1g-function mend-1g-gate-proof \
  lp-gate-proof lp-gate-proof-bad lp-rtl-equiv lp-rtl-equiv-bad lp-shadow lp-shadow-bad

.PHONY: test-layout-run test-releases-run test-mend-run test-mend-1g-run test-layout test-releases test-mend test-mend-1g

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early

# FULL SIGN-OFF
# The layout is rebuilt where its inputs changed, then judged whole; the project's own
# netlist checks and the hand-off views follow on the final layout.
FINAL_CHECKS = NETLIST=$(FLOW_FINAL).v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt \
  LAYOUT_DEF=$(FLOW_FINAL).def LAYOUT_SPEF=$(FLOW_FINAL).spef FIGURES_STAGE=final

# make signoff builds the layouts of releases 1.5 and 1.6 beside release 1.3's, whose final DEF is the
# reference of their frozen floorplan and must rebuild to its release's, and then judges the two
# releases side by side, each in a chain of its own: its whole sign-off with its own output folder, its
# netlist runs and its own checks. Each sign-off takes half of the cores and each netlist run two
# threads. The hand-off views of both are written after the chains, in turn, since both compare their
# abstract with release 1.3's. A sampler logs the load and the memory in use every 30 s beside the
# run, and the summary prints their peaks. Releases 1.0 to 1.4 are built and judged by make signoff
# at the commit that the README names.
SIGNOFF_CHAINS = signoff-release-1.5 signoff-release-1.6
SIGNOFF_CHAIN_JOBS ?= $(shell n=$$(( $$(nproc) / 2 )); echo $$(( n > 0 ? n : 1 )))
SIGNOFF_USAGE = $(SIGNOFF_OUT)/usage.log

signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); status=0; \
	$(MAKE) released-layouts-check released-layouts-check-bad usage-summary-bad || status=1; \
	scripts/usage_sampler.sh $(SIGNOFF_USAGE) 30 & sampler=$$!; \
	$(MAKE) -k -j 2 $(SIGNOFF_CHAINS) JOBS=$(SIGNOFF_CHAIN_JOBS) SIM_THREADS=2 || status=1; \
	kill $$sampler; wait $$sampler 2>/dev/null; \
	$(PYTHON) scripts/usage_summary.py $(SIGNOFF_USAGE) || status=1; \
	$(MAKE) mend-handoff || status=1; \
	$(MAKE) mend-1g-handoff || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_CHAINS:%=$(SIGNOFF_OUT)/%.log) || status=1; \
	echo "make signoff: sign-offs, netlist runs and hand-offs in $$(( ($$(date +%s) - start) / 60 )) min, exit $$status"; \
	exit $$status

# One chain: its output goes to a log of its own, and a line says how it ended and how long it took.
define signoff_chain
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); echo "$@: started at $$(date -u +%H:%M:%S) with $(JOBS) jobs, log $(SIGNOFF_OUT)/$@.log"; \
	if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_OUT)/$@.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$@: $$result at $$(date -u +%H:%M:%S), $$(( ($$(date +%s) - start) / 60 )) min"; \
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$@.log; test $$result = passed
endef

signoff-release-1.5:
	$(call signoff_chain,mend-signoff)
signoff-release-1.6:
	$(call signoff_chain,mend-1g-signoff)

.PHONY: $(SIGNOFF_CHAINS)

# The summary must fail on a log with a cut line.
usage-summary-bad:
	@mkdir -p $(SIGNOFF_OUT)
	@if $(PYTHON) scripts/usage_summary.py tests/cases/usage_truncated.txt > $(SIGNOFF_OUT)/usage_bad.log 2>&1; then \
	  cat $(SIGNOFF_OUT)/usage_bad.log; echo "usage-summary-bad: a cut line passed"; exit 1; fi
	@grep -E '^MISS tests/cases/usage_truncated.txt:3: unparsed line' $(SIGNOFF_OUT)/usage_bad.log
	@echo "usage-summary-bad: the cut line fails"

.PHONY: usage-summary-bad

signoff-layouts:
	$(MAKE) -j 2 mend-layout mend-1g-layout
	$(MAKE) grade-layout

# RELEASED LAYOUTS
# Release 1.3 must rebuild to the final DEF of its release run, listed with those of releases 1.0 to
# 1.2 in signoff/released_layouts.sha256. A copy of its line with the checksum changed must fail.
RELEASED_LAYOUTS = build/grade/final/srob.def

released-layouts-check:
	@mkdir -p $(SIGNOFF_OUT)
	grep -F -f <(printf '  %s\n' $(RELEASED_LAYOUTS)) signoff/released_layouts.sha256 > $(SIGNOFF_OUT)/released_layouts.sha256
	@test $$(wc -l < $(SIGNOFF_OUT)/released_layouts.sha256) -eq $(words $(RELEASED_LAYOUTS)) || \
	  { echo "released-layouts-check: signoff/released_layouts.sha256 lacks a line of $(RELEASED_LAYOUTS)"; exit 1; }
	sha256sum -c $(SIGNOFF_OUT)/released_layouts.sha256

released-layouts-check-bad: released-layouts-check
	sed '1s/^./0/; 1s/^00/11/' $(SIGNOFF_OUT)/released_layouts.sha256 > $(SIGNOFF_OUT)/released_layouts_bad.sha256
	@if sha256sum -c $(SIGNOFF_OUT)/released_layouts_bad.sha256 > $(SIGNOFF_OUT)/released_layouts_bad.log 2>&1; then \
	  echo "released-layouts-check-bad: a changed checksum passed"; exit 1; fi
	@grep -E '^$(firstword $(RELEASED_LAYOUTS)): FAILED$$' $(SIGNOFF_OUT)/released_layouts_bad.log
	@echo "released-layouts-check-bad: the changed checksum fails"

.PHONY: signoff-layouts released-layouts-check released-layouts-check-bad


# Launch-on-capture on the final layout's delays, at SS and at FF, each in a folder of its own
loc-netlist-layout-ss loc-netlist-layout-ff: loc-netlist-layout-%:
	$(MAKE) loc-netlist-layout LOC_CORNER=$(if $(filter ss,$*),slow,fast) TEST_DIR=$(TEST_DIR)/loc_$* \
	  NETLIST=$(NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF)

.PHONY: loc-netlist-layout-ss loc-netlist-layout-ff

# README PICTURE
# doc/placement.png is drawn from the final DEF by scripts/placement_image.py and committed.
doc-image: doc-placement-image

.PHONY: doc-image
