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

# TIMING CHECKS
# Each run on the layout's delays writes every timing-check violation that the simulator finds
# (instance, check, time) to a report beside its log. scripts/timing_checks.py prints each one, and
# fails on any that tests/netlist/timing_checks_explained.tsv does not explain in writing, on a report
# whose count differs from the log's, and on a missing report.
TCHK_EXPLAINED = tests/netlist/timing_checks_explained.tsv
TCHK_CHECK = $(PYTHON) scripts/timing_checks.py --explained $(TCHK_EXPLAINED)
# $(call tchk_check,NAME): judge the report of the run whose log is $(TEST_DIR)/NAME.log
tchk_check = $(TCHK_CHECK) $(TEST_DIR)/$(1).tchk $(TEST_DIR)/$(1).log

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
loc-netlist-layout: private export SIM_TCHK_REPORT = $(TEST_DIR)/loc_netlist_layout.tchk
loc-netlist-layout: netlist-present loc-patterns
	@test -f "$(LAYOUT_DEF)" || { echo "no layout at $(LAYOUT_DEF)"; exit 1; }
	@test -f "$(LAYOUT_SPEF)" || { echo "no parasitics at '$(LAYOUT_SPEF)': give LAYOUT_SPEF"; exit 1; }
	LOC_CORNER=$(LOC_CORNER) LOC_DEF=$(LAYOUT_DEF) LOC_SPEF=$(LAYOUT_SPEF) LOC_SDF=$(LOC_SDF) \
	  $(LAYOUT_RUN) scripts/loc_sdf.tcl > $(TEST_DIR)/loc_sdf.log 2>&1 || \
	  { tail -20 $(TEST_DIR)/loc_sdf.log; echo "no delays written, log in $(TEST_DIR)/loc_sdf.log"; exit 1; }
	$(call run_passes,loc_netlist_tb$(comma)loc_netlist_access $(LOC_NETLIST_SOURCES) +delays=layout,\
	  loc_netlist_layout,^launch on capture: 2 modes, .* all equal)
	$(call tchk_check,loc_netlist_layout)

# BAD INPUT OF THE PERIOD
# The launch-on-capture run must capture one core period after the launch. The layout's delays at
# LOC_PERIOD_CORNER get one capture path stretched by tests/cases/loc_sdf_stretch.py, so that the data
# of LOC_PERIOD_FLOP reach it between LOC_PERIOD_SHORT_NS and LOC_PERIOD_LONG_NS after the launch edge
# (the periods of the 1 GHz grade and of the 900 MHz releases). The run with clk_core at the short
# period must fail on that flop alone, and the run at the long period must pass. The fast corner keeps
# every other path well inside 1.000 ns. NETLIST, SCAN_CHAINS, LAYOUT_DEF and LAYOUT_SPEF are given as
# for loc-netlist-layout. The runs take a folder of their own and 8 patterns in each mode, so that the
# bench shows every miss of the flop (it shows 20), and make -j 3 runs them side by side with the timing-check bad input below.
LOC_PERIOD_FLOP ?= u_release.r4_be[17]
LOC_PERIOD_PATTERNS ?= 8
LOC_PERIOD_BIT = $(shell $(PYTHON) scripts/loc_map.py --locate '$(LOC_PERIOD_FLOP)' $(SCAN_CHAINS))
LOC_PERIOD_CORNER ?= fast
LOC_PERIOD_SHORT_NS ?= 1.0
LOC_PERIOD_LONG_NS ?= 1.111
LOC_PERIOD_SDF = $(LOC_DIR)/$(FLOW_TOP)_$(LOC_PERIOD_CORNER)_stretched.sdf
LOC_PERIOD_SOURCES = $(filter-out $(BENCH_PERIODS),$(LOC_NETLIST_SOURCES))
# The bench's periods with clk_core at $(1) ns and clk_axi at twice that
loc_periods = +core_period_ns=$(1) +axi_period_ns=$(shell awk 'BEGIN { print 2 * $(1) }') \
  +tck_period_ns=$(TCK_PERIOD_NS) +shift_period_ns=$(SHIFT_PERIOD_NS)

.PHONY: loc-netlist-period-bad loc-netlist-period-short loc-netlist-period-long loc-netlist-period-window

$(LOC_PERIOD_SDF): THREADS = 3
$(LOC_PERIOD_SDF): netlist-present loc-patterns
	@test -f "$(LAYOUT_DEF)" || { echo "no layout at $(LAYOUT_DEF)"; exit 1; }
	@test -f "$(LAYOUT_SPEF)" || { echo "no parasitics at '$(LAYOUT_SPEF)': give LAYOUT_SPEF"; exit 1; }
	LOC_CORNER=$(LOC_PERIOD_CORNER) LOC_DEF=$(LAYOUT_DEF) LOC_SPEF=$(LAYOUT_SPEF) LOC_SDF=$(LOC_DIR)/$(FLOW_TOP)_$(LOC_PERIOD_CORNER).sdf \
	  $(LAYOUT_RUN) scripts/loc_sdf.tcl > $(TEST_DIR)/loc_period_sdf.log 2>&1 || \
	  { tail -20 $(TEST_DIR)/loc_period_sdf.log; echo "no delays written, log in $(TEST_DIR)/loc_period_sdf.log"; exit 1; }
	$(PYTHON) tests/cases/loc_sdf_stretch.py --flop '$(LOC_PERIOD_FLOP)' --periods $(LOC_PERIOD_SHORT_NS) $(LOC_PERIOD_LONG_NS) \
	  $(LOC_DIR)/$(FLOW_TOP)_$(LOC_PERIOD_CORNER).sdf $@ > $(TEST_DIR)/loc_period_stretch.log 2>&1 || \
	  { cat $(TEST_DIR)/loc_period_stretch.log; exit 1; }
	@cat $(TEST_DIR)/loc_period_stretch.log

