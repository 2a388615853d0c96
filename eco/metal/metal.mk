# RELEASE 1.2 SOURCES
# Release 1.1's patches of eco/ come first, then those of eco/metal/, on a copy of rtl/ and tb/.
METAL_DIR ?= build/metal
METAL_SOURCES = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch))

$(METAL_DIR)/sources.stamp: flow-force
	$(call write_stamp,$(METAL_PATCHES) $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)),METAL_PATCHES=$(METAL_PATCHES))

$(METAL_SOURCES)/patched: $(METAL_DIR)/sources.stamp
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(METAL_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

metal-sources: $(METAL_SOURCES)/patched

# SYNTHESIS OF THE PATCHED SOURCES
# Release 1.0's script and settings. The netlist is the reference of the equivalence checks only,
# since the layout takes the change on spare cells.
METAL_FLOW = FLOW_DIR=$(METAL_DIR) FLOW_RTL_LIST=eco/metal/design.json
METAL_SIGNOFF_CONFIG = signoff/srob_metal.toml

metal-synth: $(METAL_SOURCES)/patched
	$(MAKE) --no-print-directory synth $(METAL_FLOW)

.PHONY: metal-sources metal-synth

# The layout stages below are the ECO's own, as in eco/eco.mk.
ifneq ($(FLOW_DIR),$(METAL_DIR))

# LAYOUT ECO
# The start is the final database of release 1.1. eco/metal/spares.tsv connects spare cells of its
# clusters to existing nets, and only the nets whose pins change are routed again.
METAL_START = $(ECO_DIR)/final/$(FLOW_TOP)
METAL_PATCH = eco/metal/spares.tsv
METAL_FINAL = $(METAL_DIR)/final/$(FLOW_TOP)

$(METAL_DIR)/route.stamp: flow-force
	$(call write_stamp,$(METAL_START).def $(METAL_PATCH) flow/setup.tcl flow/metal_eco.tcl $(FLOW_SDC_FILES),)

$(METAL_FINAL).def: $(METAL_DIR)/route.stamp $(ECO_FINAL).def
	@mkdir -p $(METAL_DIR)/final
	FLOW_DIR=$(METAL_DIR) METAL_START_DB=$(METAL_START).odb METAL_START_SPEF=$(METAL_START).spef METAL_PATCH=$(METAL_PATCH) \
	  $(ROUTER_RUN) flow/metal_eco.tcl > $(METAL_DIR)/route.log 2>&1 || { tail -40 $(METAL_DIR)/route.log; exit 1; }
	cp $(ECO_DIR)/scan_chains.txt $(METAL_DIR)/scan_chains.txt
	grep '^metal:' $(METAL_DIR)/route.log

$(METAL_DIR)/gds.stamp: $(METAL_DIR)/route.stamp flow-force
	$(call write_stamp,$(METAL_DIR)/route.stamp flow/gds.py,)

$(METAL_FINAL).gds: $(METAL_FINAL).def $(METAL_DIR)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL_FINAL).def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd macros="$(FLOW_MACROS)" > $(METAL_DIR)/gds.log 2>&1 || { tail -20 $(METAL_DIR)/gds.log; exit 1; }

metal-layout: $(METAL_FINAL).gds

.PHONY: metal-layout


# PATHS THROUGH THE CHANGED LOGIC
# Worst setup at SS and hold at FF in each mode, before (release 1.1) and after, to the changed
# registers, to the read data port whose register output gained a load, and through each net that
# gained a spare's input.
METAL_PATH_MODES = func shift capture bist tap
METAL_PATH_ENDPOINTS = u_csr.axi_rdata[1]$$_SDFFE_PP0P_/D u_tap.data_shift[28]$$_DFFE_PN0P_/D u_tap.data_shift[29]$$_DFFE_PN0P_/D
METAL_PATH_PORTS = axi_rdata[1]
METAL_PATH_NETS = $(shell awk -F '\t' 'NR > 1 && $$1 ~ /^spare_/ && $$2 != "Y" && $$3 !~ /^metal_/ { print $$3 }' $(METAL_PATCH) | sort -u)

metal-paths: $(METAL_FINAL).def
	@mkdir -p $(METAL_DIR)/paths
	for mode in $(METAL_PATH_MODES); do for corner in slow fast; do \
	  echo "before $(METAL_START) $$mode $$corner"; echo "after $(METAL_FINAL) $$mode $$corner"; done; done | \
	  ENDPOINTS='$(METAL_PATH_ENDPOINTS)' PORTS='$(METAL_PATH_PORTS)' NETS='$(METAL_PATH_NETS)' \
	  xargs -P 4 -L 1 sh -c 'DB=$$1.odb SPEF=$$1.spef MODE=$$2 CORNER=$$3 REPORT=$(METAL_DIR)/paths/$$0_$$2_$$3.rpt \
	    $(ROUTER) -threads 2 -no_init -exit scripts/metal_paths.tcl > $(METAL_DIR)/paths/$$0_$$2_$$3.log 2>&1 || \
	    { tail -5 $(METAL_DIR)/paths/$$0_$$2_$$3.log; exit 255; }'
	$(PYTHON) scripts/metal_paths_table.py $(METAL_DIR)/paths "$(METAL_PATH_MODES)" | tee $(METAL_DIR)/paths/table.txt

.PHONY: metal-paths


# SIGN-OFF OF RELEASE 1.2
# The netlist runs take the final netlist of release 1.2, its chains and parasitics, the patched RTL,
# and the ID, IDCODE and SVF set of release 1.2. The counters keep release 1.1's preset patterns.
METAL_CHECKS = FLOW_DIR=$(METAL_DIR) NETLIST=$(METAL_FINAL).v SCAN_CHAINS=$(METAL_DIR)/scan_chains.txt \
  LAYOUT_DEF=$(METAL_FINAL).def LAYOUT_SPEF=$(METAL_FINAL).spef FIGURES_STAGE=final TEST_DIR=$(METAL_DIR)/tests \
  FLOW_RTL_LIST=eco/metal/design.json LOC_PRESET='$(ECO_CHANGED)' PROCEDURES_RELEASE=1.2 \
  PROCEDURES_RTL=$(METAL_SOURCES)/rtl PROCEDURES_DIR=procedures/release-1.2 ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001

metal-signoff: metal-layout metal-synth
	status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/metal || status=1; \
	$(MAKE) netlist-checks $(METAL_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(METAL_CHECKS) || status=1; \
	$(MAKE) metal-paths masks masks-bad || status=1; \
	exit $$status

# The hand-off views of release 1.2 are written beside those of the earlier releases. Only the
# views and their read-backs are made here, since the hand-off target also calls release 1.1's.
# Release 1.1's hand-off calls the hand-off target again in its own folder, which must not repeat this one.
ifneq ($(FLOW_DIR),$(ECO_DIR))
handoff: metal-handoff
endif

metal-handoff: metal-sources
	$(MAKE) --no-print-directory handoff-check test-procedures $(METAL_CHECKS) HANDOFF_NETLIST=$(METAL_FINAL).v \
	  HANDOFF_DEF=$(METAL_FINAL).def HANDOFF_SPEF=$(METAL_FINAL).spef HANDOFF_ODB=$(METAL_FINAL).odb \
	  HANDOFF_GDS=$(METAL_FINAL).gds HANDOFF_LAYOUT_SDC=$(METAL_FINAL).sdc HANDOFF_SCAN_CHAINS=$(METAL_DIR)/scan_chains.txt

.PHONY: metal-signoff metal-handoff

endif

# The patched bench on the patched RTL, and the lock, in CI
metal-function: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/metal_function

.PHONY: metal-function
