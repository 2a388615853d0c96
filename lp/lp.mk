# RELEASE 1.4: POWER RECOVERY OF THE 1 GHZ GRADE
# Release 1.3's function, clocks, outline, pins and grid, with a clock gate on each macro clock pin.
LP_DIR ?= build/lp

# STUDY ON RELEASE 1.3
# The worst setup path into each macro enable pin of release 1.3's final layout at SS, in the
# functional and the BIST mode, and the slack it would have at a clock gate fed where the macro's
# clock buffer is fed (scripts/enable_screen.py).
LP_STUDY_DIR = $(LP_DIR)/study
LP_SCREEN_MODES = func bist
LP_GATE_SETUP_PS = 66

lp-enable-screen: grade-layout
	@mkdir -p $(LP_STUDY_DIR)
	for mode in $(LP_SCREEN_MODES); do echo $$mode; done | \
	  xargs -P 2 -L 1 sh -c 'DB=$(GRADE_FINAL).odb SPEF=$(GRADE_FINAL).spef SDC=constraints/mode_$${0}_1g.sdc \
	    OUT=$(LP_STUDY_DIR)/enable_$$0.rpt $(ROUTER) -threads 2 -no_init -exit scripts/enable_screen.tcl \
	    > $(LP_STUDY_DIR)/enable_$$0.log 2>&1 || { tail -5 $(LP_STUDY_DIR)/enable_$$0.log; exit 255; }'
	$(PYTHON) scripts/enable_screen.py --gate-setup $(LP_GATE_SETUP_PS) \
	  $(foreach mode,$(LP_SCREEN_MODES),$(LP_STUDY_DIR)/enable_$(mode).rpt) | tee $(LP_STUDY_DIR)/enable_screen.txt

.PHONY: lp-enable-screen

# SOURCES
# Release 1.2's patched sources (build/metal/src) with the patches of lp/ on top.
LP_SOURCES = $(LP_DIR)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))

$(LP_DIR)/sources.stamp: flow-force
	$(call write_stamp,$(METAL_PATCHES) $(LP_PATCHES) $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)),LP_PATCHES=$(LP_PATCHES))