# The two halves, which loc-netlist-period-bad calls in its folder. Every miss must name the flop, and
# every miss must be shown.
loc-netlist-period-short: private export SIM_SDF = loc_netlist_tb.dut=$(LOC_PERIOD_SDF)
loc-netlist-period-short: private export SIM_TCHK_REPORT = $(TEST_DIR)/loc_netlist_period_short.tchk
loc-netlist-period-short: $(LOC_PERIOD_SDF)
	$(call run_fails,loc_netlist_tb$(comma)loc_netlist_access $(LOC_PERIOD_SOURCES) $(call loc_periods,$(LOC_PERIOD_SHORT_NS)) \
	  +delays=layout,loc_netlist_period_short,^LOC MISS WP_(IN|EX)TEST pattern [0-9]+: \
	  $(LOC_PERIOD_BIT) $(subst [,\[,$(subst ],\],$(LOC_PERIOD_FLOP)))[^ ]* expected [01]$(comma) unloaded [01])
	@log=$(TEST_DIR)/loc_netlist_period_short.log; \
	if grep '^LOC MISS' $$log | grep -v -F ': $(LOC_PERIOD_BIT) $(LOC_PERIOD_FLOP)$$'; then \
	  echo "loc_netlist_period_short: misses of more than $(LOC_PERIOD_FLOP)"; exit 1; fi; \
	shown=$$(grep -c '^LOC MISS' $$log); \
	misses=$$(sed -n 's/.*launch on capture: \([0-9]*\) misses.*/\1/p' $$log); \
	test "$$shown" = "$$misses" || { echo "loc_netlist_period_short: $$misses misses, $$shown of them shown"; exit 1; }; \
	echo "loc_netlist_period_short: clk_core at $(LOC_PERIOD_SHORT_NS) ns, $$misses misses, all of $(LOC_PERIOD_FLOP)"
	$(call tchk_check,loc_netlist_period_short)

loc-netlist-period-long: private export SIM_SDF = loc_netlist_tb.dut=$(LOC_PERIOD_SDF)
loc-netlist-period-long: private export SIM_TCHK_REPORT = $(TEST_DIR)/loc_netlist_period_long.tchk
loc-netlist-period-long: $(LOC_PERIOD_SDF)
	$(call run_passes,loc_netlist_tb$(comma)loc_netlist_access $(LOC_PERIOD_SOURCES) $(call loc_periods,$(LOC_PERIOD_LONG_NS)) \
	  +delays=layout,loc_netlist_period_long,^launch on capture: 2 modes, .* all equal)
	$(call tchk_check,loc_netlist_period_long)

# BAD INPUT OF THE TIMING CHECKS
# The same capture path stretched to land inside the capture flop's setup window at the short
# period (midway between 0.99 and 1.01 times it), so that the simulator reports a violation there,
# which no line explains: the run's timing checks must fail and name the flop. The run's own compare
# is not judged here.
LOC_WINDOW_SDF = $(LOC_DIR)/$(FLOW_TOP)_$(LOC_PERIOD_CORNER)_in_window.sdf
LOC_WINDOW_MISS = ^TCHK MISS .*$(subst [,\[,$(subst ],\],$(LOC_PERIOD_FLOP)))
LOC_WINDOW_PERIODS = $(shell awk 'BEGIN { print 0.99 * $(LOC_PERIOD_SHORT_NS), 1.01 * $(LOC_PERIOD_SHORT_NS) }')

$(LOC_WINDOW_SDF): $(LOC_PERIOD_SDF)
	$(PYTHON) tests/cases/loc_sdf_stretch.py --flop '$(LOC_PERIOD_FLOP)' --periods $(LOC_WINDOW_PERIODS) --margin -1000 \
	  $(LOC_DIR)/$(FLOW_TOP)_$(LOC_PERIOD_CORNER).sdf $@ > $(TEST_DIR)/loc_window_stretch.log 2>&1 || \
	  { cat $(TEST_DIR)/loc_window_stretch.log; exit 1; }
	@cat $(TEST_DIR)/loc_window_stretch.log

loc-netlist-period-window: private export SIM_SDF = loc_netlist_tb.dut=$(LOC_WINDOW_SDF)
loc-netlist-period-window: private export SIM_TCHK_REPORT = $(TEST_DIR)/loc_netlist_period_window.tchk
loc-netlist-period-window: $(LOC_WINDOW_SDF)
	-$(NETLIST_SIM) loc_netlist_tb,loc_netlist_access $(LOC_PERIOD_SOURCES) $(call loc_periods,$(LOC_PERIOD_SHORT_NS)) \
	  +delays=layout > $(TEST_DIR)/loc_netlist_period_window.log 2>&1
	$(call expect_miss,$(call tchk_check,loc_netlist_period_window),$(TEST_DIR)/loc_netlist_period_window_tchk.log,$(LOC_WINDOW_MISS))

loc-netlist-period-bad:
	$(MAKE) --no-print-directory -j 3 loc-netlist-period-short loc-netlist-period-long loc-netlist-period-window \
	  TEST_DIR=$(TEST_DIR)/loc_period LOC_PATTERNS=$(LOC_PERIOD_PATTERNS)
	@echo "loc period: the stretched $(LOC_PERIOD_FLOP) failed with clk_core at $(LOC_PERIOD_SHORT_NS) ns and passed at $(LOC_PERIOD_LONG_NS) ns, and a stretch into its setup window failed the timing checks"
