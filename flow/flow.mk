# STAGES OF THE LAYOUT FLOW
# Each stage reruns when the checksum of its inputs and settings changes, whatever their dates.

FLOW_DIR ?= build/flow
FLOW_TOP ?= srob
# Until design.json lists the sources, every file of rtl/ is read.
ifneq ($(wildcard design.json),)
FLOW_RTL_LIST ?= design.json
else
FLOW_RTL_LIST ?= $(FLOW_DIR)/rtl.f
$(shell mkdir -p $(FLOW_DIR) && ls rtl/*.sv > $(FLOW_DIR)/rtl.f.new && \
  { cmp -s $(FLOW_DIR)/rtl.f.new $(FLOW_DIR)/rtl.f || mv $(FLOW_DIR)/rtl.f.new $(FLOW_DIR)/rtl.f; }; rm -f $(FLOW_DIR)/rtl.f.new)
endif
FLOW_SDC ?= constraints/flow.sdc
FLOW_RESETS ?= rst_core_n rst_axi_n trst_n
FLOW_MACROS ?= fakeregfile_128x64 fakeram_256x64
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk

export FLOW_DIR FLOW_TOP FLOW_RTL_LIST FLOW_SDC FLOW_RESETS FLOW_MACROS PLATFORM_DIR
export FLOW_SYNTH_DIR = $(FLOW_DIR)/synth
export FLOW_NETLIST = $(FLOW_SYNTH_DIR)/$(FLOW_TOP).v

ifeq ($(suffix $(FLOW_RTL_LIST)),.json)
FLOW_RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_RTL_LIST))
else
FLOW_RTL_FILES = $(shell grep -v '^\s*\#' $(FLOW_RTL_LIST))
endif

FLOW_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/place.tcl

# CHECKSUMS
# A stamp is rewritten only when its content differs, so make sees a new date only then.
define write_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; cat $(1) /dev/null | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

.PHONY: synth floorplan place eqcheck-place eqcheck-place-bad check-floorplan check-floorplan-bad flow-force

flow-force:

$(FLOW_DIR)/synth.stamp: flow-force
	$(call write_stamp,$(FLOW_RTL_FILES) $(FLOW_RTL_LIST) $(FLOW_SDC) tools/synth.tcl,\
	  $(foreach v,$(SYNTH_SETTINGS) FLOW_TOP FLOW_RESETS FLOW_MACROS PLATFORM_DIR,$(v)=$($(v))))

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/synth.stamp $(FLOW_SCRIPTS) $(FLOW_SDC),PLATFORM_DIR=$(PLATFORM_DIR))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/floorplan.stamp $(FLOW_SCRIPTS) $(FLOW_SDC),PLATFORM_DIR=$(PLATFORM_DIR))

$(FLOW_DIR)/eqcheck.stamp: $(FLOW_DIR)/place.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/place.stamp tools/equiv.sh $(FLOW_RTL_FILES),)

# SYNTHESIS
$(FLOW_NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_SYNTH_DIR)
	$(SYNTH_RUN) > $(FLOW_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_mix.py $(FLOW_NETLIST) $(PLATFORM_DIR) | tee $(FLOW_SYNTH_DIR)/cell_mix.txt

synth: $(FLOW_NETLIST)

# FLOORPLAN, POWER GRID AND SCAN SWAP
$(FLOW_DIR)/floorplan.odb: $(FLOW_NETLIST) $(FLOW_DIR)/floorplan.stamp
	$(ROUTER_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOW_DIR)/floorplan.odb

# PLACEMENT WITH SCAN STITCHING
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.stamp
	$(ROUTER_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -40 $(FLOW_DIR)/place.log; exit 1; }
	$(PYTHON) scripts/cell_mix.py $(FLOW_DIR)/place.v $(PLATFORM_DIR) | tee $(FLOW_DIR)/place_cell_mix.txt

place: $(FLOW_DIR)/place.odb

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
$(FLOW_DIR)/eqcheck/passed: $(FLOW_DIR)/place.odb $(FLOW_DIR)/eqcheck.stamp
	rm -f $@
	$(EQUIV_RUN) $(FLOW_DIR)/eqcheck $(FLOW_DIR)/place.v $(FLOW_RTL_FILES)
	touch $@

eqcheck-place: $(FLOW_DIR)/eqcheck/passed

# The equivalence job must fail on a netlist with one gate changed.
eqcheck-place-bad: $(FLOW_DIR)/place.odb
	@if EQUIV_PLANT_FAULT=1 $(EQUIV_RUN) $(FLOW_DIR)/eqcheck_bad $(FLOW_DIR)/place.v $(FLOW_RTL_FILES) > $(FLOW_DIR)/eqcheck_bad.log 2>&1; then \
	  echo "equivalence passed a netlist with a planted fault"; exit 1; fi
	@grep -q "NOT EQUIVALENT" $(FLOW_DIR)/eqcheck_bad.log || { tail -5 $(FLOW_DIR)/eqcheck_bad.log; echo "equivalence did not find the planted fault"; exit 1; }
	@echo "equivalence found the planted fault, as it must"

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/place.odb
	$(ROUTER_RUN) scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks each of its targets.
FLOORPLAN_RULES = keepout utilization outline macros pins layers chains

check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if FLOW_CHECK_DEF=tests/cases/floorplan_bad.def FLOW_CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt \
	    $(ROUTER_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for rule in $(FLOORPLAN_RULES); do \
	  grep -q "^MISS $$rule:" $(FLOW_DIR)/check_floorplan_bad.log || { echo "bad floorplan: no miss of $$rule"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on every rule: $(FLOORPLAN_RULES)"
