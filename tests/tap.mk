# TAP PROCEDURES AND THEIR NETLIST RUNS
# procedures/ holds the generated SVF files for the tester, and a folder of its own for each later
# release whose files differ. The benches replay them through vectors that scripts/svf_vectors.py
# writes at build time.

TEST_PROCEDURES_DIR ?= $(FLOW_DIR)/handoff/test

# The generator's release, RTL and periods: the IDCODE row of the interface note, the clk_core period of
# the BIST wait and the STIL at-speed frames, tck and the shift
PROCEDURES_SVF_ARGS = --release $(PROCEDURES_RELEASE) --note-release $(PROCEDURES_NOTE_RELEASE) --rtl $(PROCEDURES_RTL) \
  --core-period-ns $(PROCEDURES_PERIOD_NS) --tck-period-ns $(TCK_PERIOD_NS)
# The release as the generator names it in its messages
PROCEDURES_RELEASE_SHOWN = $(PROCEDURES_RELEASE)$(if $(filter-out $(PROCEDURES_RELEASE),$(PROCEDURES_NOTE_RELEASE)),$(comma) read as release $(PROCEDURES_NOTE_RELEASE))
PROCEDURES_SCAN_ARGS = --rtl $(PROCEDURES_RTL) --core-period-ns $(PROCEDURES_PERIOD_NS) --shift-period-ns $(SHIFT_PERIOD_NS)

# IDCODE as the SVF files and the interface note write it, and with bit 1 set for the bad inputs
IDCODE_SVF = $(shell printf '%08X' $$((0x$(IDCODE_VALUE))))
IDCODE_SVF_BAD = $(shell printf '%08X' $$((0x$(IDCODE_VALUE) | 2)))
IDCODE_NOTE = $(shell printf '0x%04X_%04X' $$((0x$(IDCODE_VALUE) >> 16)) $$((0x$(IDCODE_VALUE) & 0xFFFF)))
IDCODE_NOTE_BAD = $(shell printf '0x%04X_%04X' $$((0x$(IDCODE_VALUE) >> 16)) $$((0x$(IDCODE_VALUE) & 0xFFFF | 2)))

TAP_PROCEDURES = idcode bypass wir_ws_bypass wir_ws_extest wir_wp_extest wir_wp_intest
WS_EXTEST_BENCH = tests/netlist/ws_extest_tb.sv
WS_EXTEST_RUN = $(NETLIST_SOURCES) $(MACRO_MODELS) $(WS_EXTEST_BENCH) $(BENCH_PERIODS) +svf=$(VECTORS_DIR)/ws_extest.vec \
  +pins=$(PROCEDURES_DIR)/ws_extest_pins.txt

.PHONY: procedures-check procedures-check-all procedures-check-bad tap-netlist tap-netlist-bad ws-extest-netlist ws-extest-netlist-bad \
  test-procedures test-procedures-bad

# GENERATED FILES AGAINST THE COMMITTED ONES
# The folders of later releases inside procedures/ are left out of the comparison.
procedures-check:
	@mkdir -p $(TEST_DIR)
	rm -rf $(TEST_DIR)/procedures
	$(PYTHON) scripts/tap_procedures.py svf $(PROCEDURES_SVF_ARGS) $(TEST_DIR)/procedures
	@diff -r --exclude='release-*' $(PROCEDURES_DIR) $(TEST_DIR)/procedures > $(TEST_DIR)/procedures.diff || \
	  { head -20 $(TEST_DIR)/procedures.diff; echo "$(PROCEDURES_DIR) differs from what the generator writes now"; exit 1; }
	@echo "procedures: $(PROCEDURES_DIR) matches the generator"

# Every committed set against the generator, each with the RTL of its release and its clk_core period:
# folder, release, RTL, period in ns and, optionally, the release whose row of the interface note it
# reads. Release 1.3 is the 1 GHz grade of release 1.2 and has a row of its own. Releases 1.4 to 1.6
# have rows of their own too, and the generator writes release 1.2's files for release 1.5 and
# release 1.3's for releases 1.4 and 1.6.
PROCEDURES_SETS = procedures:1.0:rtl:1.111 procedures/release-1.2:1.2:$(METAL_SOURCES)/rtl:1.111 \
  procedures/release-1.3:1.3:$(METAL_SOURCES)/rtl:1.0 procedures/release-1.3:1.4:$(LP_SOURCES)/rtl:1.0 \
  procedures/release-1.2:1.5:$(MEND_SOURCES)/rtl:1.111 procedures/release-1.3:1.6:$(MEND_1G_SOURCES)/rtl:1.0

