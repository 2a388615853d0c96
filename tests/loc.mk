# LAUNCH ON CAPTURE
# The RTL gives the expected responses: its registers are set by name from the chain list, stepped
# through launch and capture and read back. The netlist run loads the same patterns through the
# chains and compares every scan flop and every functional output. NETLIST, SCAN_CHAINS, LAYOUT_DEF
# and LAYOUT_SPEF select the layout as for the other netlist runs.

LOC_DIR = $(TEST_DIR)/loc
LOC_PATTERNS ?= 16
LOC_SEED ?= 1
# Registers that odd patterns load with all ones, such as counters that no random load takes to their end
LOC_PRESET ?=
LOC_CORNER ?= slow
LOC_SDF = $(LOC_DIR)/$(FLOW_TOP)_$(LOC_CORNER).sdf
LOC_RTL_BENCH = tests/netlist/loc_rtl_tb.sv
LOC_BENCH = tests/netlist/loc_netlist_tb.sv
LOC_NETLIST_SOURCES = $(NETLIST_SOURCES) $(MACRO_MODELS) $(LOC_DIR)/loc_chains_pkg.sv $(LOC_DIR)/loc_netlist_access.sv \
  $(LOC_BENCH) $(BENCH_PERIODS) +patterns=$(LOC_DIR)/patterns.txt

# The data pin of this flop is held low in the bad run. It takes the same bit of R3.
LOC_STUCK_FLOP = u_release.r4_line[17]
LOC_STUCK_BIT = $(shell $(PYTHON) scripts/loc_map.py --locate '$(LOC_STUCK_FLOP)' $(SCAN_CHAINS))

.PHONY: loc-patterns loc-netlist loc-netlist-bad loc-netlist-layout

# The chain tables and the expected responses are made again on every call, so that they always
# follow the chain list given.
loc-patterns: $(CELL_MODELS)/cells.f
	@test -f $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS)"; exit 1; }
	@rm -rf $(LOC_DIR)
	$(PYTHON) scripts/loc_map.py $(SCAN_CHAINS) $(LOC_DIR) $(foreach register,$(LOC_PRESET),--preset '$(register)')
	$(call run_passes,loc_rtl_tb$(comma)loc_rtl_access $$(cat $(CELL_MODELS)/cells.f) $(MACRO_MODELS) $(FLOW_RTL_FILES) \
	  $(LOC_DIR)/loc_chains_pkg.sv $(LOC_DIR)/loc_rtl_access.sv $(LOC_RTL_BENCH) $(BENCH_PERIODS) +patterns=$(LOC_DIR)/patterns.txt \
	  +count=$(LOC_PATTERNS) +seed=$(LOC_SEED),loc_rtl,^loc rtl: 2 modes of $(LOC_PATTERNS) patterns)

loc-netlist: netlist-present loc-patterns
	$(call run_passes,loc_netlist_tb$(comma)loc_netlist_access $(LOC_NETLIST_SOURCES) +delays=none,\
	  loc_netlist,^launch on capture: 2 modes, .* all equal)

loc-netlist-bad: netlist-present loc-patterns
	$(call run_fails,loc_netlist_tb$(comma)loc_netlist_access$(comma)loc_stuck_capture $(LOC_NETLIST_SOURCES) \
	  tests/cases/loc_stuck_capture.sv +delays=none,loc_netlist_bad,^LOC MISS WP_(IN|EX)TEST pattern [0-9]+: \
	  $(LOC_STUCK_BIT) $(subst [,\[,$(subst ],\],$(LOC_STUCK_FLOP)))[^ ]* expected 1$(comma) unloaded 0)

# The same run on the layout's delays, written for one corner from LAYOUT_SPEF and handed to the
# simulator in SIM_SDF. The bench stops if the clock tree shows no delay, as it does while the
# simulator wrapper ignores SIM_SDF.
loc-netlist-layout: THREADS = 3
loc-netlist-layout: private export SIM_SDF = loc_netlist_tb.dut=$(LOC_SDF)
loc-netlist-layout: netlist-present loc-patterns
	@test -f "$(LAYOUT_DEF)" || { echo "no layout at $(LAYOUT_DEF)"; exit 1; }
	@test -f "$(LAYOUT_SPEF)" || { echo "no parasitics at '$(LAYOUT_SPEF)': give LAYOUT_SPEF"; exit 1; }
	LOC_CORNER=$(LOC_CORNER) LOC_DEF=$(LAYOUT_DEF) LOC_SPEF=$(LAYOUT_SPEF) LOC_SDF=$(LOC_SDF) \
	  $(LAYOUT_RUN) scripts/loc_sdf.tcl > $(TEST_DIR)/loc_sdf.log 2>&1 || \
	  { tail -20 $(TEST_DIR)/loc_sdf.log; echo "no delays written, log in $(TEST_DIR)/loc_sdf.log"; exit 1; }
	$(call run_passes,loc_netlist_tb$(comma)loc_netlist_access $(LOC_NETLIST_SOURCES) +delays=layout,\
	  loc_netlist_layout,^launch on capture: 2 modes, .* all equal)
