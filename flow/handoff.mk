# HAND-OFF VIEWS
# make handoff collects the views of the final layout for chip integration and reads each back.
# The layout is named by the variables below, so another layout (or a copy of one) can be handed
# off without the flow, for example make handoff FLOW_DIR=DIR with DIR/final and DIR/scan_chains.txt.

HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_NETLIST ?= $(FLOW_FINAL).v
HANDOFF_DEF ?= $(FLOW_FINAL).def
HANDOFF_SPEF ?= $(FLOW_FINAL).spef
HANDOFF_ODB ?= $(FLOW_FINAL).odb
HANDOFF_GDS ?= $(FLOW_FINAL).gds
HANDOFF_LAYOUT_SDC ?= $(FLOW_FINAL).sdc
HANDOFF_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
HANDOFF_INPUTS = $(HANDOFF_NETLIST) $(HANDOFF_DEF) $(HANDOFF_SPEF) $(HANDOFF_ODB) $(HANDOFF_GDS) \
  $(HANDOFF_LAYOUT_SDC) $(HANDOFF_SCAN_CHAINS)
HANDOFF_STAMP = $(FLOW_DIR)/handoff_layout.stamp

HANDOFF_MODES = func shift capture bist tap
# The suffix of a grade's entry files of the constraints, as in mode_func_1g.sdc
HANDOFF_SDC_SUFFIX ?=
HANDOFF_MODEL_MODES = func shift
HANDOFF_PROCESSES = ss tt ff
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_tt = typical
HANDOFF_CORNER_ff = fast
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach process,$(HANDOFF_PROCESSES),$(FLOW_TOP)_$(mode)_$(process)))
HANDOFF_LIBS = $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(model).lib)
HANDOFF_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(FLOW_TOP)_$(mode).sdc)
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/$(FLOW_TOP),.gds .v .spef .sdc)
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(FLOW_TOP).lef $(HANDOFF_LIBS) $(HANDOFF_MODE_SDCS) \
  $(HANDOFF_DIR)/$(FLOW_TOP)_pins.csv $(HANDOFF_DIR)/scan_chains.txt
OPENROAD ?= openroad
export HANDOFF_DIR HANDOFF_ODB HANDOFF_SPEF HANDOFF_MODELS HANDOFF_SDC_SUFFIX

# The constraint read-backs are pattern rules, which make skips for phony targets, so they are not listed.
.PHONY: handoff handoff-check handoff-check-bad handoff-force handoff-check-views handoff-check-netlist \
  handoff-check-lef handoff-check-gds handoff-check-models

handoff: handoff-check

handoff-force:

# LAYOUT
# The stamp changes only when a layout file is replaced, and nothing here rebuilds the layout.
$(HANDOFF_STAMP): handoff-force
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "no $$file: build the layout (make signoff-layout) or name it, as in HANDOFF_DEF=FILE"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hand-off layout: $(HANDOFF_DEF)"; fi

# COPIES OF THE FINAL VIEWS
$(HANDOFF_DIR)/$(FLOW_TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(FLOW_TOP).v: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/$(FLOW_TOP).spef: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $@

$(HANDOFF_DIR)/$(FLOW_TOP).sdc: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LAYOUT_SDC) $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SCAN_CHAINS) $@

# ABSTRACT
# The router writes the pins and lists the keep-out and any block shape in the region beside it. The
# OBS is then written anew: M1 to M4 open from the keep-out to the north and east die edges.
$(HANDOFF_DIR)/$(FLOW_TOP).lef: THREADS = 2
$(HANDOFF_DIR)/$(FLOW_TOP).lef: $(HANDOFF_STAMP) scripts/handoff_lef.tcl scripts/handoff_abstract.py
	@mkdir -p $(HANDOFF_DIR)
	$(ROUTER_RUN) scripts/handoff_lef.tcl > $(FLOW_DIR)/handoff_lef.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff_lef.log; exit 1; }
	@grep -E '^(supply pin|keep-out)' $(FLOW_DIR)/handoff_lef.log
	$(PYTHON) scripts/handoff_abstract.py $(FLOW_DIR)/handoff_router.lef $(FLOW_DIR)/handoff_keepout.txt $@

