# ALLOCATE WAIT TESTS OF RELEASES 1.5 AND 1.6
# The tests of the allocate wait run on each mended release at its own clk_core period, and some of
# them on the RTL of releases 1.2 and 1.4 with the same patched bench, which must fail them. Read
# after mend/mend.mk and tests/metal.mk.

MEND_BENCH_DIR = $(TEST_DIR)/mend_bench
MEND_BENCH_TESTS = notice_latency notice_stream notice_same_line notice_line_mix notice_deferred notice_pending \
  notice_clears notice_hold_scope notice_way_reuse
MEND_BENCH_THREADS = 2
MEND_BENCH_JOBS = 4

# notice_deferred needs a parity error in way 1 of one set (bit 40 is bit 8 of the way's tag)
MEND_PLUSARGS_notice_deferred = +filter_fault_index=617 +filter_fault_bit=40

# The notices run of the sign-off's bench, with six of these tests after its own, can be run here
# with make mend-bench MEND_BENCH_TESTS=notices.
MEND_PLUSARGS_notices = +notice_rate

mend_core_period = $(shell $(PYTHON) -c 'import json, sys; \
  print(*(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"))' $(1))

MEND_PERIOD_NS = $(call mend_core_period,mend/design.json)
MEND_1G_PERIOD_NS = $(call mend_core_period,mend/design_1g.json)
MEND_METAL_PERIOD_NS = $(call mend_core_period,$(METAL_DESIGN))
MEND_LP_PERIOD_NS = $(call mend_core_period,lp/design.json)

# One test: RTL and macro models from folder $(1), bench from folder $(2), test $(3), clk_core period
# $(4), log $(5). The exit status and the run time close the log.
mend_run = start=$$(date +%s); \
  SIM_THREADS=$(MEND_BENCH_THREADS) $(NETLIST_SIM) srob_tb $$(cat $(CELL_MODELS)/cells.f) $(addprefix $(1)/,$(MACRO_MODELS)) \
    $(addprefix $(1)/rtl/,$(call metal_files,rtl)) $(addprefix $(2)/tb/,$(call metal_files,bench)) \
    +test=$(3) +period_ns=$(4) $(MEND_PLUSARGS_$(3)) > $(5) 2>&1; \
  echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(5)

# Each log is one simulation, and a sub-make runs them MEND_BENCH_JOBS at a time.
$(MEND_BENCH_DIR)/release_1.5_%.log: mend-bench-force
	@$(call mend_run,$(MEND_SOURCES),$(MEND_SOURCES),$*,$(MEND_PERIOD_NS),$@)

$(MEND_BENCH_DIR)/release_1.6_%.log: mend-bench-force
	@$(call mend_run,$(MEND_1G_SOURCES),$(MEND_1G_SOURCES),$*,$(MEND_1G_PERIOD_NS),$@)

$(MEND_BENCH_DIR)/old_release_1.2_%.log: mend-bench-force
	@$(call mend_run,$(METAL_SOURCES),$(MEND_SOURCES),$*,$(MEND_METAL_PERIOD_NS),$@)

$(MEND_BENCH_DIR)/old_release_1.4_%.log: mend-bench-force
	@$(call mend_run,$(LP_SOURCES),$(MEND_SOURCES),$*,$(MEND_LP_PERIOD_NS),$@)

.PHONY: mend-bench mend-bench-old mend-bench-force

mend-bench-force: ;

