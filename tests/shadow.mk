# SHADOW MACROS OF RELEASE 1.4
# tests/shadow/srob_shadow.sv binds into each macro wrapper of build/lp/src a copy of the macro model,
# clocked by the ungated clk and fed from the macro's own pins. The gated macro must match its copy in
# contents and read data at every clk_core cycle. Read after lp/lp.mk and tests/tests.mk.

SHADOW_DIR ?= build/lp_shadow
SHADOW_CHECKER = tests/shadow/srob_shadow.sv
SHADOW_REPORT = srob_shadow_report
SHADOW_MACROS = 14
SHADOW_JOBS = 4
SHADOW_THREADS = 2
SHADOW_RUN = bash tests/shadow/run.sh

shadow_design = $(shell $(PYTHON) -c 'import json; design = json.load(open("lp/design.json")); $(1)')
SHADOW_RTL = $(call shadow_design,print(*design["files"]))
SHADOW_BENCH = $(call shadow_design,print(*design["bench"]["files"]))
SHADOW_CORE_PERIOD_NS = $(call shadow_design,print(*(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")))
SHADOW_AXI_PERIOD_NS = $(call shadow_design,print(*(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_axi")))

# The cell models, the SVF check and the vectors come from the main makefile, called with a test
# folder of our own. Release 1.4 replays the grade's SVF set, which the generator writes unchanged
# from release 1.4's RTL.
SHADOW_CELLS = $(SHADOW_DIR)/cells/cells.f
SHADOW_TEST_SETTINGS = TEST_DIR=$(SHADOW_DIR) PROCEDURES_RELEASE=1.4 PROCEDURES_RTL=$(LP_SOURCES)/rtl \
  PROCEDURES_DIR=procedures/release-1.3 ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001 \
  CORE_PERIOD_NS=$(SHADOW_CORE_PERIOD_NS) AXI_PERIOD_NS=$(SHADOW_AXI_PERIOD_NS)
SHADOW_VECTORS = $(SHADOW_DIR)/vectors/release-1.3/mbist.vec
SHADOW_BIST_PERIODS = +core_period_ns=$(SHADOW_CORE_PERIOD_NS) +axi_period_ns=$(SHADOW_AXI_PERIOD_NS) \
  +tck_period_ns=$(TCK_PERIOD_NS) +shift_period_ns=$(SHIFT_PERIOD_NS)

# Design sources of one run from folder $(1): cell models, macro models, RTL and the checker
shadow_sources = $$(cat $(SHADOW_CELLS)) $(addprefix $(1)/,$(MACRO_MODELS)) \
  $(addprefix $(1)/rtl/,$(notdir $(SHADOW_RTL))) $(SHADOW_CHECKER)

# Expected lines of a bench run at clk_core period $(1)
shadow_bench_expects = --expect "^BENCH PASS$$" --expect "clk_core period $(shell printf '%.3f' $(1)) ns$$" \
  --expect "^SHADOW PASS $(SHADOW_MACROS) macros"

.PHONY: lp-shadow lp-shadow-bad shadow-cells

lp-shadow lp-shadow-bad: export SHADOW_SIM = $(NETLIST_SIM)
lp-shadow lp-shadow-bad: export SIM_THREADS = $(SHADOW_THREADS)

shadow-cells: lp-sources
	@test -n "$(SHADOW_CORE_PERIOD_NS)" -a -n "$(SHADOW_AXI_PERIOD_NS)" || { echo "no clk_core or clk_axi period in lp/design.json"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SHADOW_CELLS) TEST_DIR=$(SHADOW_DIR)

# BENCH AND BIST
# Every bench run of lp/design.json at its clk_core period, and the memory BIST, each of which must
# also pass on its own closing line. The BIST run holds one slot of the pool throughout, and the
# bench runs share the rest. In the csr run the filter fault hook must set its bit equally often
# in the macro and in the shadow, for each fault that the run names.
lp-shadow: shadow-cells
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory procedures-check $(SHADOW_VECTORS) $(SHADOW_TEST_SETTINGS)
	@mkdir -p $(SHADOW_DIR)/runs
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("lp/design.json"))["bench"]["plusargs"]))' \
	  > $(SHADOW_DIR)/runs.txt
	@test $$(grep -c . $(SHADOW_DIR)/runs.txt) -gt 0 || { echo "no bench runs in lp/design.json"; exit 1; }
	@status=0; \
	$(SHADOW_RUN) $(SHADOW_DIR)/runs/bist.log --expect '^memory BIST: all $(SHADOW_MACROS) macros passed' \
	  --expect '^SHADOW PASS $(SHADOW_MACROS) macros' -- bist_tb,$(SHADOW_REPORT) $(call shadow_sources,$(LP_SOURCES)) \
	  $(BIST_BENCH) $(SHADOW_BIST_PERIODS) +svf=$(SHADOW_VECTORS) & \
	bist=$$!; \
	xargs -P $$(($(SHADOW_JOBS) - 1)) -L 1 sh -c '$(SHADOW_RUN) $(SHADOW_DIR)/runs/$${0#+test=}.log \
	  $(call shadow_bench_expects,$(SHADOW_CORE_PERIOD_NS)) -- srob_tb,$(SHADOW_REPORT) $(call shadow_sources,$(LP_SOURCES)) \
	  $(addprefix $(LP_SOURCES)/tb/,$(notdir $(SHADOW_BENCH))) +period_ns=$(SHADOW_CORE_PERIOD_NS) "$$0" "$$@"' \
	  < $(SHADOW_DIR)/runs.txt || status=1; \
	wait $$bist || status=1; \
	exit $$status
	@faults=$$(grep -m 1 '^+test=csr' $(SHADOW_DIR)/runs.txt | grep -oE '\+filter_fault_index2?=' | wc -l); \
	grep '^SHADOW HOOK' $(SHADOW_DIR)/runs/csr.log; \
	matched=$$(grep -cE '^SHADOW HOOK .*: armed 1 in the macro and 1 in the shadow, .* set ([1-9][0-9]*) times in the macro and \1 in the shadow$$' \
	  $(SHADOW_DIR)/runs/csr.log); \
	hooks=$$(grep -c '^SHADOW HOOK' $(SHADOW_DIR)/runs/csr.log); \
	test $$faults -gt 0 -a $$matched -eq $$faults -a $$hooks -eq $$faults || \
	  { echo "csr: $$faults faults named, $$hooks hooks armed, $$matched set alike in the macro and the shadow"; exit 1; }
	@echo "lp-shadow: $$(grep -c . $(SHADOW_DIR)/runs.txt) bench runs and the memory BIST passed with $(SHADOW_MACROS) shadow macros"

# GATES ON THE WRONG ENABLE
# The workload on copies of build/lp/src with a wrong gate enable. With header macro 0's write gate on
# the read cover it loses writes that its shadow takes, and with filter bank 3's gate on its write
# enable it loses reads. Each run must fail with a SHADOW MISS on its own macro, in the contents and
# in the read data, and on no other macro.
SHADOW_BAD_CASES = gates_header_write_on_read:u_header_ram_0:mem gates_filter_read_on_write:u_filter_ram_3:rd_out

lp-shadow-bad: shadow-cells
	@for case in $(SHADOW_BAD_CASES); do \
	  IFS=: read name macro what <<< "$$case"; \
	  sources=$(SHADOW_DIR)/bad/$$name/src; log=$(SHADOW_DIR)/bad/$$name/workload.log; \
	  rm -rf $$sources; mkdir -p $$sources; \
	  cp -r $(LP_SOURCES)/rtl $(LP_SOURCES)/tb $$sources/; \
	  patch -p1 --no-backup-if-mismatch -s -d $$sources < tests/cases/$$name.patch || exit 1; \
	  if $(SHADOW_RUN) $$log -- srob_tb,$(SHADOW_REPORT) $(call shadow_sources,$$sources) \
	      $(addprefix $$sources/tb/,$(notdir $(SHADOW_BENCH))) +period_ns=$(SHADOW_CORE_PERIOD_NS) +test=workload; then \
	    echo "lp-shadow-bad: the workload passed with $$name"; exit 1; fi; \
	  grep -m 1 -E "^SHADOW MISS [a-z_.]*\.$$macro: $$what" $$log || \
	    { echo "lp-shadow-bad: $$name failed without a SHADOW MISS on $$macro $$what"; exit 1; }; \
	  grep -E '^SHADOW FAIL 1 of $(SHADOW_MACROS) macros differed' $$log || \
	    { grep -E '^SHADOW (MISS|FAIL)' $$log; echo "lp-shadow-bad: $$name: other macros differed too"; exit 1; }; \
	done
	@echo "lp-shadow-bad: the shadows caught the lost writes of u_header_ram_0 and the lost reads of u_filter_ram_3"