# CONSTRAINTS OF EACH MODE
# Each mode's SDC is read on the final layout and written flat, with the port delays fixed to the
# reference registers that it picks there.
$(HANDOFF_MODE_SDCS): THREADS = 2
$(HANDOFF_MODE_SDCS): $(HANDOFF_DIR)/$(FLOW_TOP)_%.sdc: constraints/mode_%$(HANDOFF_SDC_SUFFIX).sdc $(FLOW_SDC_FILES) $(HANDOFF_STAMP) \
  scripts/handoff_sdc.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_MODE=$* $(ROUTER_RUN) scripts/handoff_sdc.tcl > $(FLOW_DIR)/handoff_sdc_$*.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/handoff_sdc_$*.log; exit 1; }
	@grep '^sdc ' $(FLOW_DIR)/handoff_sdc_$*.log

# TIMING MODELS
# The models are written from a mode's flat SDC less its driving cells, which the models must not carry.
$(FLOW_DIR)/handoff_model_%.sdc: $(HANDOFF_DIR)/$(FLOW_TOP)_%.sdc
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q driving_cell $@; then echo "$@ still holds a driving cell"; rm $@; exit 1; fi

define model_rule
$(HANDOFF_DIR)/$(FLOW_TOP)_$(1)_$(2).lib: THREADS = 2
$(HANDOFF_DIR)/$(FLOW_TOP)_$(1)_$(2).lib: $(FLOW_DIR)/handoff_model_$(1).sdc $(HANDOFF_STAMP) scripts/handoff_timing.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_MODEL_SDC=$(FLOW_DIR)/handoff_model_$(1).sdc \
	  $$(ROUTER_RUN) scripts/handoff_timing.tcl > $(FLOW_DIR)/handoff_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/handoff_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "no timing model was written at $$@"; exit 1; }
	@grep '^worst slack' $(FLOW_DIR)/handoff_$(1)_$(2).log | sed 's/^/$(1) $(2): /'
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach process,$(HANDOFF_PROCESSES),$(eval $(call model_rule,$(mode),$(process)))))

# PIN ORDER
$(HANDOFF_DIR)/$(FLOW_TOP)_pins.csv: $(HANDOFF_STAMP) scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_pins.py $(HANDOFF_DEF) $@

# READ-BACK
# The views are read by OpenROAD, KLayout and plain parsers, as the top's flow would read them.
handoff-check: handoff-check-views handoff-check-netlist handoff-check-lef handoff-check-gds handoff-check-models \
  $(addprefix handoff-check-sdc-,$(HANDOFF_MODES))