procedures-check-all: metal-sources lp-sources mend-sources
	for set in $(PROCEDURES_SETS); do \
	  IFS=: read folder release rtl period note <<< "$$set"; \
	  $(MAKE) --no-print-directory procedures-check PROCEDURES_DIR=$$folder PROCEDURES_RELEASE=$$release \
	    PROCEDURES_NOTE_RELEASE=$${note:-$$release} PROCEDURES_RTL=$$rtl PROCEDURES_PERIOD_NS=$$period \
	    TEST_DIR=$(TEST_DIR)/release-$$release || exit 1; \
	done

# An interface note whose IDCODE has bit 1 set wherever it gives the release's value, and a committed copy
# with one bit of ws_extest.svf changed
procedures-check-bad:
	@mkdir -p $(TEST_DIR)
	sed 's/$(IDCODE_NOTE)/$(IDCODE_NOTE_BAD)/' doc/interface.rst > $(TEST_DIR)/interface_bad.rst
	@if $(PYTHON) scripts/tap_procedures.py svf $(PROCEDURES_SVF_ARGS) \
	    --interface $(TEST_DIR)/interface_bad.rst $(TEST_DIR)/procedures_bad \
	    > $(TEST_DIR)/procedures_bad.log 2>&1; then echo "the generator took an IDCODE that the RTL does not have"; exit 1; fi
	@grep 'IDCODE: RTL $(IDCODE_SVF), interface note $(IDCODE_SVF_BAD) (release $(PROCEDURES_RELEASE_SHOWN))' \
	    $(TEST_DIR)/procedures_bad.log || \
	  { cat $(TEST_DIR)/procedures_bad.log; echo "the generator failed without naming the IDCODE"; exit 1; }
	rm -rf $(TEST_DIR)/procedures_stale
	cp -r $(PROCEDURES_DIR) $(TEST_DIR)/procedures_stale
	sed -i '0,/TDO (0AAA/s//TDO (0AAB/' $(TEST_DIR)/procedures_stale/ws_extest.svf
	@if $(MAKE) --no-print-directory procedures-check PROCEDURES_DIR=$(TEST_DIR)/procedures_stale \
	    > $(TEST_DIR)/procedures_stale.log 2>&1; then echo "procedures-check passed a changed file"; exit 1; fi
	@grep 'differs from what the generator writes now' $(TEST_DIR)/procedures_stale.log
	@echo "procedures-check failed on a wrong IDCODE and on a changed file"

# SVF TO VECTORS
$(VECTORS_DIR)/%.vec: $(PROCEDURES_DIR)/%.svf scripts/svf_vectors.py
	@mkdir -p $(VECTORS_DIR)
	$(PYTHON) scripts/svf_vectors.py -o $@ $<

$(VECTORS_DIR)/tap.vec: $(TAP_PROCEDURES:%=$(PROCEDURES_DIR)/%.svf) scripts/svf_vectors.py
	@mkdir -p $(VECTORS_DIR)
	$(PYTHON) scripts/svf_vectors.py -o $@ $(filter %.svf,$^)

# IDCODE, BYPASS AND THE WIR LOADS
# The WS_EXTEST bench runs them with the core in reset and no pin file.
tap-netlist: netlist-present $(CELL_MODELS)/cells.f procedures-check $(VECTORS_DIR)/tap.vec
	$(call run_passes,ws_extest_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(WS_EXTEST_BENCH) $(BENCH_PERIODS) +svf=$(VECTORS_DIR)/tap.vec,\
	  tap_netlist,^SVF replay passed)

