# RELEASE 1.3: THE 1 GHZ GRADE
# Release 1.2's function (rtl/ with both released patches, as build/metal/src holds them), built from
# the RTL in a flow folder of its own with clk_core at 1000 ps and clk_axi at 2000 ps. The grade's
# entry files of the constraints (constraints/*_1g.sdc) set the periods; grade/settings.tcl changes
# the layout's settings: release 1.2's pin shapes, the stronger grid and the spare clusters.
GRADE_DIR ?= build/grade
# The grade's layout runs beside release 1.0's and the ECOs', on threads of its own
GRADE_THREADS = 6
GRADE_SETTINGS_FILES = grade/settings.tcl grade/pins_release_1.2.txt
GRADE_FLOW = FLOW_DIR=$(GRADE_DIR) FLOW_RTL_LIST=grade/design.json FLOW_SDC=constraints/flow_1g.sdc \
  FLOW_SETTINGS=grade/settings.tcl FLOW_SETTINGS_FILES='$(GRADE_SETTINGS_FILES)' THREADS=$(GRADE_THREADS)
GRADE_SIGNOFF_CONFIG = signoff/srob_1g.toml
GRADE_FINAL = $(GRADE_DIR)/final/$(FLOW_TOP)

.PHONY: grade-synth grade-place grade-layout grade-check-floorplan grade-equiv grade-early grade-function

grade-synth: metal-sources
	$(MAKE) --no-print-directory synth $(GRADE_FLOW)

grade-place: metal-sources
	$(MAKE) --no-print-directory place $(GRADE_FLOW)

grade-layout: metal-sources
	$(MAKE) --no-print-directory signoff-layout $(GRADE_FLOW)

grade-check-floorplan: metal-sources
	$(MAKE) --no-print-directory check-floorplan $(GRADE_FLOW)

grade-equiv: metal-sources
	$(MAKE) --no-print-directory equiv-place $(GRADE_FLOW)

# Constraints and taps of the grade on its placed layout
grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(JOBS) --early $(GRADE_DIR)/place.def --out $(SIGNOFF_OUT)/grade_early

# The released bench on the grade's sources at 1000 ps, and the lock
grade-function: metal-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_function

# RELEASE 1.2 AT THE GRADE'S CLOCKS
# Release 1.2's routed database timed with the grade's constraints, every mode at SS (setup) and FF
# (hold): each endpoint's worst slack, then path classes and a histogram.
GRADE_SCREEN_DIR = $(GRADE_DIR)/screen
GRADE_SCREEN_MODES = func shift capture bist tap

grade-screen: $(METAL_FINAL).def
	@mkdir -p $(GRADE_SCREEN_DIR)
	for mode in $(GRADE_SCREEN_MODES); do for corner in slow fast; do echo "$$mode $$corner"; done; done | \
	  xargs -P 4 -L 1 sh -c 'DB=$(METAL_FINAL).odb SPEF=$(METAL_FINAL).spef SDC=constraints/mode_$${0}_1g.sdc \
	    CORNER=$$1 OUT=$(GRADE_SCREEN_DIR)/$${0}_$$1.tsv $(ROUTER) -threads 2 -no_init -exit scripts/grade_screen.tcl \
	    > $(GRADE_SCREEN_DIR)/$${0}_$$1.log 2>&1 || { tail -5 $(GRADE_SCREEN_DIR)/$${0}_$$1.log; exit 255; }'
	$(PYTHON) scripts/grade_screen.py $(GRADE_SCREEN_DIR) "$(GRADE_SCREEN_MODES)" | tee $(GRADE_SCREEN_DIR)/summary.txt

.PHONY: grade-screen