handoff-check-views: $(HANDOFF_FILES)
	$(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_views.tcl > $(FLOW_DIR)/handoff_check_views.log 2>&1 || \
	  { grep -E '^MISS|rror' $(FLOW_DIR)/handoff_check_views.log; exit 1; }
	@grep -E '^(lef|liberty|order|PASS)' $(FLOW_DIR)/handoff_check_views.log

handoff-check-netlist: $(HANDOFF_FILES)
	$(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_netlist.tcl > $(FLOW_DIR)/handoff_check_netlist.log 2>&1 || \
	  { grep -E '^MISS|rror' $(FLOW_DIR)/handoff_check_netlist.log; exit 1; }
	@grep -E '^(netlist|spef|chains|PASS)' $(FLOW_DIR)/handoff_check_netlist.log

handoff-check-lef: $(HANDOFF_DIR)/$(FLOW_TOP).lef
	$(PYTHON) scripts/handoff_check_lef.py $< $(HANDOFF_DEF) $(FLOW_TOP)

handoff-check-gds: $(HANDOFF_DIR)/$(FLOW_TOP).gds $(HANDOFF_DIR)/$(FLOW_TOP).lef
	$(KLAYOUT) -zz -r scripts/handoff_check_gds.py -rd gds=$< -rd top=$(FLOW_TOP) -rd def_file=$(HANDOFF_DEF) \
	  -rd platform=$(PLATFORM_DIR) -rd macros="$(FLOW_MACROS)" \
	  -rd size="$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF_DIR)/$(FLOW_TOP).lef)"

# The models check lists, for each mode, the ports that a model leaves without a check or
# clock-to-output arc, and the constraint read-back of that mode looks each of them up.
handoff-check-models: $(HANDOFF_LIBS)
	$(PYTHON) scripts/handoff_check_models.py $(HANDOFF_DIR) $(FLOW_TOP) $(FLOW_DIR) "$(HANDOFF_MODEL_MODES)" \
	  "$(HANDOFF_PROCESSES)"

$(addprefix handoff-check-sdc-,$(HANDOFF_MODEL_MODES)): handoff-check-models
handoff-check-sdc-%: $(HANDOFF_DIR)/$(FLOW_TOP)_%.sdc $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP).spef
	HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< $(if $(filter $*,$(HANDOFF_MODEL_MODES)),HANDOFF_WITHOUT_ARCS=$(FLOW_DIR)/handoff_without_arcs_$*.txt) \
	  $(OPENROAD) -threads 1 -no_init -exit scripts/handoff_check_sdc.tcl > $(FLOW_DIR)/handoff_check_sdc_$*.log 2>&1 || \
	  { grep -E '^MISS|rror' $(FLOW_DIR)/handoff_check_sdc_$*.log; exit 1; }
	@grep -E '^(sdc|PASS)' $(FLOW_DIR)/handoff_check_sdc_$*.log

# FAILURES ON BROKEN VIEWS
# Each read-back must fail on a broken view: an abstract without tdo and VSS, a chain list whose
# chain 5 states one flop too many, a size that the GDS does not have, an abstract with an M2
# obstruction and a pin shape in the open region and one without its M7 obstruction, a GDS with an
# M2 box in the keep-out, func SDCs with a port that the block lacks, without tck, and with a
# sourced file, a computed load, a corner's library and no bound on rst_axi_n, and a func model
# without the setup arc of scan_in[0], the clock-to-output arc of egr_active and a clock tree path
# of tck, beside a good TT model.
HANDOFF_BAD = $(FLOW_DIR)/handoff_bad

handoff-check-bad: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_BAD)
	awk -f tests/cases/handoff_lef_bad.awk $(HANDOFF_DIR)/$(FLOW_TOP).lef > $(HANDOFF_BAD)/pins.lef
	@if HANDOFF_LEF=$(HANDOFF_BAD)/pins.lef $(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_views.tcl \
	    > $(HANDOFF_BAD)/views.log 2>&1; then echo "the views check passed an abstract without tdo and VSS"; exit 1; fi
	@for miss in 'MISS supply: no VSS pin' 'MISS pins: $(FLOW_TOP)_func_ss has 1 pins not in the LEF: tdo' \
	    'MISS order: tdo is not a LEF pin'; do \
	  grep -F "$$miss" $(HANDOFF_BAD)/views.log || { echo "bad abstract: no '$$miss'"; exit 1; }; \
	done
	awk -f tests/cases/scan_chains_bad.awk $(HANDOFF_DIR)/scan_chains.txt > $(HANDOFF_BAD)/chains.txt
	@if HANDOFF_CHAINS=$(HANDOFF_BAD)/chains.txt $(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_netlist.tcl \
	    > $(HANDOFF_BAD)/netlist.log 2>&1; then echo "the netlist check passed a wrong chain length"; exit 1; fi
	@grep -E '^MISS chains: chain 5 lists [0-9]+ flops and states' $(HANDOFF_BAD)/netlist.log || \
	  { echo "bad chain list: no miss of chain 5"; exit 1; }
	@if $(KLAYOUT) -zz -r scripts/handoff_check_gds.py -rd gds=$(HANDOFF_DIR)/$(FLOW_TOP).gds -rd top=$(FLOW_TOP) \
	    -rd def_file=$(HANDOFF_DEF) -rd platform=$(PLATFORM_DIR) -rd size="100 100" -rd macros="$(FLOW_MACROS)" \
	    > $(HANDOFF_BAD)/size.log 2>&1; then echo "the GDS check passed a wrong size"; exit 1; fi
	@grep '^MISS gds: the layout spans' $(HANDOFF_BAD)/size.log || { echo "bad size: no miss"; exit 1; }
	@for fault in open closed; do \
	  awk -v fault=$$fault -v expect=$(HANDOFF_BAD)/$$fault.expect -f tests/cases/handoff_lef_open_bad.awk \
	    $(HANDOFF_DIR)/$(FLOW_TOP).lef > $(HANDOFF_BAD)/$$fault.lef; \
	  if $(PYTHON) scripts/handoff_check_lef.py $(HANDOFF_BAD)/$$fault.lef $(HANDOFF_DEF) $(FLOW_TOP) \
	      > $(HANDOFF_BAD)/lef_$$fault.log 2>&1; then echo "the LEF check passed the $$fault fault"; exit 1; fi; \
	  while IFS= read -r miss; do \
	    grep -F -- "$$miss" $(HANDOFF_BAD)/lef_$$fault.log || { echo "bad abstract ($$fault): no '$$miss'"; exit 1; }; \
	  done < $(HANDOFF_BAD)/$$fault.expect; \
	done
	$(KLAYOUT) -zz -r tests/cases/handoff_gds_bad.py -rd gds=$(HANDOFF_DIR)/$(FLOW_TOP).gds -rd bad_gds=$(HANDOFF_BAD)/keepout.gds \
	  -rd def_file=$(HANDOFF_DEF) -rd expect=$(HANDOFF_BAD)/gds.expect
	@if $(KLAYOUT) -zz -r scripts/handoff_check_gds.py -rd gds=$(HANDOFF_BAD)/keepout.gds -rd top=$(FLOW_TOP) \
	    -rd def_file=$(HANDOFF_DEF) -rd platform=$(PLATFORM_DIR) -rd macros="$(FLOW_MACROS)" \
	    -rd size="$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF_DIR)/$(FLOW_TOP).lef)" \
	    > $(HANDOFF_BAD)/gds.log 2>&1; then echo "the GDS check passed a box in the keep-out"; exit 1; fi
	@grep -F -f $(HANDOFF_BAD)/gds.expect $(HANDOFF_BAD)/gds.log || { echo "bad GDS: no miss of the added box"; exit 1; }
	@for fault in port clock rules; do \
	  awk -v fault=$$fault -f tests/cases/handoff_sdc_bad.awk $(HANDOFF_DIR)/$(FLOW_TOP)_func.sdc > $(HANDOFF_BAD)/$$fault.sdc; \
	  if HANDOFF_MODE=func HANDOFF_MODE_SDC=$(HANDOFF_BAD)/$$fault.sdc $(OPENROAD) -threads 2 -no_init -exit \
	      scripts/handoff_check_sdc.tcl > $(HANDOFF_BAD)/sdc_$$fault.log 2>&1; then \
	    echo "the SDC check passed the $$fault fault"; exit 1; fi; \
	done
	@grep -F "MISS read: [WARNING STA-0366] port 'egr_spare' not found." $(HANDOFF_BAD)/sdc_port.log || \
	  { echo "bad SDC (port): no miss"; exit 1; }
	@grep -F "MISS clocks: the mode defines {clk_axi clk_core}, expected {clk_axi clk_core tck}" $(HANDOFF_BAD)/sdc_clock.log || \
	  { echo "bad SDC (clock): no miss"; exit 1; }
	@for miss in 'MISS text: source is no SDC command' 'MISS text: a variable, file or call: set_load [expr' \
	    'MISS text: a driving cell names a library of one corner' \
	    'MISS gaps: as read: reset rst_axi_n has neither an input delay nor one bound'; do \
	  grep -F "$$miss" $(HANDOFF_BAD)/sdc_rules.log || { echo "bad SDC (rules): no '$$miss'"; exit 1; }; \
	done
	$(PYTHON) tests/cases/handoff_model_bad.py $(HANDOFF_DIR)/$(FLOW_TOP)_func_ss.lib $(HANDOFF_BAD)/$(FLOW_TOP)_func_ss.lib
	cp $(HANDOFF_DIR)/$(FLOW_TOP)_func_tt.lib $(HANDOFF_BAD)/
	@if $(PYTHON) scripts/handoff_check_models.py $(HANDOFF_BAD) $(FLOW_TOP) $(HANDOFF_BAD) func "ss tt" \
	    > $(HANDOFF_BAD)/models.log 2>&1; then echo "the models check passed a model without a clock tree path"; exit 1; fi
	@for miss in 'MISS arcs: $(FLOW_TOP)_func_ss: clock tck has no clock tree path' \
	    'MISS arcs: the func models leave out different ports at ss and tt'; do \
	  grep -F "$$miss" $(HANDOFF_BAD)/models.log || { echo "bad model: no '$$miss'"; exit 1; }; \
	done
	@if HANDOFF_MODE=func HANDOFF_MODE_SDC=$(HANDOFF_DIR)/$(FLOW_TOP)_func.sdc \
	    HANDOFF_WITHOUT_ARCS=$(HANDOFF_BAD)/handoff_without_arcs_func.txt $(OPENROAD) -threads 2 -no_init -exit \
	    scripts/handoff_check_sdc.tcl > $(HANDOFF_BAD)/sdc_model.log 2>&1; then \
	  echo "the model read-back passed a model without arcs"; exit 1; fi
	@for miss in 'the model has no setup arc on scan_in[0], but the flat timing has a path from it' \
	    'the model has no setup arc on egr_active, but the flat timing has a path to it'; do \
	  grep -F "MISS model: $$miss" $(HANDOFF_BAD)/sdc_model.log || { echo "bad model: no '$$miss'"; exit 1; }; \
	done
	@echo "the hand-off checks failed every broken view, as they must"
