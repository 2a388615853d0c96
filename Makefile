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
# The checks of release 1.0's layout, those of the later releases' patches, those of the 1 GHz grade
# and those of its low-power revision share no folder, so the four groups run side by side, each in
# order. The last three keep their cell models apart.
test: metal-sources lp-sources
	$(MAKE) -j 4 --output-sync=recurse test-layout-run test-releases-run test-grade-run test-lp-run

# Each group runs serially, since some of its targets take files that an earlier one writes.
test-layout-run:
	$(MAKE) -j 1 test-layout

test-releases-run:
	$(MAKE) -j 1 test-releases TEST_DIR=build/tests_releases

test-grade-run:
	$(MAKE) -j 1 test-grade TEST_DIR=build/tests_grade

test-lp-run:
	$(MAKE) -j 1 test-lp TEST_DIR=build/tests_lp

test-layout: function decap-capacitance decap-capacitance-bad place check-floorplan check-floorplan-bad check-floorplan-swap \
  equiv-place early netlist-checks netlist-checks-bad

test-releases: eco-function counters-bench counters-bench-old counters-mutants counters-mutants-bad \
  metal-function procedures-check-all metal-bench metal-bench-old metal-mutants metal-mutants-bad

# The 1 GHz grade through placement, with its floorplan, pin and scan check, equivalence, early
# sign-off, and the released bench at 1000 ps
test-grade: grade-place grade-check-floorplan grade-equiv grade-early grade-function

# Release 1.4 through placement with its floorplan, pin and scan check, equivalence and early
# sign-off, the released bench, the formal proofs of the gate enables, the equivalence with release
# 1.2's RTL outside the wrappers, and the shadow-macro runs, each with its bad cases
test-lp: lp-place lp-check-floorplan lp-equiv lp-early lp-function lp-gate-proof lp-gate-proof-bad \
  lp-rtl-equiv lp-rtl-equiv-bad lp-shadow lp-shadow-bad

.PHONY: test-layout-run test-releases-run test-grade-run test-lp-run test-layout test-releases test-grade test-lp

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

# The layouts of release 1.0 and its two ECOs are built in turn, beside those of the 1 GHz grade and its
# low-power revision. make signoff checks that releases 1.0 to 1.3 rebuild to their released DEFs and
# judges release 1.4 with its netlist runs and hand-off views. make signoff-all judges every release,
# one sign-off at a time, and writes the hand-off views of all five.
signoff: signoff-layouts
	status=0; \
	$(MAKE) released-layouts-check released-layouts-check-bad || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) lp-handoff || status=1; \
	exit $$status

signoff-all: signoff-layouts
	status=0; \
	$(MAKE) released-layouts-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) netlist-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(FINAL_CHECKS) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) handoff test-procedures $(FINAL_CHECKS) || status=1; \
	$(MAKE) lp-handoff || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) -j 2 release-layouts grade-layouts

release-layouts:
	$(MAKE) signoff-layout
	$(MAKE) eco-layout
	$(MAKE) metal-layout

grade-layouts:
	$(MAKE) grade-layout
	$(MAKE) lp-layout

# RELEASED LAYOUTS
# Releases 1.0 to 1.3 must rebuild to the final DEFs of their release runs, listed in
# signoff/released_layouts.sha256. A copy of the list with one checksum changed must fail.
released-layouts-check:
	sha256sum -c signoff/released_layouts.sha256

released-layouts-check-bad:
	@mkdir -p $(SIGNOFF_OUT)
	sed '1s/^./0/; 1s/^00/11/' signoff/released_layouts.sha256 > $(SIGNOFF_OUT)/released_layouts_bad.sha256
	@if sha256sum -c $(SIGNOFF_OUT)/released_layouts_bad.sha256 > $(SIGNOFF_OUT)/released_layouts_bad.log 2>&1; then \
	  echo "released-layouts-check-bad: a changed checksum passed"; exit 1; fi
	@grep -E '^build/srob/final/srob.def: FAILED$$' $(SIGNOFF_OUT)/released_layouts_bad.log
	@echo "released-layouts-check-bad: the changed checksum fails"

.PHONY: signoff-all signoff-layouts release-layouts grade-layouts released-layouts-check released-layouts-check-bad


# Launch-on-capture on the final layout's delays, at SS and at FF, each in a folder of its own
loc-netlist-layout-ss loc-netlist-layout-ff: loc-netlist-layout-%:
	$(MAKE) loc-netlist-layout LOC_CORNER=$(if $(filter ss,$*),slow,fast) TEST_DIR=$(TEST_DIR)/loc_$* \
	  NETLIST=$(NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF)

.PHONY: loc-netlist-layout-ss loc-netlist-layout-ff

# README PICTURE
# doc/placement.png is drawn from the final DEF by scripts/placement_image.py and committed.
doc-image: doc-placement-image

.PHONY: doc-image
