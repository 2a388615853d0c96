# HAND-OFF VIEWS
# make handoff collects the views of the final layout for chip integration and reads each back.

HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_SDC = $(FLOW_DIR)/handoff_views.sdc
HANDOFF_PROCESSES = ss tt ff
HANDOFF_LIBS = $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_DIR)/$(FLOW_TOP)_$(process).lib)
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/$(FLOW_TOP),.gds .v .spef .sdc)
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(FLOW_TOP).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(FLOW_TOP)_pins.csv $(HANDOFF_DIR)/scan_chains.txt
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_tt = typical
HANDOFF_CORNER_ff = fast
OPENROAD ?= openroad
export HANDOFF_DIR

.PHONY: handoff handoff-check handoff-check-bad

handoff: handoff-check

# The ECO stage writes these beside the DEF, and placement writes the chain list.
$(FLOW_FINAL).v $(FLOW_FINAL).spef $(FLOW_FINAL).sdc $(FLOW_FINAL).odb: $(FLOW_FINAL).def ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/place.odb ;

# COPIES OF THE FINAL VIEWS
$(HANDOFF_COPIES): $(HANDOFF_DIR)/$(FLOW_TOP)%: $(FLOW_FINAL)%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/$(FLOW_TOP).lef: THREADS = 2
$(HANDOFF_DIR)/$(FLOW_TOP).lef: $(FLOW_FINAL).odb scripts/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(ROUTER_RUN) scripts/handoff_lef.tcl > $(FLOW_DIR)/handoff_lef.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff_lef.log; exit 1; }
	@grep '^supply pin' $(FLOW_DIR)/handoff_lef.log

# TIMING MODELS
# The final SDC less its driving cells, which the models must not carry
$(HANDOFF_SDC): $(FLOW_FINAL).sdc
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q driving_cell $@; then echo "$@ still holds a driving cell"; rm $@; exit 1; fi

$(HANDOFF_LIBS): THREADS = 2
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(FLOW_TOP)_%.lib: $(FLOW_FINAL).odb $(FLOW_FINAL).spef $(HANDOFF_SDC) scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=$(HANDOFF_CORNER_$*) HANDOFF_SDC=$(HANDOFF_SDC) $(ROUTER_RUN) scripts/handoff_timing.tcl \
	  > $(FLOW_DIR)/handoff_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff_$*.log; exit 1; }
	@test -s $@ || { echo "no timing model was written at $@"; exit 1; }
	@grep '^worst slack' $(FLOW_DIR)/handoff_$*.log | sed 's/^/$*: /'

# PIN ORDER
$(HANDOFF_DIR)/$(FLOW_TOP)_pins.csv: $(FLOW_FINAL).def scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_pins.py $< $@

# READ-BACK
# The views are read by OpenROAD and KLayout, as the top's flow would read them.
handoff-check: $(HANDOFF_FILES)
	$(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_views.tcl > $(FLOW_DIR)/handoff_check_views.log 2>&1 || \
	  { grep -E '^MISS|rror' $(FLOW_DIR)/handoff_check_views.log; exit 1; }
	@grep -E '^(lef|liberty|order|PASS)' $(FLOW_DIR)/handoff_check_views.log
	$(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_netlist.tcl > $(FLOW_DIR)/handoff_check_netlist.log 2>&1 || \
	  { grep -E '^MISS|rror' $(FLOW_DIR)/handoff_check_netlist.log; exit 1; }
	@grep -E '^(netlist|spef|chains|PASS)' $(FLOW_DIR)/handoff_check_netlist.log
	$(KLAYOUT) -zz -r scripts/handoff_check_gds.py -rd gds=$(HANDOFF_DIR)/$(FLOW_TOP).gds -rd top=$(FLOW_TOP) \
	  -rd size="$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF_DIR)/$(FLOW_TOP).lef)" -rd macros="$(FLOW_MACROS)"

# Each read-back must fail on a broken view: an abstract without tdo and VSS, a chain list whose
# chain 5 states one flop too many, and a size that the GDS does not have.
handoff-check-bad: $(HANDOFF_FILES)
	awk -f tests/cases/handoff_lef_bad.awk $(HANDOFF_DIR)/$(FLOW_TOP).lef > $(FLOW_DIR)/handoff_bad.lef
	@if HANDOFF_LEF=$(FLOW_DIR)/handoff_bad.lef $(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_views.tcl \
	    > $(FLOW_DIR)/handoff_check_views_bad.log 2>&1; then echo "the views check passed an abstract without tdo and VSS"; exit 1; fi
	@for miss in 'MISS supply: no VSS pin' 'MISS pins: $(FLOW_TOP)_ss has 1 pins not in the LEF: tdo' 'MISS order: tdo is not a LEF pin'; do \
	  grep -F -q "$$miss" $(FLOW_DIR)/handoff_check_views_bad.log || { echo "bad abstract: no '$$miss'"; exit 1; }; \
	done
	awk -f tests/cases/scan_chains_bad.awk $(HANDOFF_DIR)/scan_chains.txt > $(FLOW_DIR)/handoff_bad_chains.txt
	@if HANDOFF_CHAINS=$(FLOW_DIR)/handoff_bad_chains.txt $(OPENROAD) -threads 2 -no_init -exit scripts/handoff_check_netlist.tcl \
	    > $(FLOW_DIR)/handoff_check_netlist_bad.log 2>&1; then echo "the netlist check passed a wrong chain length"; exit 1; fi
	@grep -E '^MISS chains: chain 5 lists [0-9]+ flops and states' $(FLOW_DIR)/handoff_check_netlist_bad.log || \
	  { echo "bad chain list: no miss of chain 5"; exit 1; }
	@if $(KLAYOUT) -zz -r scripts/handoff_check_gds.py -rd gds=$(HANDOFF_DIR)/$(FLOW_TOP).gds -rd top=$(FLOW_TOP) \
	    -rd size="100 100" -rd macros="$(FLOW_MACROS)" > $(FLOW_DIR)/handoff_check_gds_bad.log 2>&1; then \
	  echo "the GDS check passed a wrong size"; exit 1; fi
	@grep '^MISS gds: the layout spans' $(FLOW_DIR)/handoff_check_gds_bad.log || { echo "bad size: no miss"; exit 1; }
	@echo "the hand-off checks failed the broken abstract, chain list and size, as they must"
