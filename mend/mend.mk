# RELEASES 1.5 AND 1.6: THE ALLOCATE WAIT MENDED
# Release 1.5 is release 1.2's function at 900 MHz and release 1.6 release 1.4's at 1 GHz, each with
# the patches of mend/ on top and laid out anew from the RTL in a flow folder of its own.
MEND_DIR ?= build/mend
MEND_1G_DIR ?= build/mend_1g
MEND_PATCHES = $(sort $(wildcard mend/*.patch))

# SOURCES
# Release 1.2's patched sources (build/metal/src) and release 1.4's (build/lp/src), each with the
# patches of mend/ on top.
MEND_SOURCES = $(MEND_DIR)/src
MEND_1G_SOURCES = $(MEND_1G_DIR)/src

# Sources of one release: folder $(1), its base's patched sources $(2)
define mend_sources_recipe
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2)/rtl $(2)/tb $(1)/
	for patch in $(MEND_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $(1)/patched
endef

$(MEND_DIR)/sources.stamp: flow-force
	$(call write_stamp,$(METAL_PATCHES) $(MEND_PATCHES) $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)),MEND_PATCHES=$(MEND_PATCHES))

$(MEND_1G_DIR)/sources.stamp: flow-force
	$(call write_stamp,$(METAL_PATCHES) $(LP_PATCHES) $(MEND_PATCHES) $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)),MEND_PATCHES=$(MEND_PATCHES))

$(MEND_SOURCES)/patched: $(MEND_DIR)/sources.stamp $(METAL_SOURCES)/patched
	$(call mend_sources_recipe,$(MEND_SOURCES),$(METAL_SOURCES))

$(MEND_1G_SOURCES)/patched: $(MEND_1G_DIR)/sources.stamp $(LP_SOURCES)/patched
	$(call mend_sources_recipe,$(MEND_1G_SOURCES),$(LP_SOURCES))

mend-sources: $(MEND_SOURCES)/patched $(MEND_1G_SOURCES)/patched

.PHONY: mend-sources

# LAYOUT
# Release 1.5 takes release 1.0's constraints and grid at 900 MHz, with the 1 GHz grade's repair
# margins, release 1.2's pin shapes and release 1.1's spare clusters (mend/settings.tcl). Release 1.6
# takes release 1.4's constraints and settings at 1 GHz, with a cluster span of its own for the clock
# tree and a smaller setup repair margin (mend/settings_1g.tcl).
MEND_THREADS = 6
MEND_SETTINGS_FILES = mend/settings.tcl grade/pins_release_1.2.txt
MEND_FLOW = FLOW_DIR=$(MEND_DIR) FLOW_RTL_LIST=mend/design.json FLOW_SDC=constraints/flow.sdc \
  FLOW_SETTINGS=mend/settings.tcl FLOW_SETTINGS_FILES='$(MEND_SETTINGS_FILES)' THREADS=$(MEND_THREADS)
MEND_1G_FLOW = FLOW_DIR=$(MEND_1G_DIR) FLOW_RTL_LIST=mend/design_1g.json FLOW_SDC=constraints/flow_1g.sdc \
  FLOW_SETTINGS=mend/settings_1g.tcl FLOW_SETTINGS_FILES='mend/settings_1g.tcl $(LP_SETTINGS_FILES)' THREADS=$(MEND_THREADS)
MEND_SIGNOFF_CONFIG = signoff/srob_mend.toml
MEND_1G_SIGNOFF_CONFIG = signoff/srob_1g_lp_mend.toml
MEND_FINAL = $(MEND_DIR)/final/$(FLOW_TOP)
MEND_1G_FINAL = $(MEND_1G_DIR)/final/$(FLOW_TOP)

mend-synth: mend-sources
	$(MAKE) --no-print-directory synth $(MEND_FLOW)

mend-place: mend-sources
	$(MAKE) --no-print-directory place $(MEND_FLOW)

mend-layout: mend-sources
	$(MAKE) --no-print-directory signoff-layout $(MEND_FLOW)

mend-1g-synth: mend-sources
	$(MAKE) --no-print-directory synth $(MEND_1G_FLOW)

mend-1g-place: mend-sources
	$(MAKE) --no-print-directory place $(MEND_1G_FLOW)

mend-1g-layout: mend-sources
	$(MAKE) --no-print-directory signoff-layout $(MEND_1G_FLOW)

.PHONY: mend-synth mend-place mend-layout mend-1g-synth mend-1g-place mend-1g-layout

# Constraints and taps of each release on its placed layout
mend-early: mend-place
	signoff run $(MEND_SIGNOFF_CONFIG) -j $(JOBS) --early $(MEND_DIR)/place.def --out $(SIGNOFF_OUT)/mend_early

mend-1g-early: mend-1g-place
	signoff run $(MEND_1G_SIGNOFF_CONFIG) -j $(JOBS) --early $(MEND_1G_DIR)/place.def --out $(SIGNOFF_OUT)/mend_1g_early

mend-check-floorplan: mend-sources
	$(MAKE) --no-print-directory check-floorplan $(MEND_FLOW)

mend-1g-check-floorplan: mend-sources
	$(MAKE) --no-print-directory check-floorplan $(MEND_1G_FLOW)

mend-equiv: mend-sources
	$(MAKE) --no-print-directory equiv-place $(MEND_FLOW)

mend-1g-equiv: mend-sources
	$(MAKE) --no-print-directory equiv-place $(MEND_1G_FLOW)

# The bench on each release's patched sources at its clk_core period, and the lock
mend-function: mend-sources
	signoff run $(MEND_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/mend_function

mend-1g-function: mend-sources
	signoff run $(MEND_1G_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/mend_1g_function

.PHONY: mend-early mend-1g-early mend-check-floorplan mend-1g-check-floorplan mend-equiv mend-1g-equiv \
  mend-function mend-1g-function

# SIGN-OFF
# The netlist runs take each release's final netlist, chains and parasitics, its patched RTL, ID,
# IDCODE and SVF set (release 1.2's at 900 MHz, the grade's at 1 GHz), with the clock periods of its
# grade. The counters keep release 1.1's preset patterns. The frozen check reads release 1.3's final
# DEF, whose ports, pins and outline are release 1.2's. The flow settings go with every call, so that
# no rule can rebuild a folder from release 1.0's inputs.
MEND_SIGNOFF_DIR = $(SIGNOFF_OUT)/mend
MEND_1G_SIGNOFF_DIR = $(SIGNOFF_OUT)/mend_1g
MEND_CHECKS = $(MEND_FLOW) NETLIST=$(MEND_FINAL).v \
  SCAN_CHAINS=$(MEND_DIR)/scan_chains.txt LAYOUT_DEF=$(MEND_FINAL).def LAYOUT_SPEF=$(MEND_FINAL).spef \
  FIGURES_STAGE=final TEST_DIR=$(MEND_DIR)/tests LOC_PRESET='$(ECO_CHANGED)' \
  PROCEDURES_RELEASE=1.5 PROCEDURES_RTL=$(MEND_SOURCES)/rtl PROCEDURES_DIR=procedures/release-1.2 \
  ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001
MEND_1G_CHECKS = $(MEND_1G_FLOW) NETLIST=$(MEND_1G_FINAL).v \
  SCAN_CHAINS=$(MEND_1G_DIR)/scan_chains.txt LAYOUT_DEF=$(MEND_1G_FINAL).def LAYOUT_SPEF=$(MEND_1G_FINAL).spef \
  FIGURES_STAGE=final TEST_DIR=$(MEND_1G_DIR)/tests LOC_PRESET='$(ECO_CHANGED)' \
  PROCEDURES_RELEASE=1.6 PROCEDURES_RTL=$(MEND_1G_SOURCES)/rtl PROCEDURES_DIR=procedures/release-1.3 \
  ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001 CORE_PERIOD_NS=1.0 AXI_PERIOD_NS=2.0

# The grade's own checks of a sign-off report: the clk_core arrival at the port registers against the
# 213.1 ps that the top balances to, and at 1 GHz the VSS drop at the grade's own bar
MEND_GRADE_CHECKS = GRADE_SIGNOFF_DIR=$(MEND_SIGNOFF_DIR) GRADE_HANDOFF_DIR=$(MEND_DIR)/handoff \
  GRADE_NAME='release 1.5' RELEASE_HANDOFF_DIR=$(GRADE_DIR)/handoff RELEASE_NAME='release 1.3' \
  GRADE_CHECKS_DIR=$(MEND_DIR)/grade_checks
MEND_1G_GRADE_CHECKS = GRADE_SIGNOFF_DIR=$(MEND_1G_SIGNOFF_DIR) GRADE_HANDOFF_DIR=$(MEND_1G_DIR)/handoff \
  GRADE_NAME='release 1.6' RELEASE_HANDOFF_DIR=$(GRADE_DIR)/handoff RELEASE_NAME='release 1.3' \
  GRADE_CHECKS_DIR=$(MEND_1G_DIR)/grade_checks

# The netlist runs go beside the sign-off, which they do not read.
mend-signoff: mend-layout grade-layout
	status=0; \
	$(MAKE) -k -j 2 --output-sync=target mend-signoff-run mend-netlist || status=1; \
	$(MAKE) grade-clock-arrival-bad $(MEND_GRADE_CHECKS) || status=1; \
	$(MAKE) grade-clock-arrival ARRIVAL_MODELS= $(MEND_GRADE_CHECKS) || status=1; \
	exit $$status

mend-1g-signoff: mend-1g-layout grade-layout
	status=0; \
	$(MAKE) -k -j 2 --output-sync=target mend-1g-signoff-run mend-1g-netlist || status=1; \
	$(MAKE) lp-gate-fanout lp-gate-fanout-bad LP_FINAL=$(MEND_1G_FINAL) LP_GATE_BAD=$(MEND_1G_DIR)/tests/gate_fanout_bad || status=1; \
	$(MAKE) grade-ir-rails grade-ir-rails-bad grade-clock-arrival-bad $(MEND_1G_GRADE_CHECKS) || status=1; \
	$(MAKE) grade-clock-arrival ARRIVAL_MODELS= $(MEND_1G_GRADE_CHECKS) || status=1; \
	exit $$status

mend-signoff-run:
	signoff run $(MEND_SIGNOFF_CONFIG) -j $(JOBS) --out $(MEND_SIGNOFF_DIR)

mend-1g-signoff-run:
	signoff run $(MEND_1G_SIGNOFF_CONFIG) -j $(JOBS) --out $(MEND_1G_SIGNOFF_DIR)

# Netlist runs: zero delay, then launch-on-capture on the layout's delays at SS and FF, and its
# period test on one stretched capture path of the layout's own delays
mend-netlist: mend-sources
	status=0; \
	$(MAKE) netlist-checks $(MEND_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(MEND_CHECKS) || status=1; \
	$(MAKE) loc-netlist-period-bad $(MEND_CHECKS) || status=1; \
	exit $$status

mend-1g-netlist: mend-sources
	status=0; \
	$(MAKE) netlist-checks $(MEND_1G_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(MEND_1G_CHECKS) || status=1; \
	$(MAKE) loc-netlist-period-bad $(MEND_1G_CHECKS) || status=1; \
	exit $$status

# Views of each release in its own folder, and its abstract against release 1.3's, whose views are
# written first
mend-handoff: mend-sources grade-handoff-views
	$(MAKE) --no-print-directory handoff-check test-procedures $(MEND_CHECKS) \
	  HANDOFF_NETLIST=$(MEND_FINAL).v HANDOFF_DEF=$(MEND_FINAL).def HANDOFF_SPEF=$(MEND_FINAL).spef \
	  HANDOFF_ODB=$(MEND_FINAL).odb HANDOFF_GDS=$(MEND_FINAL).gds HANDOFF_LAYOUT_SDC=$(MEND_FINAL).sdc \
	  HANDOFF_SCAN_CHAINS=$(MEND_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory grade-abstract $(MEND_GRADE_CHECKS)

mend-1g-handoff: mend-sources grade-handoff-views
	$(MAKE) --no-print-directory handoff-check test-procedures $(MEND_1G_CHECKS) HANDOFF_SDC_SUFFIX=_1g \
	  HANDOFF_NETLIST=$(MEND_1G_FINAL).v HANDOFF_DEF=$(MEND_1G_FINAL).def HANDOFF_SPEF=$(MEND_1G_FINAL).spef \
	  HANDOFF_ODB=$(MEND_1G_FINAL).odb HANDOFF_GDS=$(MEND_1G_FINAL).gds HANDOFF_LAYOUT_SDC=$(MEND_1G_FINAL).sdc \
	  HANDOFF_SCAN_CHAINS=$(MEND_1G_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory grade-abstract $(MEND_1G_GRADE_CHECKS)

.PHONY: mend-signoff mend-1g-signoff mend-signoff-run mend-1g-signoff-run mend-netlist mend-1g-netlist \
  mend-handoff mend-1g-handoff

# GATE ENABLES OF RELEASE 1.6
# Release 1.4's proof that each macro clock pin's enable implies its gate's enable, on release 1.6's
# sources, where the header read gate's term alloc_hold carries the new release stop.
mend-1g-gate-proof: mend-sources
	$(call gate_proof,$(MEND_1G_SOURCES),$(GATES_DIR)/gates_1.6,)

.PHONY: mend-1g-gate-proof

# PICTURE
# doc/placement_mend.png is release 1.5's placement, drawn from its final DEF and committed, with the
# flow settings of the release so that the picture's rule cannot rebuild the folder from release
# 1.0's inputs.
MEND_PICTURE_LABEL = release 1.5, 900 MHz (run order-route-3)

mend-picture:
	rm -f $(MEND_DIR)/placement.png
	$(MAKE) --no-print-directory placement-image $(MEND_FLOW) PLACEMENT_LABEL='$(MEND_PICTURE_LABEL)'
	cp $(MEND_DIR)/placement.png doc/placement_mend.png

.PHONY: mend-picture
