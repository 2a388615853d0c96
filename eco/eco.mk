# RELEASE 1.1 SOURCES
# The patches of eco/ are applied to a copy of rtl/ and tb/, so that the sources of release 1.0 stay
# as they were released and still build its layout.
ECO_DIR ?= build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_DIR)/sources.stamp: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)),ECO_PATCHES=$(ECO_PATCHES))

$(ECO_SOURCES)/patched: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

.PHONY: eco-sources

# SYNTHESIS OF THE PATCHED SOURCES
# The same synthesis script and settings as release 1.0, in a flow folder of its own.
ECO_FLOW = FLOW_DIR=$(ECO_DIR) FLOW_RTL_LIST=eco/design.json

eco-synth: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory synth $(ECO_FLOW)

# The layout stages below are the ECO's own. A call of the flow with FLOW_DIR=$(ECO_DIR), such as the
# synthesis above or the hand-off, takes its rules from the flow and leaves these out.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# PATCH
# The registers whose next state the change touches. Their fan-in cones are taken from the new netlist
# and mapped onto the final layout of release 1.0, which is the start.
ECO_CHANGED = u_csr.count[*]
ECO_START = build/srob/final/$(FLOW_TOP)
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO_DIR)/patch.stamp: eco-synth flow-force
	$(call write_stamp,$(ECO_DIR)/synth/$(FLOW_TOP).v $(ECO_DIR)/synth/registers.txt build/srob/synth/$(FLOW_TOP).v \
	  build/srob/synth/registers.txt $(ECO_START).v scripts/eco_cones.py,ECO_CHANGED=$(ECO_CHANGED))

$(ECO_DIR)/patch/patch.tsv: $(ECO_DIR)/patch.stamp
	@test -f $(ECO_START).v || { echo "no release 1.0 layout at $(ECO_START): run make signoff-layout"; exit 1; }
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py --old-synth build/srob/synth/$(FLOW_TOP).v --old-registers build/srob/synth/registers.txt \
	  --new-synth $(ECO_DIR)/synth/$(FLOW_TOP).v --new-registers $(ECO_DIR)/synth/registers.txt \
	  --layout $(ECO_START).v --lef $(ECO_LEFS) --changed '$(ECO_CHANGED)' --prefix eco_ \
	  --patch $@ --summary $(ECO_DIR)/patch/summary.txt

eco-patch: $(ECO_DIR)/patch/patch.tsv

# LAYOUT ECO
# The patch is placed and routed on the start database; the final stage is the same timing ECO as
# release 1.0's, on the patched database.
$(ECO_DIR)/route.stamp: $(ECO_DIR)/patch.stamp flow-force
	$(call write_stamp,$(ECO_DIR)/patch.stamp $(ECO_START).def flow/setup.tcl flow/functional_eco.tcl $(FLOW_SDC_FILES),)

$(ECO_DIR)/route.odb: $(ECO_DIR)/patch/patch.tsv $(ECO_DIR)/route.stamp
	FLOW_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef ECO_PATCH=$(ECO_DIR)/patch/patch.tsv \
	  $(ROUTER_RUN) flow/functional_eco.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -40 $(ECO_DIR)/route.log; exit 1; }
	cp build/srob/scan_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/route.stamp flow-force
	$(call write_stamp,$(ECO_DIR)/route.stamp flow/setup.tcl flow/eco.tcl $(FLOW_SDC_FILES),)

ECO_FINAL = $(ECO_DIR)/final/$(FLOW_TOP)

$(ECO_FINAL).def: $(ECO_DIR)/route.odb $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/final
	FLOW_DIR=$(ECO_DIR) $(ROUTER_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -40 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/eco.stamp flow-force
	$(call write_stamp,$(ECO_DIR)/eco.stamp flow/gds.py,)

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_DIR)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_FINAL).def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd macros="$(FLOW_MACROS)" > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco-layout: $(ECO_FINAL).gds

.PHONY: eco-synth eco-patch eco-layout

# FROZEN TABLE OF THE SIGN-OFF
# The release 1.1 sign-off compares the ECO layout with the final DEF of release 1.0. The gates that
# the ECO removed are listed there by name, so the table is written from the ECO's own list and
# checked against it. Decap cells and fill are not compared.
ECO_FROZEN = signoff/srob_eco_frozen.toml
ECO_FROZEN_ARGS = --start $(ECO_START).def --dead $(ECO_DIR)/eco_removed.txt --out $(ECO_FROZEN)

eco-frozen: $(ECO_DIR)/route.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

eco-frozen-check: $(ECO_DIR)/route.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

.PHONY: eco-frozen eco-frozen-check

# PATHS INTO THE CHANGED REGISTERS
# Worst setup at SS and hold at FF into the counters, in the func mode, before and after the ECO
ECO_PATH_ENDPOINTS = u_csr.count*

eco-paths: $(ECO_FINAL).def
	for layout in build/srob/final/$(FLOW_TOP) $(ECO_FINAL); do \
	  for corner in slow fast; do \
	    report=$$(dirname $$layout)/counter_paths_$$corner.rpt; \
	    DB=$$layout.odb SPEF=$$layout.spef CORNER=$$corner ENDPOINTS='$(ECO_PATH_ENDPOINTS)' REPORT=$$report \
	      $(ROUTER_RUN) scripts/eco_paths.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	    grep -m 1 'slack (' $$report || { echo "no path in $$report"; exit 1; }; \
	  done; \
	done

.PHONY: eco-paths

# SIGN-OFF OF RELEASE 1.1
# The netlist runs take the final ECO netlist, its chains and parasitics, and the patched RTL. The
# launch-on-capture patterns load the counters with all ones, or all ones less one, in half of them,
# so that the stop is exercised through the chains.
ECO_SIGNOFF_CONFIG = signoff/srob_eco.toml
ECO_CHECKS = FLOW_DIR=$(ECO_DIR) NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt LAYOUT_DEF=$(ECO_FINAL).def \
  LAYOUT_SPEF=$(ECO_FINAL).spef FIGURES_STAGE=final TEST_DIR=$(ECO_DIR)/tests FLOW_RTL_LIST=eco/design.json \
  LOC_PRESET='$(ECO_CHANGED)'

# The patched bench on the patched RTL, and the lock, in CI
eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function

eco-signoff: eco-layout eco-frozen-check
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) netlist-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(ECO_CHECKS) || status=1; \
	exit $$status

# The hand-off views of the ECO layout are written beside those of release 1.0.
handoff: eco-handoff

# The hand-off include exports its layout files, so they are named again here.
eco-handoff:
	$(MAKE) --no-print-directory handoff test-procedures $(ECO_CHECKS) HANDOFF_NETLIST=$(ECO_FINAL).v \
	  HANDOFF_DEF=$(ECO_FINAL).def HANDOFF_SPEF=$(ECO_FINAL).spef HANDOFF_ODB=$(ECO_FINAL).odb HANDOFF_GDS=$(ECO_FINAL).gds \
	  HANDOFF_LAYOUT_SDC=$(ECO_FINAL).sdc HANDOFF_SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt

.PHONY: eco-function eco-signoff eco-handoff

endif
