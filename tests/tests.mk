# NETLIST SIMULATIONS AND LAYOUT FIGURES
# NETLIST, SCAN_CHAINS and LAYOUT_DEF default to the placed layout. For the final run, give the routed
# netlist, its chain list, DEF and SPEF on the command line, with FIGURES_STAGE=final.

FLOW_DIR ?= build/srob
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TEST_DIR ?= build/tests
NETLIST ?= $(FLOW_DIR)/place.v
SCAN_CHAINS ?= $(dir $(NETLIST))scan_chains.txt
LAYOUT_DEF ?= $(FLOW_DIR)/place.def
LAYOUT_SPEF ?=
FIGURES_STAGE ?= place
NETLIST_SIM ?= bash tools/sim_netlist.sh
LAYOUT_RUN ?= $(ROUTER_RUN)
comma := ,

# CLOCK PERIODS
# In ns, handed to every bench as plusargs. The benches have no defaults of their own and stop where
# one is missing. The defaults are those of the 900 MHz releases 1.0 to 1.2; the 1 GHz grade
# (release 1.3) runs with CORE_PERIOD_NS=1.0 AXI_PERIOD_NS=2.0. clk_axi is clk_core divided by two,
# so AXI_PERIOD_NS must be twice CORE_PERIOD_NS. Each period is a whole number of picoseconds.
CORE_PERIOD_NS ?= 1.111
AXI_PERIOD_NS ?= 2.222
TCK_PERIOD_NS ?= 20
SHIFT_PERIOD_NS ?= 10
BENCH_PERIODS = +core_period_ns=$(CORE_PERIOD_NS) +axi_period_ns=$(AXI_PERIOD_NS) +tck_period_ns=$(TCK_PERIOD_NS) \
  +shift_period_ns=$(SHIFT_PERIOD_NS)

# RELEASE OF THE EXPECTED VALUES
# The defaults serve releases 1.0 and 1.1. A later release gives on the command line its row of the
# interface note, the RTL that the SVF generator reads, its SVF folder, and its ID and IDCODE in hex.
# A grade that reads the values of another release names that release's row in PROCEDURES_NOTE_RELEASE
# (release 1.3, the 1 GHz grade, reads those of release 1.2). The SVF and STIL files are written for
# the clk_core period of PROCEDURES_PERIOD_NS, which follows CORE_PERIOD_NS, and for TCK_PERIOD_NS and
# SHIFT_PERIOD_NS.
PROCEDURES_RELEASE ?= 1.0
PROCEDURES_NOTE_RELEASE ?= $(PROCEDURES_RELEASE)
PROCEDURES_RTL ?= rtl
PROCEDURES_DIR ?= procedures
PROCEDURES_PERIOD_NS ?= $(CORE_PERIOD_NS)
ID_VALUE ?= 5A0B0100
IDCODE_VALUE ?= 15B0B001

# Vectors are kept apart for each SVF set, because make would take those of another set as up to
# date where their SVF files are older.
VECTORS_DIR = $(TEST_DIR)/vectors/$(notdir $(PROCEDURES_DIR))

.PHONY: netlist-checks netlist-checks-bad scan-shift scan-shift-bad xprop xprop-bad bist-netlist bist-netlist-bad \
  bench-periods-bad layout-figures layout-figures-bad

netlist-checks: scan-shift xprop bist-netlist tap-netlist ws-extest-netlist loc-netlist layout-figures
netlist-checks-bad: scan-shift-bad xprop-bad bist-netlist-bad tap-netlist-bad ws-extest-netlist-bad loc-netlist-bad procedures-check-bad test-procedures-bad layout-figures-bad \
  bench-periods-bad

# CELL MODELS
# The kit models only the RVT cells, so the LVT and SLVT names are made from them. Flop and latch
# outputs get 10 ps of delay. With zero delay, a flop behind a longer clock tree can take the data
# that its neighbour launched on the same edge, as Icarus Verilog does with these models.
CELL_SOURCES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
CELL_MODELS = $(TEST_DIR)/cells

