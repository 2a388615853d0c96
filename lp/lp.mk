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

.PHONY: lp-sources lp-synth lp-place lp-cts lp-global-route lp-layout lp-check-floorplan lp-equiv

# ENABLE PATHS AND MACRO CLOCKS OF A STAGE
# The same screen on release 1.4's layout after the tree (placement estimates) or routed (its SPEF),
# for the arrival at the macro clock pins against release 1.3's.
LP_SCREEN_STAGE ?= cts

lp-stage-screen:
	@mkdir -p $(LP_STUDY_DIR)
	for mode in $(LP_SCREEN_MODES); do echo $$mode; done | \
	  xargs -P 2 -L 1 sh -c 'DB=$(LP_DIR)/$(LP_SCREEN_STAGE).odb SPEF=$(LP_SCREEN_SPEF) SDC=constraints/mode_$${0}_1g.sdc \
	    OUT=$(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.rpt $(ROUTER) -threads 2 -no_init -exit scripts/enable_screen.tcl \
	    > $(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.log 2>&1 || { tail -5 $(LP_STUDY_DIR)/$(LP_SCREEN_STAGE)_$$0.log; exit 255; }'

.PHONY: lp-stage-screen