# idcode.svf expecting bit 1 of the IDCODE set
tap-netlist-bad: netlist-present $(CELL_MODELS)/cells.f
	@mkdir -p $(TEST_DIR)/idcode_bad
	sed 's/TDO ($(IDCODE_SVF))/TDO ($(IDCODE_SVF_BAD))/' $(PROCEDURES_DIR)/idcode.svf > $(TEST_DIR)/idcode_bad/idcode.svf
	$(PYTHON) scripts/svf_vectors.py -o $(TEST_DIR)/idcode_bad/idcode.vec $(TEST_DIR)/idcode_bad/idcode.svf
	$(call run_fails,ws_extest_tb $(NETLIST_SOURCES) $(MACRO_MODELS) $(WS_EXTEST_BENCH) $(BENCH_PERIODS) \
	  +svf=$(TEST_DIR)/idcode_bad/idcode.vec,tap_netlist_bad,^SVF MISS idcode.svf line [0-9]+ bit 1: tdo 0$(comma) expected 1)

# WS_EXTEST
ws-extest-netlist: netlist-present $(CELL_MODELS)/cells.f procedures-check $(VECTORS_DIR)/ws_extest.vec
	$(call run_passes,ws_extest_tb $(WS_EXTEST_RUN),ws_extest_netlist,^WS_EXTEST: 973 cells)
	@grep -E '^SVF replay' $(TEST_DIR)/ws_extest_netlist.log

# The capture input of one input cell held at 0 must fail that cell's tdo bit alone. The stored value of
# one output cell held at 0 must show first at its own pin, counted from tdi.
ws-extest-netlist-bad: netlist-present $(CELL_MODELS)/cells.f procedures-check $(VECTORS_DIR)/ws_extest.vec
	$(call run_fails,ws_extest_tb$(comma)ws_extest_stuck_capture $(WS_EXTEST_RUN) tests/cases/ws_extest_stuck_capture.sv,\
	  ws_extest_netlist_bad_capture,^SVF MISS ws_extest.svf line [0-9]+ bit 688$(comma) WBR cell 284 dev_ntc_addr\[17\])
	@test $$(grep -c '^SVF MISS' $(TEST_DIR)/ws_extest_netlist_bad_capture.log) -eq 1 || \
	  { grep '^SVF MISS' $(TEST_DIR)/ws_extest_netlist_bad_capture.log; echo "ws_extest_netlist_bad_capture: other bits failed too"; exit 1; }
	$(call run_fails,ws_extest_tb$(comma)ws_extest_stuck_output $(WS_EXTEST_RUN) tests/cases/ws_extest_stuck_output.sv,\
	  ws_extest_netlist_bad_output,^WS_EXTEST MISS pin egr_data\[300\] \(WBR cell 760\))
	@grep -m 1 '^WS_EXTEST MISS pin' $(TEST_DIR)/ws_extest_netlist_bad_output.log | grep -q 'egr_data\[300\]' || \
	  { echo "ws_extest_netlist_bad_output: the first failing pin is not the broken cell"; exit 1; }

# FILES FOR THE TESTER
test-procedures: procedures-check
	@test -f $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(TEST_PROCEDURES_DIR)
	$(PYTHON) scripts/tap_procedures.py scan $(PROCEDURES_SCAN_ARGS) $(SCAN_CHAINS) $(TEST_PROCEDURES_DIR)/srob_scan.stil
	cp $(PROCEDURES_DIR)/*.svf $(PROCEDURES_DIR)/ws_extest_pins.txt $(TEST_PROCEDURES_DIR)/
	@ls $(TEST_PROCEDURES_DIR)

# A chain list that states one flop too many for chain 5
test-procedures-bad:
	@test -f $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(TEST_DIR)
	awk -f tests/cases/scan_chains_bad.awk $(SCAN_CHAINS) > $(TEST_DIR)/scan_chains_bad.txt
	@if $(PYTHON) scripts/tap_procedures.py scan $(PROCEDURES_SCAN_ARGS) $(TEST_DIR)/scan_chains_bad.txt $(TEST_DIR)/srob_scan_bad.stil \
	    > $(TEST_DIR)/test_procedures_bad.log 2>&1; then echo "the scan procedure took a wrong chain length"; exit 1; fi
	@grep 'chain 5 gives length' $(TEST_DIR)/test_procedures_bad.log || \
	  { cat $(TEST_DIR)/test_procedures_bad.log; echo "the scan procedure failed without naming chain 5"; exit 1; }