mend-bench: mend-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(MEND_BENCH_DIR)
	@test -n "$(MEND_PERIOD_NS)" -a -n "$(MEND_1G_PERIOD_NS)" || { echo "mend_bench: no clk_core period in the design files"; exit 1; }
	@rm -f $(foreach release,1.5 1.6,$(foreach test,$(MEND_BENCH_TESTS),$(MEND_BENCH_DIR)/release_$(release)_$(test).log))
	@$(MAKE) --no-print-directory -j $(MEND_BENCH_JOBS) \
	  $(foreach release,1.5 1.6,$(foreach test,$(MEND_BENCH_TESTS),$(MEND_BENCH_DIR)/release_$(release)_$(test).log))
	@status=0; \
	for run in 1.5:$(MEND_PERIOD_NS) 1.6:$(MEND_1G_PERIOD_NS); do \
	  release=$${run%%:*}; \
	  period=$$(printf '%.3f' $${run#*:}); \
	  for test in $(MEND_BENCH_TESTS); do \
	    log=$(MEND_BENCH_DIR)/release_$${release}_$$test.log; \
	    if grep -q '^exit 0 ' $$log && grep -q '^BENCH PASS$$' $$log && grep -q "clk_core period $$period ns$$" $$log; then \
	      echo "mend_bench release $$release $$test at $$period ns: BENCH PASS $$(grep '^exit' $$log | sed 's/^exit 0 //')"; \
	      grep '^FIGURE' $$log | sed 's/^/  /'; \
	    else \
	      grep -E '^BENCH|rror|atal' $$log | head -40; \
	      echo "mend_bench release $$release $$test at $$period ns failed, log in $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# RELEASES 1.2 AND 1.4 AGAINST THE TESTS
# An allocate notice of any line holds release in both, from the head of the queue to its write.
# - notice_latency: the write of a store whose last flit comes 1 to 8 edges after the notice leaves late.
# - notice_stream and notice_line_mix: a stream of allocates holds the stores back, so they leave late
#   and the ingress falls below a store every three cycles.
# - notice_same_line: a store to the allocated line whose last flit comes one edge after the notice is
#   held until the write and then hits, where released at once it would have missed and left ahead of
#   the credit.
# - notice_deferred: the allocate also waits for the entries of its line made while it stands at the
#   head, so in the set with the parity error they commit before its credit.
# Each run must end in BENCH FAIL with its own miss, and every miss must be one of those below. The
# other four tests are not run here. Both releases pass three of them: they also stop release for an
# older entry of the allocated line (notice_pending), their release stop on every allocate keeps the
# clears from building up (notice_clears), and they hold no invalidation for a notice, while a store
# held for the allocate's write gets its invalidation 5 edges after the credit (notice_hold_scope).
# They serve every clear ahead of every notice, so in notice_way_reuse an allocate into a freed way
# waits behind every queued clear, and both fail its credit check.
MEND_OLD_TESTS = notice_latency notice_stream notice_same_line notice_line_mix notice_deferred
MEND_OLD_LATENCY_MISS = ^BENCH ERROR edge [0-9]+: last flit at offset \+[0-9]+ from the allocate notice: write [0-9]+ edges after the last flit
MEND_OLD_STREAM_MISS = ^BENCH ERROR edge [0-9]+: [0-9]+ of [0-9]+ stores left more than 8 edges after they were ready while the device allocated
MEND_OLD_RATE_MISS = ^BENCH ERROR edge [0-9]+: [0-9.]+ cycles per store at the ingress while the device allocated
MEND_OLD_SAME_LINE_MISS = ^BENCH ERROR edge [0-9]+: offset \+[0-9]+: store to line [0-9a-f]+ hit, so it was held
MEND_OLD_MIX_MISS = ^BENCH ERROR edge [0-9]+: [0-9]+ of [0-9]+ cold stores left more than 8 edges after they were ready
MEND_OLD_DEFERRED_MISS = ^BENCH ERROR edge [0-9]+: parity offset [-+][0-9]+: entry of line [0-9a-f]+ made while the allocate stood at the head

mend-bench-old: mend-sources $(CELL_MODELS)/cells.f
	@mkdir -p $(MEND_BENCH_DIR)
	@test -n "$(MEND_METAL_PERIOD_NS)" -a -n "$(MEND_LP_PERIOD_NS)" || { echo "mend_bench_old: no clk_core period in the design files"; exit 1; }
	@rm -f $(foreach release,1.2 1.4,$(foreach test,$(MEND_OLD_TESTS),$(MEND_BENCH_DIR)/old_release_$(release)_$(test).log))
	@$(MAKE) --no-print-directory -j $(MEND_BENCH_JOBS) \
	  $(foreach release,1.2 1.4,$(foreach test,$(MEND_OLD_TESTS),$(MEND_BENCH_DIR)/old_release_$(release)_$(test).log))
	@status=0; \
	for run in 1.2:$(MEND_METAL_PERIOD_NS) 1.4:$(MEND_LP_PERIOD_NS); do \
	  release=$${run%%:*}; \
	  period=$$(printf '%.3f' $${run#*:}); \
	  for test in $(MEND_OLD_TESTS); do \
	    log=$(MEND_BENCH_DIR)/old_release_$${release}_$$test.log; \
	    case $$test in \
	      notice_latency) miss='$(MEND_OLD_LATENCY_MISS)'; allowed="$$miss";; \
	      notice_stream) miss='$(MEND_OLD_STREAM_MISS)'; allowed="$$miss|$(MEND_OLD_RATE_MISS)";; \
	      notice_same_line) miss='$(MEND_OLD_SAME_LINE_MISS)'; allowed="$$miss";; \
	      notice_deferred) miss='$(MEND_OLD_DEFERRED_MISS)'; allowed="$$miss";; \
	      *) miss='$(MEND_OLD_MIX_MISS)'; allowed="$$miss|$(MEND_OLD_RATE_MISS)";; \
	    esac; \
	    if grep -q '^exit 0 ' $$log || grep -q '^BENCH PASS' $$log; then \
	      echo "mend_bench_old release $$release $$test: passed, log in $$log"; status=1; \
	    elif ! grep -q '^BENCH FAIL' $$log || ! grep -q "clk_core period $$period ns$$" $$log; then \
	      tail -20 $$log; echo "mend_bench_old release $$release $$test: no verdict at $$period ns, log in $$log"; status=1; \
	    elif ! grep -q -E "$$miss" $$log; then \
	      grep '^BENCH' $$log | head -20; echo "mend_bench_old release $$release $$test: failed without the expected miss, log in $$log"; status=1; \
	    elif grep '^BENCH ERROR' $$log | grep -v -E "$$allowed"; then \
	      echo "mend_bench_old release $$release $$test: failed on more than the allocate wait, log in $$log"; status=1; \
	    else \
	      echo "mend_bench_old release $$release $$test at $$period ns: BENCH FAIL with $$(grep -c '^BENCH ERROR' $$log) misses, $$(grep '^exit' $$log | sed 's/^exit [0-9]* //')"; \
	      grep -m 1 -E "$$miss" $$log | sed 's/^/  /'; \
	      grep '^FIGURE' $$log | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	exit $$status
