# MACRO CLOCK GATES OF RELEASE 1.4
# Two formal checks on the patched RTL of build/lp/src, run in Yosys, with the macro models and the
# kit's cells read as boxes. The proof shows that each macro clock pin's enable implies the enable of
# the clock gate that drives the pin. The equivalence shows that nothing outside the macro wrappers
# and the covering enables differs from release 1.2, and that inside each wrapper only the clock pins
# do. Read after lp/lp.mk and tests/tests.mk.

GATES_DIR ?= build/lp_formal
GATES_JOBS = 4
GATES_PINS = 24
GATES_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib*)))
GATES_NEW_INPUTS = srob_ram_1r1w_128x64:scan_en,rd_gate_en,wr_gate_en srob_ram_sp_256x64:scan_en,gate_en
gates_libs_check = @test $(words $(GATES_LIBS)) = 5 || { echo "$@: kit libraries missing in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }

gates_files = $(addprefix $(1)/rtl/,$(notdir $(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' lp/design.json)))

# Copy of the patched sources with one case applied: $(call gates_copy,PATCH,FOLDER)
define gates_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(LP_SOURCES)/rtl $(2)/
	patch -p1 --no-backup-if-mismatch -s -d $(2) < $(1) || { echo "$(1) does not apply"; exit 1; }
endef

.PHONY: lp-gate-proof lp-gate-proof-bad lp-rtl-equiv lp-rtl-equiv-bad

# GATE ENABLES
# One sby task for each macro clock pin, proved by induction, on srob flattened. The probes are
# attached after flattening, so the RTL holds no assertion. The pins that must fail are given as
# instance:clock, and every other pin must be proved: $(call gate_proof,SOURCES,OUT,PINS)
define gate_proof
	$(gates_libs_check)
	rm -rf $(2)
	mkdir -p $(2)
	FORMAL_LIBS='$(GATES_LIBS)' FORMAL_BOXES='$(addprefix $(1)/,$(MACRO_MODELS))' \
	  FORMAL_FILES='$(call gates_files,$(1))' FORMAL_TOP=srob FORMAL_OUT=$(2) \
	  yosys -q -l $(2)/prep.log -c tests/formal/gate_prep.tcl > /dev/null || \
	  { tail -20 $(2)/prep.log; echo "$@: the design was not read"; exit 1; }
	set -o pipefail; $(PYTHON) tests/formal/gate_proof.py --out $(2) --harness tests/formal/gate_harness.sv \
	  --pins $(GATES_PINS) --jobs $(GATES_JOBS) --expect-failed $(3) | tee $(2)/gates.txt
endef

lp-gate-proof: lp-sources
	$(call gate_proof,$(LP_SOURCES),$(GATES_DIR)/gates,)

# Header macro 0's write gate on the read cover must fail that pin alone.
lp-gate-proof-bad: lp-sources
	$(call gates_copy,tests/cases/gates_header_write_on_read.patch,$(GATES_DIR)/gates_bad_src)
	$(call gate_proof,$(GATES_DIR)/gates_bad_src,$(GATES_DIR)/gates_bad,u_header_ram_0:wclk)
	@echo "lp-gate-proof-bad: the proof failed on u_header_ram_0's write clock alone"

# EQUIVALENCE WITH RELEASE 1.2
# Three comparisons of release 1.2's patched RTL with release 1.4's: srob with both wrappers as boxes,
# then each wrapper with its macro and clock gates as boxes. Registers and boxes are cut, so each is
# combinational. The new wrapper inputs of release 1.4 are left out, and so are the macro clock pins.
# $(call rtl_equiv,SOURCES,OUT)
rtl_equiv = $(PYTHON) tests/formal/rtl_equiv.py --gold $(METAL_SOURCES) --gold-list grade/design.json \
  --gate $(1) --gate-list lp/design.json --models $(MACRO_MODELS) --libs $(GATES_LIBS) \
  --new-inputs $(GATES_NEW_INPUTS) --jobs $(GATES_JOBS) --out $(2)

lp-rtl-equiv: lp-sources
	$(gates_libs_check)
	rm -rf $(GATES_DIR)/equiv
	mkdir -p $(GATES_DIR)/equiv
	set -o pipefail; $(call rtl_equiv,$(LP_SOURCES),$(GATES_DIR)/equiv) | tee $(GATES_DIR)/equiv/equiv.txt

# The header macros' read enables on the read cover must leave both pins unproven.
lp-rtl-equiv-bad: lp-sources
	$(gates_libs_check)
	$(call gates_copy,tests/cases/gates_header_read_pin_on_cover.patch,$(GATES_DIR)/equiv_bad_src)
	rm -rf $(GATES_DIR)/equiv_bad
	mkdir -p $(GATES_DIR)/equiv_bad
	@if $(call rtl_equiv,$(GATES_DIR)/equiv_bad_src,$(GATES_DIR)/equiv_bad) > $(GATES_DIR)/equiv_bad/equiv.txt 2>&1; then \
	  cat $(GATES_DIR)/equiv_bad/equiv.txt; echo "$@: the changed read enables passed"; exit 1; fi
	@cat $(GATES_DIR)/equiv_bad/equiv.txt
	@grep -q '^srob: unproven u_header_ram_0.rd_en$$' $(GATES_DIR)/equiv_bad/equiv.txt && \
	  grep -q '^srob: unproven u_header_ram_1.rd_en$$' $(GATES_DIR)/equiv_bad/equiv.txt || \
	  { echo "$@: failed without the two header read enables"; exit 1; }
	@echo "$@: the equivalence failed on both header read enables"