$(CELL_MODELS)/cells.f: $(CELL_SOURCES) tests/tests.mk
	@test -n "$(CELL_SOURCES)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for source in $(CELL_SOURCES); do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $$source \
	      > $(CELL_MODELS)/$$(basename $$source .v)_$$flavour.v; \
	  done; \
	done
	ls $(CELL_MODELS)/*.v > $@

MACRO_MODELS = rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v
NETLIST_SOURCES = $$(cat $(CELL_MODELS)/cells.f) $(NETLIST)

netlist-present:
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST): run make place, or give NETLIST="; exit 1; }

.PHONY: netlist-present

# A run passes on exit 0 and its closing line; a failing run must end on a failure and name the fault.
define run_passes
	@mkdir -p $(TEST_DIR)
	$(NETLIST_SIM) $(strip $(1)) > $(TEST_DIR)/$(strip $(2)).log 2>&1 || \
	  { grep -E 'MISS|rror|atal' $(TEST_DIR)/$(strip $(2)).log | head -40; echo "$(strip $(2)) failed, log in $(TEST_DIR)/$(strip $(2)).log"; exit 1; }
	@grep -E '$(strip $(3))' $(TEST_DIR)/$(strip $(2)).log || { tail -20 $(TEST_DIR)/$(strip $(2)).log; echo "$(strip $(2)): no closing line"; exit 1; }
endef

define run_fails
	@mkdir -p $(TEST_DIR)
	@if $(NETLIST_SIM) $(strip $(1)) > $(TEST_DIR)/$(strip $(2)).log 2>&1; then \
	  echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -m 1 -E '$(strip $(3))' $(TEST_DIR)/$(strip $(2)).log || \
	  { tail -20 $(TEST_DIR)/$(strip $(2)).log; echo "$(strip $(2)): failed without the expected message"; exit 1; }
endef

# SCAN SHIFT
SCAN_BENCH = tests/netlist/scan_shift_tb.sv

scan-shift: netlist-present $(CELL_MODELS)/cells.f
	@test -f $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS)"; exit 1; }
	$(call run_passes,scan_shift_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(SCAN_BENCH) $(BENCH_PERIODS) +chains=$(SCAN_CHAINS),\
	  scan_shift,^scan shift: 16 chains .* passed)

# A chain list that states one flop too many for chain 5, and a run with chain input 9 stuck inside the block
scan-shift-bad: netlist-present $(CELL_MODELS)/cells.f
	@test -f $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(TEST_DIR)
	awk -f tests/cases/scan_chains_bad.awk $(SCAN_CHAINS) > $(TEST_DIR)/scan_chains_bad.txt
	$(call run_fails,scan_shift_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(SCAN_BENCH) $(BENCH_PERIODS) +chains=$(TEST_DIR)/scan_chains_bad.txt,\
	  scan_shift_bad_length,^SCAN MISS chain 5: [0-9]+ flops measured)
	@grep -m 1 -E '^SCAN MISS chain 5: the list gives length' $(TEST_DIR)/scan_shift_bad_length.log || \
	  { echo "scan_shift_bad_length: the list's own count was not checked"; exit 1; }
	$(call run_fails,scan_shift_tb$(comma)scan_stuck_input $(NETLIST_SOURCES) $(MACRO_MODELS) $(SCAN_BENCH) \
	  tests/cases/scan_stuck_input.sv $(BENCH_PERIODS) +chains=$(SCAN_CHAINS),scan_shift_bad_data,^SCAN MISS chain 9: [0-9]+ of [0-9]+ bits differ)

# X AFTER RESET
XPROP_BENCH = tests/netlist/xprop_tb.sv

XPROP_RUN = $(NETLIST_SOURCES) $(MACRO_MODELS) $(XPROP_BENCH) $(BENCH_PERIODS) +id=$(ID_VALUE) +idcode=$(IDCODE_VALUE)

xprop: netlist-present $(CELL_MODELS)/cells.f
	$(call run_passes,xprop_tb $(XPROP_RUN),xprop,^xprop: .* known)

# An open data pin on the egr_valid register, an open core reset, and tdo and AXI read data bit 8 stuck at 0
ID_STUCK = $(shell printf '%08x' $$((0x$(ID_VALUE) & ~0x100)))

xprop-bad: netlist-present $(CELL_MODELS)/cells.f
	$(call run_fails,xprop_tb$(comma)xprop_open_egress_valid $(XPROP_RUN) \
	  tests/cases/xprop_open_egress_valid.sv,xprop_bad_unknown,^X MISS egr_valid is x)
	$(call run_fails,xprop_tb$(comma)xprop_open_core_reset $(XPROP_RUN) \
	  tests/cases/xprop_open_core_reset.sv,xprop_bad_reset,^X MISS ready and credit outputs not low during the core reset)
	$(call run_fails,xprop_tb$(comma)xprop_stuck_test_outputs $(XPROP_RUN) \
	  tests/cases/xprop_stuck_test_outputs.sv,xprop_bad_values,^X MISS ID read after the power-up reset returned $(ID_STUCK))
	@grep -m 1 -E '^X MISS IDCODE after the power-up reset read 00000000' $(TEST_DIR)/xprop_bad_values.log || \
	  { echo "xprop_bad_values: the stuck tdo was not seen"; exit 1; }

# MEMORY BIST
# The bench replays mbist.svf of the tester's procedures (tests/tap.mk).
BIST_BENCH = tests/netlist/bist_tb.sv
BIST_VECTORS = $(VECTORS_DIR)/mbist.vec

bist-netlist: netlist-present $(CELL_MODELS)/cells.f procedures-check $(BIST_VECTORS)
	$(call run_passes,bist_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(BIST_BENCH) $(BENCH_PERIODS) +svf=$(BIST_VECTORS),\
	  bist_netlist,^memory BIST: all 14 macros passed)

# A payload macro with a cell stuck at 0, then a filter bank with a cell stuck at 1. Each run must fail
# at the SVF compare of its own macro's status bit, and flag no other macro.
define bist_fails
	$(call run_fails,bist_tb $(NETLIST_SOURCES) $(1) $(BIST_BENCH) $(BENCH_PERIODS) +svf=$(BIST_VECTORS) +stuck_macro=$(2).,$(4),\
	  ^SVF MISS mbist.svf line [0-9]+ bit $(5)$(comma) macro $(3) \($(2)\) failed)
	@test $$(grep -cE '^SVF MISS .*, macro [0-9]+ ' $(TEST_DIR)/$(4).log) -eq 1 || \
	  { grep '^SVF MISS' $(TEST_DIR)/$(4).log; echo "$(4): other macros flagged too"; exit 1; }
	@test $$(grep -c '^BIST MISS macro' $(TEST_DIR)/$(4).log) -eq 1 || \
	  { grep '^BIST MISS' $(TEST_DIR)/$(4).log; echo "$(4): other macros flagged too"; exit 1; }
endef

bist-netlist-bad: netlist-present $(CELL_MODELS)/cells.f procedures-check $(BIST_VECTORS)
	$(call bist_fails,rtl/models/fakeram_256x64.v tests/cases/fakeregfile_128x64_stuck.sv,u_payload_ram_5,5,bist_netlist_bad_payload,7)
	$(call bist_fails,tests/cases/fakeram_256x64_stuck.sv rtl/models/fakeregfile_128x64.v,u_filter_ram_2,12,bist_netlist_bad_filter,14)

# PERIODS NOT GIVEN
# A bench must stop at once where a period that it runs is missing or wrong, and not run on a default:
# scan shift without the shift period, xprop without the core period, the BIST without tck, and the
# serial access with clk_axi not twice clk_core.
bench-periods-bad: netlist-present $(CELL_MODELS)/cells.f
	$(call run_fails,scan_shift_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(SCAN_BENCH) $(filter-out +shift_period_ns=%,$(BENCH_PERIODS)) \
	  +chains=$(SCAN_CHAINS),bench_periods_bad_shift,^FATAL: .*CLOCK MISS no \+shift_period_ns given)
	$(call run_fails,xprop_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(XPROP_BENCH) $(filter-out +core_period_ns=%,$(BENCH_PERIODS)) \
	  +id=$(ID_VALUE) +idcode=$(IDCODE_VALUE),bench_periods_bad_core,^FATAL: .*CLOCK MISS no \+core_period_ns given)
	$(call run_fails,bist_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(BIST_BENCH) $(filter-out +tck_period_ns=%,$(BENCH_PERIODS)) \
	  +svf=$(BIST_VECTORS),bench_periods_bad_tck,^FATAL: .*CLOCK MISS no \+tck_period_ns given)
	$(call run_fails,ws_extest_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(WS_EXTEST_BENCH) \
	  $(filter-out +axi_period_ns=%,$(BENCH_PERIODS)) +axi_period_ns=$(CORE_PERIOD_NS) +svf=$(VECTORS_DIR)/tap.vec,\
	  bench_periods_bad_axi,^FATAL: .*CLOCK MISS \+axi_period_ns=[0-9.]+: clk_axi is clk_core divided by two)
	@echo "bench periods: the benches stopped without the shift, core and tck periods and on a wrong clk_axi period"

# LAYOUT FIGURES
layout-figures: THREADS = 4
layout-figures:
	@test -f $(LAYOUT_DEF) || { echo "no layout at $(LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(TEST_DIR)
	@FIGURES_DEF=$(LAYOUT_DEF) FIGURES_SPEF=$(LAYOUT_SPEF) FIGURES_STAGE=$(FIGURES_STAGE) \
	  $(LAYOUT_RUN) tests/layout_figures.tcl > $(TEST_DIR)/layout_figures.log 2>&1; \
	  status=$$?; \
	  grep -E '^(layout|cells|parasitics|PASS|MISS|FIGURE|NOT MEASURED|The skew)' $(TEST_DIR)/layout_figures.log; \
	  if [ $$status -ne 0 ]; then echo "layout figures failed, log in $(TEST_DIR)/layout_figures.log"; fi; \
	  exit $$status

# A small layout over the utilization target, mostly of SLVT cells, with no clock tree, read as final
layout-figures-bad: THREADS = 4
layout-figures-bad:
	@mkdir -p $(TEST_DIR)
	@if FIGURES_DEF=tests/cases/layout_figures_bad.def FIGURES_STAGE=final \
	    $(LAYOUT_RUN) tests/layout_figures.tcl > $(TEST_DIR)/layout_figures_bad.log 2>&1; then \
	  echo "layout figures passed a bad layout"; exit 1; fi
	@for rule in utilization slvt clocks; do \
	  grep -q "^MISS $$rule:" $(TEST_DIR)/layout_figures_bad.log || \
	    { cat $(TEST_DIR)/layout_figures_bad.log; echo "bad layout: no miss of $$rule"; exit 1; }; \
	done
	@echo "layout figures failed the bad layout on utilization, SLVT share and clocks"

include tests/tap.mk
include tests/loc.mk