$(LP_SOURCES)/patched: $(LP_DIR)/sources.stamp $(METAL_SOURCES)/patched
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(LP_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

lp-sources: $(LP_SOURCES)/patched

# LAYOUT
# The grade's constraints at 1000 ps and its settings, with lp/settings.tcl on top.
LP_THREADS = 6
LP_SETTINGS_FILES = lp/settings.tcl grade/settings.tcl grade/pins_release_1.2.txt
LP_FLOW = FLOW_DIR=$(LP_DIR) FLOW_RTL_LIST=lp/design.json FLOW_SDC=constraints/flow_1g.sdc \
  FLOW_SETTINGS=lp/settings.tcl FLOW_SETTINGS_FILES='$(LP_SETTINGS_FILES)' THREADS=$(LP_THREADS)
LP_SIGNOFF_CONFIG = signoff/srob_1g_lp.toml
LP_FINAL = $(LP_DIR)/final/$(FLOW_TOP)

lp-synth: lp-sources
	$(MAKE) --no-print-directory synth $(LP_FLOW)

lp-place: lp-sources
	$(MAKE) --no-print-directory place $(LP_FLOW)

lp-cts: lp-sources
	$(MAKE) --no-print-directory $(LP_DIR)/cts.odb $(LP_FLOW)

lp-global-route: lp-sources
	$(MAKE) --no-print-directory $(LP_DIR)/global_route.odb $(LP_FLOW)

lp-layout: lp-sources
	$(MAKE) --no-print-directory signoff-layout $(LP_FLOW)

lp-check-floorplan: lp-sources
	$(MAKE) --no-print-directory check-floorplan $(LP_FLOW)

lp-equiv: lp-sources
	$(MAKE) --no-print-directory equiv-place $(LP_FLOW)

# Constraints and taps of release 1.4 on its placed layout
lp-early: lp-place
	signoff run $(LP_SIGNOFF_CONFIG) -j $(JOBS) --early $(LP_DIR)/place.def --out $(SIGNOFF_OUT)/lp_early

# The released bench on release 1.4's sources at 1000 ps, and the lock
lp-function: lp-sources
	signoff run $(LP_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/lp_function

.PHONY: lp-sources lp-synth lp-place lp-cts lp-global-route lp-layout lp-check-floorplan lp-equiv lp-early lp-function

# ENABLE PATHS AND MACRO CLOCKS OF A STAGE
# The same screen on release 1.4's layout after the tree (placement estimates) or routed (its SPEF),
# for the arrival at the macro clock pins against release 1.3's.
LP_SCREEN_STAGE ?= cts
LP_SCREEN_DB ?= $(LP_DIR)/$(LP_SCREEN_STAGE).odb

lp-stage-screen:
	@mkdir -p $(LP_STUDY_DIR)
	for mode in $(LP_SCREEN_MODES); do echo $$mode; done | \
	  xargs -P 2 -L 1 sh -c 'DB=$(LP_SCREEN_DB) SPEF=$(LP_SCREEN_SPEF) SDC=constraints/mode_$${0}_1g.sdc \
	    OUT=$(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.rpt $(ROUTER) -threads 2 -no_init -exit scripts/enable_screen.tcl \
	    > $(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.log 2>&1 || { tail -5 $(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.log; exit 255; }'

.PHONY: lp-stage-screen

# GATED MACRO PATHS AT SS AND FF
# The worst path out of each macro's read data, into its enable, address, data and mask pins, and into
# each gate's enable, at SS setup and FF hold in func and bist, one corner a session: releases 1.3 and
# 1.4 after the tree (placement estimates) and routed (their final SPEF). A negative slack, an
# unconstrained row or an unparsed line fails, as a copy with one slack made negative shows.
LP_GATED_DIR = $(LP_DIR)/gated_paths
LP_GATED_MODES = func bist
# name, database and parasitics ('-': placement estimates) of each layout
LP_GATED_LAYOUTS = release13_cts,$(GRADE_DIR)/cts.odb,- release14_cts,$(LP_DIR)/cts.odb,- \
  release13_final,$(GRADE_FINAL).odb,$(GRADE_FINAL).spef release14_final,$(LP_FINAL).odb,$(LP_FINAL).spef
LP_GATED_COMPARE = $(PYTHON) scripts/gated_paths.py --modes $(LP_GATED_MODES)

lp-gated-paths:
	@mkdir -p $(LP_GATED_DIR)
	for layout in $(LP_GATED_LAYOUTS); do for mode in $(LP_GATED_MODES); do for corner in slow fast; do \
	  echo $$layout | tr , ' '; echo " $$mode $$corner"; done; done; done | paste -d '' - - | \
	  xargs -P 4 -L 1 sh -c 'out=$(LP_GATED_DIR)/$${0}_$${3}_$${4}; spef=$$2; [ "$$spef" = - ] && spef=; \
	    DB=$$1 SPEF=$$spef SDC=constraints/mode_$${3}_1g.sdc CORNER=$$4 OUT=$$out.tsv \
	    $(ROUTER) -threads 2 -no_init -exit scripts/gated_paths.tcl > $$out.log 2>&1 || { tail -5 $$out.log; exit 255; }'
	$(LP_GATED_COMPARE) --names 'release 1.3 tree' 'release 1.4 tree' $(LP_GATED_DIR)/release13_cts $(LP_GATED_DIR)/release14_cts \
	  | tee $(LP_GATED_DIR)/tree.txt
	$(LP_GATED_COMPARE) --names 'release 1.3 routed' 'release 1.4 routed' $(LP_GATED_DIR)/release13_final $(LP_GATED_DIR)/release14_final \
	  | tee $(LP_GATED_DIR)/routed.txt

lp-gated-paths-bad:
	@mkdir -p $(LP_GATED_DIR)/bad
	for file in $(LP_GATED_DIR)/release14_final_*.tsv; do cp $$file $(LP_GATED_DIR)/bad/; done
	sed -i '1s/\t[0-9.]*$$/\t-0.1/' $(LP_GATED_DIR)/bad/release14_final_bist_fast.tsv
	$(call expect_miss,$(LP_GATED_COMPARE) --names 'release 1.3 routed' 'bad copy' $(LP_GATED_DIR)/release13_final $(LP_GATED_DIR)/bad/release14_final,$(LP_GATED_DIR)/bad.log,^MISS .*release14_final_bist_fast.tsv:1: .* misses by -0.1 ps)
	@echo "lp-gated-paths-bad: a negative slack fails"

.PHONY: lp-gated-paths lp-gated-paths-bad

# CLOCK GATES IN THE LAYOUT
# Each macro clock pin behind its own gate and buffer, in the final DEF. Release 1.3's final DEF, which
# has no gates, and a copy of release 1.4's with a flop on one gate's output must fail.
LP_GATE_BAD = $(LP_DIR)/tests/gate_fanout_bad

lp-gate-fanout:
	$(PYTHON) scripts/gate_fanout.py $(LP_FINAL).def

lp-gate-fanout-bad:
	@mkdir -p $(LP_DIR)/tests
	$(call expect_miss,$(PYTHON) scripts/gate_fanout.py $(GRADE_FINAL).def,$(LP_GATE_BAD)_release_1.3.log,^GATE MISS u_payload_ram_0.u_macro/rclk: buffer)
	$(PYTHON) tests/cases/gate_fanout_extra_load.py $(LP_FINAL).def $(LP_GATE_BAD).def
	$(call expect_miss,$(PYTHON) scripts/gate_fanout.py $(LP_GATE_BAD).def,$(LP_GATE_BAD).log,^GATE MISS u_header_ram_1.u_macro/wclk: buffer)
	@echo "lp-gate-fanout-bad: release 1.3's layout and a gate with a second load both fail"

.PHONY: lp-gate-fanout lp-gate-fanout-bad

# SIGN-OFF OF RELEASE 1.4
# The netlist runs take release 1.4's final netlist, chains and parasitics, its patched RTL and the
# grade's SVF set (the generator writes the same files for release 1.4), with every clock period of the
# grade passed in. The frozen check reads release 1.3's final DEF. The flow settings go with every call,
# so that no rule can rebuild the folder from release 1.0's inputs.
LP_SIGNOFF_DIR = $(SIGNOFF_OUT)/lp
LP_CHECKS = $(LP_FLOW) NETLIST=$(LP_FINAL).v \
  SCAN_CHAINS=$(LP_DIR)/scan_chains.txt LAYOUT_DEF=$(LP_FINAL).def LAYOUT_SPEF=$(LP_FINAL).spef \
  FIGURES_STAGE=final TEST_DIR=$(LP_DIR)/tests LOC_PRESET='$(ECO_CHANGED)' \
  PROCEDURES_RELEASE=1.4 PROCEDURES_RTL=$(LP_SOURCES)/rtl PROCEDURES_DIR=procedures/release-1.3 \
  ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001 CORE_PERIOD_NS=1.0 AXI_PERIOD_NS=2.0
# The grade's own checks of its sign-off report, read for release 1.4 beside release 1.3
LP_GRADE_CHECKS = GRADE_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) GRADE_HANDOFF_DIR=$(LP_DIR)/handoff GRADE_NAME='release 1.4' \
  RELEASE_SIGNOFF_DIR=$(SIGNOFF_OUT)/grade RELEASE_HANDOFF_DIR=$(GRADE_DIR)/handoff RELEASE_NAME='release 1.3' \
  GRADE_CHECKS_DIR=$(LP_DIR)/grade_checks

# The netlist runs go beside the sign-off, which they do not read.
lp-signoff: lp-layout grade-layout
	status=0; \
	$(MAKE) -k -j 2 --output-sync=target lp-signoff-run lp-netlist || status=1; \
	$(MAKE) lp-gate-fanout lp-gate-fanout-bad lp-gated-paths lp-gated-paths-bad || status=1; \
	$(MAKE) grade-ir-rails grade-ir-rails-bad grade-clock-arrival-bad $(LP_GRADE_CHECKS) || status=1; \
	$(MAKE) grade-clock-arrival ARRIVAL_MODELS= $(LP_GRADE_CHECKS) || status=1; \
	exit $$status

lp-signoff-run:
	signoff run $(LP_SIGNOFF_CONFIG) -j $(JOBS) --out $(LP_SIGNOFF_DIR)

# Netlist runs at 1 GHz: zero delay, then launch-on-capture on the layout's delays at SS and FF
lp-netlist: lp-sources
	status=0; \
	$(MAKE) netlist-checks $(LP_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(LP_CHECKS) || status=1; \
	$(MAKE) lp-loc-period || status=1; \
	exit $$status

# The period test of launch-on-capture on release 1.4's own final layout, as for release 1.3. In this
# layout the data pin of u_release.r4_be[17] is fed through a hold buffer, which the stretch does not
# take, so bit 0 of the same register is stretched.
lp-loc-period: lp-sources
	$(MAKE) loc-netlist-period-bad $(LP_CHECKS) LOC_PERIOD_FLOP='u_release.r4_be[0]'

# Views of release 1.4 in its own folder, with the grade's entry files of the constraints, and its
# abstract and timing models against release 1.3's, whose views are written first
lp-handoff: lp-sources grade-handoff-views
	$(MAKE) --no-print-directory handoff-check test-procedures $(LP_CHECKS) HANDOFF_SDC_SUFFIX=_1g \
	  HANDOFF_NETLIST=$(LP_FINAL).v HANDOFF_DEF=$(LP_FINAL).def HANDOFF_SPEF=$(LP_FINAL).spef \
	  HANDOFF_ODB=$(LP_FINAL).odb HANDOFF_GDS=$(LP_FINAL).gds HANDOFF_LAYOUT_SDC=$(LP_FINAL).sdc \
	  HANDOFF_SCAN_CHAINS=$(LP_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory grade-clock-arrival grade-abstract $(LP_GRADE_CHECKS)

.PHONY: lp-signoff lp-signoff-run lp-netlist lp-loc-period lp-handoff

# PICTURE
# doc/placement_lp.png is release 1.4's placement, drawn from its final DEF and committed. Its flow
# settings go with it, since the picture's rule would otherwise rebuild the layout from release 1.0's
# inputs in its folder.
LP_PICTURE_LABEL = release 1.4, the low-power 1 GHz grade (run lp-route-7)

lp-picture:
	$(MAKE) --no-print-directory placement-image $(LP_FLOW) PLACEMENT_LABEL='$(LP_PICTURE_LABEL)'
	cp $(LP_DIR)/placement.png doc/placement_lp.png

.PHONY: lp-picture
