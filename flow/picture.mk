# PICTURES AND TIMING EXCERPTS FOR THE DOCUMENTS

FLOW_DIR ?= build/srob
FLOW_TOP ?= srob
FLOW_FINAL ?= $(FLOW_DIR)/final/$(FLOW_TOP)
FLOW_MACROS ?= fakeregfile_128x64 fakeram_256x64
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout

.PHONY: placement-image placement-image-bad placement-image-1.2 placement-marks-bad doc-placement-image signoff-paths \
  signoff-paths-bad

# PLACEMENT PICTURE
# PLACEMENT_DEF may name a DEF outside the flow, and PLACEMENT_LABEL says in the picture which layout it is.
PLACEMENT_DEF ?= $(FLOW_FINAL).def
PLACEMENT_LABEL ?= $(PLACEMENT_DEF)
PLACEMENT_MAX_BYTES = 204800
placement_image = $(KLAYOUT) -zz -r scripts/placement_image.py -rd def_file=$(1) -rd image=$(2) \
  -rd platform=$(PLATFORM_DIR) -rd macros="$(FLOW_MACROS)" -rd label="$(3)" $(4)

# Draws $(2) from DEF $(1) with label $(3) and the ECO marks $(4), logging to $(5).
define draw_placement
	rm -f $(2)
	$(call placement_image,$(1),$(2),$(3),$(4)) > $(5) 2>&1 || \
	  { tail -5 $(5); echo "no placement picture was written"; exit 1; }
	@tail -1 $(5)
	@size=$$(stat -c %s $(2)); test $$size -le $(PLACEMENT_MAX_BYTES) || \
	  { echo "placement picture has $$size bytes, over $(PLACEMENT_MAX_BYTES)"; rm -f $(2); exit 1; }
endef

$(FLOW_DIR)/placement.png: $(PLACEMENT_DEF) scripts/placement_image.py
	@mkdir -p $(FLOW_DIR)
	$(call draw_placement,$(PLACEMENT_DEF),$@,$(PLACEMENT_LABEL),,$(FLOW_DIR)/placement_image.log)

placement-image: $(FLOW_DIR)/placement.png

# RELEASE 1.2 PICTURE
# Release 1.1's ECO cells are those missing from release 1.0's DEF, and the spares in use are those
# of release 1.2's patch. The layouts are only read here, never rebuilt, so the picture is drawn again
# on every call.
PLACEMENT_1_2_DIR = build/metal
PLACEMENT_1_2_DEF = build/metal/final/$(FLOW_TOP).def
PLACEMENT_1_2_START = build/srob/final/$(FLOW_TOP).def
PLACEMENT_1_2_SPARES = eco/metal/spares.tsv
PLACEMENT_1_2_LABEL = release 1.2 (run picture-1.2)
placement_marks = -rd start_def=$(1) -rd spares=$(2) -rd added_by="release 1.1" -rd used_by="release 1.2"
PLACEMENT_1_2_MARKS = $(call placement_marks,$(PLACEMENT_1_2_START),$(PLACEMENT_1_2_SPARES))

ifneq ($(FLOW_DIR),$(PLACEMENT_1_2_DIR))
$(PLACEMENT_1_2_DIR)/placement.png: flow-force
	@for layout in $(PLACEMENT_1_2_DEF) $(PLACEMENT_1_2_START); do \
	  test -f $$layout || { echo "no layout at $$layout"; exit 1; }; done
	$(call draw_placement,$(PLACEMENT_1_2_DEF),$@,$(PLACEMENT_1_2_LABEL),$(PLACEMENT_1_2_MARKS),$(PLACEMENT_1_2_DIR)/placement_image.log)
endif

placement-image-1.2: $(PLACEMENT_1_2_DIR)/placement.png

# The README shows release 1.2. PLACEMENT_DOC=$(FLOW_DIR)/placement.png puts the plain picture there.
PLACEMENT_DOC ?= $(PLACEMENT_1_2_DIR)/placement.png

doc-placement-image: $(PLACEMENT_DOC)
	cp $(PLACEMENT_DOC) doc/placement.png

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

# The marks must refuse a start DEF that is missing or cut inside its components, and a spare list
# that names a spare the DEF does not hold.
PLACEMENT_MARKS_BAD_DIR = build/tests_picture/marks_bad

placement-marks-bad:
	@mkdir -p $(PLACEMENT_MARKS_BAD_DIR)
	@for layout in $(PLACEMENT_1_2_DEF) $(PLACEMENT_1_2_START); do \
	  test -f $$layout || { echo "no layout at $$layout"; exit 1; }; done
	rm -f $(PLACEMENT_MARKS_BAD_DIR)/absent.def
	head -n 20000 $(PLACEMENT_1_2_START) > $(PLACEMENT_MARKS_BAD_DIR)/cut.def
	sed 's/^spare_test_0_mux_0\t/spare_test_0_mux_1\t/' $(PLACEMENT_1_2_SPARES) > $(PLACEMENT_MARKS_BAD_DIR)/spares.tsv
	@grep -q '^spare_test_0_mux_1' $(PLACEMENT_MARKS_BAD_DIR)/spares.tsv || { echo "the bad spare list names no absent spare"; exit 1; }
	@for case in absent:$(PLACEMENT_1_2_SPARES):'start DEF cannot be read' cut:$(PLACEMENT_1_2_SPARES):'no complete COMPONENTS' \
	    spares:$(PLACEMENT_MARKS_BAD_DIR)/spares.tsv:'used spare not in .*spare_test_0_mux_1'; do \
	  name=$${case%%:*}; rest=$${case#*:}; spares=$${rest%%:*}; message=$${rest#*:}; \
	  start=$(PLACEMENT_MARKS_BAD_DIR)/$$name.def; test $$name = spares && start=$(PLACEMENT_1_2_START); \
	  if $(call placement_image,$(PLACEMENT_1_2_DEF),$(PLACEMENT_MARKS_BAD_DIR)/$$name.png,$$name,\
	      $(call placement_marks,$$start,$$spares)) > $(PLACEMENT_MARKS_BAD_DIR)/$$name.log 2>&1; then \
	    echo "placement picture drawn with the $$name case"; exit 1; fi; \
	  grep -m 1 "$$message" $(PLACEMENT_MARKS_BAD_DIR)/$$name.log || \
	    { tail -5 $(PLACEMENT_MARKS_BAD_DIR)/$$name.log; echo "$$name: failed without the expected message"; exit 1; }; \
	done
	@echo "placement marks refused all three bad inputs"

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