# SIGN-OFF OF THE GRADE
# The netlist runs take the grade's final netlist, chains and parasitics, release 1.2's patched RTL, ID,
# IDCODE and the grade's SVF set, with every clock period of the grade passed in. The counters keep
# release 1.1's preset patterns. The frozen check reads release 1.2's final DEF.
# The grade's flow settings go with every call, so that no rule can rebuild the grade's folder from
# release 1.0's inputs.
GRADE_CHECKS = $(GRADE_FLOW) NETLIST=$(GRADE_FINAL).v \
  SCAN_CHAINS=$(GRADE_DIR)/scan_chains.txt LAYOUT_DEF=$(GRADE_FINAL).def LAYOUT_SPEF=$(GRADE_FINAL).spef \
  FIGURES_STAGE=final TEST_DIR=$(GRADE_DIR)/tests LOC_PRESET='$(ECO_CHANGED)' \
  PROCEDURES_RELEASE=1.3 PROCEDURES_RTL=$(METAL_SOURCES)/rtl PROCEDURES_DIR=procedures/release-1.3 \
  ID_VALUE=5A0B0102 IDCODE_VALUE=25B0B001 CORE_PERIOD_NS=1.0 AXI_PERIOD_NS=2.0

grade-signoff: grade-layout metal-layout
	status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/grade || status=1; \
	$(MAKE) grade-netlist || status=1; \
	$(MAKE) grade-screen grade-ir-rails grade-ir-rails-bad grade-clock-arrival-bad || status=1; \
	$(MAKE) grade-clock-arrival ARRIVAL_MODELS= || status=1; \
	exit $$status

# Netlist runs at the grade's clocks: zero delay, then launch-on-capture on the layout's delays at SS and FF
grade-netlist: metal-sources
	status=0; \
	$(MAKE) netlist-checks $(GRADE_CHECKS) || status=1; \
	$(MAKE) -j 2 loc-netlist-layout-ss loc-netlist-layout-ff $(GRADE_CHECKS) || status=1; \
	$(MAKE) grade-loc-period || status=1; \
	exit $$status

# The period test of launch-on-capture on the grade's own final layout: one capture path of its SDF at
# FF stretched to land between 1.000 and 1.111 ns must fail at 1.000 ns and pass at 1.111 ns.
grade-loc-period: metal-sources
	$(MAKE) loc-netlist-period-bad $(GRADE_CHECKS)

# make handoff writes the grade's views after those of releases 1.0 to 1.2, whose calls in their own
# folders must not repeat it.
ifeq ($(FLOW_DIR),build/srob)
handoff: grade-handoff
endif

# The grade's views are written in its own folder, with its own entry files of the constraints. The
# layout files are named here, since the calling make exports those of release 1.0.
grade-handoff: grade-handoff-views
	$(MAKE) --no-print-directory grade-clock-arrival grade-abstract grade-abstract-bad grade-tables \
	  GRADE_FIGURES_LOG=$(GRADE_DIR)/tests/layout_figures.log \
	  $(if $(wildcard $(METAL_DIR)/tests/layout_figures.log),RELEASE_FIGURES_LOG=$(METAL_DIR)/tests/layout_figures.log)

# The views alone, which release 1.4's hand-off compares with its own
grade-handoff-views: metal-sources
	$(MAKE) --no-print-directory handoff-check test-procedures $(GRADE_CHECKS) HANDOFF_SDC_SUFFIX=_1g \
	  HANDOFF_NETLIST=$(GRADE_FINAL).v HANDOFF_DEF=$(GRADE_FINAL).def HANDOFF_SPEF=$(GRADE_FINAL).spef \
	  HANDOFF_ODB=$(GRADE_FINAL).odb HANDOFF_GDS=$(GRADE_FINAL).gds HANDOFF_LAYOUT_SDC=$(GRADE_FINAL).sdc \
	  HANDOFF_SCAN_CHAINS=$(GRADE_DIR)/scan_chains.txt

.PHONY: grade-signoff grade-netlist grade-loc-period grade-handoff grade-handoff-views

# PICTURE
# doc/placement_1g.png is the grade's placement, drawn from its final DEF and committed. The grade's
# own flow settings go with it, since the picture's rule would otherwise rebuild the layout from
# release 1.0's inputs in the grade's folder.
GRADE_PICTURE_LABEL = release 1.3, the 1 GHz grade (run grade-route-4)

grade-picture:
	$(MAKE) --no-print-directory placement-image $(GRADE_FLOW) PLACEMENT_LABEL='$(GRADE_PICTURE_LABEL)'
	cp $(GRADE_DIR)/placement.png doc/placement_1g.png

.PHONY: grade-picture
