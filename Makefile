# Stockerau-ROB build and checks
SHELL := /bin/bash
JOBS ?= 8

include flow/flow.mk
include tests/tests.mk
-include model/model.mk

SIGNOFF_CONFIG = signoff/srob.toml
SIGNOFF_OUT = build/signoff

.PHONY: test function early signoff clean-signoff

# CHECKS RUN IN CI
test: function place check-floorplan check-floorplan-bad equiv-place early netlist-checks netlist-checks-bad

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/full
