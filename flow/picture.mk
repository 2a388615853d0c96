# PICTURES AND TIMING EXCERPTS FOR THE DOCUMENTS

FLOW_DIR ?= build/srob
FLOW_TOP ?= srob
FLOW_FINAL ?= $(FLOW_DIR)/final/$(FLOW_TOP)
FLOW_MACROS ?= fakeregfile_128x64 fakeram_256x64
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout

.PHONY: placement-image placement-image-bad doc-placement-image signoff-paths signoff-paths-bad

# PLACEMENT PICTURE
# PLACEMENT_DEF may name a DEF outside the flow, and PLACEMENT_LABEL says in the picture which layout it is.
PLACEMENT_DEF ?= $(FLOW_FINAL).def
PLACEMENT_LABEL ?= $(PLACEMENT_DEF)
PLACEMENT_MAX_BYTES = 204800
placement_image = $(KLAYOUT) -zz -r scripts/placement_image.py -rd def_file=$(1) -rd image=$(2) \
  -rd platform=$(PLATFORM_DIR) -rd macros="$(FLOW_MACROS)" -rd label="$(3)"

$(FLOW_DIR)/placement.png: $(PLACEMENT_DEF) scripts/placement_image.py
	@mkdir -p $(FLOW_DIR)
	rm -f $@
	$(call placement_image,$(PLACEMENT_DEF),$@,$(PLACEMENT_LABEL)) > $(FLOW_DIR)/placement_image.log 2>&1 || \
	  { tail -5 $(FLOW_DIR)/placement_image.log; echo "no placement picture was written"; exit 1; }
	@tail -1 $(FLOW_DIR)/placement_image.log
	@size=$$(stat -c %s $@); test $$size -le $(PLACEMENT_MAX_BYTES) || \
	  { echo "placement picture has $$size bytes, over $(PLACEMENT_MAX_BYTES)"; rm -f $@; exit 1; }

placement-image: $(FLOW_DIR)/placement.png

doc-placement-image: $(FLOW_DIR)/placement.png
	cp $(FLOW_DIR)/placement.png doc/placement.png

# The picture must refuse a DEF without components and one without the cells of a unit (here the TAP).
PLACEMENT_BAD_DIR = $(FLOW_DIR)/placement_bad

placement-image-bad: $(PLACEMENT_DEF)
	@mkdir -p $(PLACEMENT_BAD_DIR)
	awk '/^COMPONENTS/ { print "COMPONENTS 0 ;"; skip = 1; next } /^END COMPONENTS/ { skip = 0 } !skip' \
	  $(PLACEMENT_DEF) > $(PLACEMENT_BAD_DIR)/no_components.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && $$2 ~ /^u_tap[.\/]/)' \
	  $(PLACEMENT_DEF) > $(PLACEMENT_BAD_DIR)/no_tap.def
	@for case in no_components:'has no components' no_tap:'no cells of u_tap'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call placement_image,$(PLACEMENT_BAD_DIR)/$$name.def,$(PLACEMENT_BAD_DIR)/$$name.png,$$name) \
	      > $(PLACEMENT_BAD_DIR)/$$name.log 2>&1; then \
	    echo "placement picture drawn from $$name.def"; exit 1; fi; \
	  grep -m 1 "$$message" $(PLACEMENT_BAD_DIR)/$$name.log || \
	    { tail -5 $(PLACEMENT_BAD_DIR)/$$name.log; echo "$$name: failed without the expected message"; exit 1; }; \
	done
	@echo "placement picture refused both bad DEFs"

# TIMING PATH EXCERPT OF A SIGN-OFF RUN
# SIGNOFF_PATHS_TITLE says in the excerpt which run and layout it comes from.
SIGNOFF_RUN_DIR ?= build/signoff/full
SIGNOFF_PATHS ?= $(FLOW_DIR)/signoff_paths.txt
SIGNOFF_PATHS_TITLE ?=
SIGNOFF_PATHS_BAD_DIR = $(FLOW_DIR)/signoff_paths_bad

signoff-paths:
	@test -f $(SIGNOFF_RUN_DIR)/report.json || { echo "no sign-off run in $(SIGNOFF_RUN_DIR)"; exit 1; }
	$(PYTHON) scripts/signoff_paths.py $(SIGNOFF_RUN_DIR) $(SIGNOFF_PATHS) --title "$(SIGNOFF_PATHS_TITLE)"

# The excerpt must refuse a run with one report missing, one cut short, and one without its worst path.
signoff-paths-bad:
	@mkdir -p $(SIGNOFF_PATHS_BAD_DIR)
	$(PYTHON) tests/cases/signoff_paths_damage.py $(SIGNOFF_RUN_DIR) $(SIGNOFF_PATHS_BAD_DIR)
	@for case in missing:'missing report' truncated:'no data arrival time' dropped:'but report.json gives'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/signoff_paths.py $(SIGNOFF_PATHS_BAD_DIR)/$$name $(SIGNOFF_PATHS_BAD_DIR)/$$name.txt \
	      > $(SIGNOFF_PATHS_BAD_DIR)/$$name.log 2>&1; then \
	    echo "the excerpt was written from the $$name run"; exit 1; fi; \
	  grep -m 1 "$$message" $(SIGNOFF_PATHS_BAD_DIR)/$$name.log || \
	    { cat $(SIGNOFF_PATHS_BAD_DIR)/$$name.log; echo "$$name: failed without the expected message"; exit 1; }; \
	done
	@echo "the excerpt refused all three damaged runs"
