# STAGES OF THE LAYOUT FLOW
# Each stage reruns when the checksum of its inputs and settings changes, whatever their dates.

FLOW_DIR ?= build/srob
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
# The flow SDC sources the interface files beside it.
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))srob*.sdc)
FLOW_RESETS ?= rst_core_n rst_axi_n trst_n
FLOW_MACROS ?= fakeregfile_128x64 fakeram_256x64
# A grade's settings file, which changes values of the layout scripts; none for releases 1.0 to 1.2
FLOW_SETTINGS ?=
# The settings file and the files that it reads, whose content the stages' checksums take
FLOW_SETTINGS_FILES ?= $(FLOW_SETTINGS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout

include tools/tools.mk

export FLOW_DIR FLOW_TOP FLOW_RTL_LIST FLOW_SDC FLOW_RESETS FLOW_MACROS FLOW_SETTINGS PLATFORM_DIR
export FLOW_SYNTH_DIR = $(FLOW_DIR)/synth
export FLOW_NETLIST = $(FLOW_SYNTH_DIR)/$(FLOW_TOP).v

ifeq ($(suffix $(FLOW_RTL_LIST)),.json)
FLOW_RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_RTL_LIST))
else
FLOW_RTL_FILES = $(shell grep -v '^\s*\#' $(FLOW_RTL_LIST))
endif
export FLOW_RTL_FILES


# A stage that fails leaves no database behind, so the next make runs it again.
.DELETE_ON_ERROR:

# CHECKSUMS
# A stamp is rewritten only when its content differs, so make sees a new date only then. Each writer
# takes a scratch file of its own, since two groups of checks may ask for the same stamp at once.
define write_stamp
	@mkdir -p $(dir $@)
	@scratch=$@.new.$$$$; { echo '$(strip $(2))'; cat $(1) /dev/null | sha256sum; } > $$scratch; \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; echo "stage inputs changed: $@"; fi
endef

.PHONY: synth floorplan place equiv-place equiv-place-bad check-floorplan check-floorplan-bad flow-force

flow-force:

$(FLOW_DIR)/synth.stamp: flow-force
	$(call write_stamp,$(FLOW_RTL_FILES) $(FLOW_RTL_LIST) $(FLOW_SDC_FILES) tools/synth.tcl,\
	  $(foreach v,$(SYNTH_SETTINGS) FLOW_TOP FLOW_RESETS FLOW_MACROS PLATFORM_DIR,$(v)=$($(v))))

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/synth.stamp flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),\
	  PLATFORM_DIR=$(PLATFORM_DIR))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/floorplan.stamp flow/setup.tcl flow/scan.tcl flow/place.tcl flow/spares.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/place.stamp flow/setup.tcl flow/cts.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),)

$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/cts.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/cts.stamp flow/setup.tcl flow/global_route.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/global_route.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/global_route.stamp flow/setup.tcl flow/route.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/route.stamp flow/setup.tcl flow/eco.tcl $(FLOW_SDC_FILES) $(FLOW_SETTINGS_FILES),)

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/eco.stamp flow-force
	$(call write_stamp,$(FLOW_DIR)/eco.stamp flow/gds.py,)

$(FLOW_DIR)/equiv.stamp: $(FLOW_DIR)/place.stamp flow-force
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
$(FLOW_DIR)/equiv/passed: $(FLOW_DIR)/place.odb $(FLOW_DIR)/equiv.stamp
	rm -f $@
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(FLOW_DIR)/place.v $(FLOW_RTL_FILES)
	touch $@

equiv-place: $(FLOW_DIR)/equiv/passed

# The equivalence job must fail on a netlist with one gate changed, and fail by a proved difference.
equiv-place-bad: $(FLOW_DIR)/place.odb
	@if EQUIV_PLANT_FAULT=1 $(EQUIV_RUN) $(FLOW_DIR)/equiv_bad $(FLOW_DIR)/place.v $(FLOW_RTL_FILES) > $(FLOW_DIR)/equiv_bad.log 2>&1; then \
	  echo "equivalence passed a netlist with a planted fault"; exit 1; \
	else status=$$?; fi; \
	if [ $$status -ne 1 ]; then tail -5 $(FLOW_DIR)/equiv_bad.log; echo "equivalence ended without finding the planted fault (exit $$status)"; exit 1; fi
	@echo "equivalence found the planted fault, as it must"

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/place.odb
	$(ROUTER_RUN) scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks each of its targets.
FLOORPLAN_RULES = keepout utilization outline macros pins order layers chains

check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if FLOW_CHECK_DEF=tests/cases/floorplan_bad.def FLOW_CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt \
	    $(ROUTER_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for rule in $(FLOORPLAN_RULES); do \
	  grep -q "^MISS $$rule:" $(FLOW_DIR)/check_floorplan_bad.log || { echo "bad floorplan: no miss of $$rule"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on every rule: $(FLOORPLAN_RULES)"

# The order rule must also fail on the placed layout with two neighbouring egress pins swapped.
check-floorplan-swap: $(FLOW_DIR)/place.odb
	awk -f tests/cases/floorplan_swap_pins.awk $(FLOW_DIR)/place.def $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_swapped.def
	@if FLOW_CHECK_DEF=$(FLOW_DIR)/place_swapped.def $(ROUTER_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_swap.log 2>&1; then echo "check_floorplan passed two swapped pins"; exit 1; fi
	@grep -F 'MISS order: east edge: egr_data[9] stands where the plan puts egr_data[8]' $(FLOW_DIR)/check_floorplan_swap.log || \
	  { grep MISS $(FLOW_DIR)/check_floorplan_swap.log; echo "swapped pins: no miss of the order"; exit 1; }

.PHONY: check-floorplan-swap

# CLOCK TREES AND REPAIR AT SS AND FF
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.stamp
	$(ROUTER_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -40 $(FLOW_DIR)/cts.log; exit 1; }

cts: $(FLOW_DIR)/cts.odb

# GLOBAL ROUTE
# The stage fails on overflow or on setup far from met, before any detailed routing is spent on it.
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/global_route.stamp
	$(ROUTER_RUN) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || { tail -40 $(FLOW_DIR)/global_route.log; exit 1; }

global-route: $(FLOW_DIR)/global_route.odb

# DETAILED ROUTE, ANTENNAS AND FILL
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/route.stamp
	$(ROUTER_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -40 $(FLOW_DIR)/route.log; exit 1; }

route: $(FLOW_DIR)/route.odb

# ECO ON THE ROUTED DATABASE, AND THE FINAL VIEWS
FLOW_FINAL = $(FLOW_DIR)/final/$(FLOW_TOP)

$(FLOW_FINAL).def: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.stamp
	@mkdir -p $(FLOW_DIR)/final
	$(ROUTER_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -40 $(FLOW_DIR)/eco.log; exit 1; }

eco: $(FLOW_FINAL).def

# GDS
$(FLOW_FINAL).gds: $(FLOW_FINAL).def $(FLOW_DIR)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_FINAL).def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd macros="$(FLOW_MACROS)" > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_FINAL).gds

# PICTURE OF THE LAYOUT
$(FLOW_DIR)/layout.png: $(FLOW_FINAL).gds scripts/layout_image.py
	rm -f $@
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$(FLOW_FINAL).gds -rd image=$@ \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp > $(FLOW_DIR)/layout_image.log 2>&1 || { tail -20 $(FLOW_DIR)/layout_image.log; exit 1; }
	@test -s $@ || { tail -5 $(FLOW_DIR)/layout_image.log; echo "no picture was written"; exit 1; }

layout-image: $(FLOW_DIR)/layout.png

# Everything that the sign-off configuration reads from the layout
signoff-layout: $(FLOW_FINAL).gds $(FLOW_DIR)/layout.png

.PHONY: cts global-route route eco gds layout-image signoff-layout
