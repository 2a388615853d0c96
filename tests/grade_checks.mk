# CHECKS OF THE 1 GHZ GRADE
# Release 1.3 keeps release 1.2's outline and pins with clk_core at 1.000 ns. These checks read the
# grade's sign-off report, drop logs and hand-off views for what the sign-off command does not judge
# there: the clk_core arrival that the top balances to, the VSS drop at the grade's own bar, and an
# abstract that the top can swap in.

GRADE_SIGNOFF_DIR ?= build/signoff/grade
GRADE_REPORT ?= $(GRADE_SIGNOFF_DIR)/report.json
GRADE_HANDOFF_DIR ?= $(GRADE_DIR)/handoff
GRADE_LEF ?= $(GRADE_HANDOFF_DIR)/$(FLOW_TOP).lef
GRADE_NAME ?= release 1.3

RELEASE_SIGNOFF_DIR ?= build/signoff/metal
RELEASE_REPORT ?= $(RELEASE_SIGNOFF_DIR)/report.json
RELEASE_HANDOFF_DIR ?= build/metal/handoff
RELEASE_LEF ?= $(RELEASE_HANDOFF_DIR)/$(FLOW_TOP).lef
RELEASE_NAME ?= release 1.2

GRADE_CHECKS_DIR ?= build/grade_checks
GRADE_CHECKS_BAD_DIR ?= $(GRADE_CHECKS_DIR)/bad

# A bad input must make the command exit non-zero and print the miss that names it:
# $(call expect_miss,COMMAND,LOG,PATTERN)
define expect_miss
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the command passed, log in $(2)"; exit 1; fi
	@grep -E -- '$(3)' $(2) || { cat $(2); echo "$@: no line '$(3)' in $(2)"; exit 1; }
endef

.PHONY: grade-checks grade-checks-bad grade-clock-arrival grade-clock-arrival-bad grade-ir-rails grade-ir-rails-bad \
  grade-abstract grade-abstract-bad grade-tables grade-tables-bad

grade-checks: grade-clock-arrival grade-ir-rails grade-abstract grade-tables
grade-checks-bad: grade-clock-arrival-bad grade-ir-rails-bad grade-abstract-bad grade-tables-bad

# CLOCK ARRIVAL
# The top balances its clk_core tree to the mean arrival at the port registers that the hand-off
# states, 213.1 ps at SS (Stockerau-ROB integration, Timing models), so the grade must stay within
# 10 ps of it. The clock tree of both sets of func models is printed beside it for the integration
# note, and ARRIVAL_MODELS= leaves it out.
ARRIVAL_REFERENCE_PS ?= 213.1
ARRIVAL_TOLERANCE_PS ?= 10
ARRIVAL_CLOCK ?= clk_core
ARRIVAL_MODE ?= func
ARRIVAL_CORNER ?= SS
ARRIVAL_MODELS ?= --models '$(RELEASE_NAME)=$(RELEASE_HANDOFF_DIR)' --models '$(GRADE_NAME)=$(GRADE_HANDOFF_DIR)'
ARRIVAL_CHECK = $(PYTHON) scripts/clock_arrival.py --reference-ps $(ARRIVAL_REFERENCE_PS) \
  --tolerance-ps $(ARRIVAL_TOLERANCE_PS) --clock $(ARRIVAL_CLOCK) --mode $(ARRIVAL_MODE) --corner $(ARRIVAL_CORNER) \
  --top $(FLOW_TOP)

grade-clock-arrival:
	$(ARRIVAL_CHECK) $(ARRIVAL_MODELS) $(GRADE_REPORT)

# Copies of the report with the mean moved 11 ps further from the reference, without the item, and
# with the item worded otherwise, then the report beside a folder without models
ARRIVAL_BAD_MOVE_PS ?= 11
ARRIVAL_ITEM = port_skew/$(ARRIVAL_MODE)/$(ARRIVAL_CORNER)/$(ARRIVAL_CLOCK)
ARRIVAL_BAD = $(GRADE_CHECKS_BAD_DIR)/arrival

grade-clock-arrival-bad:
	@mkdir -p $(ARRIVAL_BAD)_no_models
	$(PYTHON) tests/cases/clock_arrival_moved.py $(GRADE_REPORT) $(ARRIVAL_BAD)_moved.json \
	  --item $(ARRIVAL_ITEM) --reference-ps $(ARRIVAL_REFERENCE_PS) --move-ps $(ARRIVAL_BAD_MOVE_PS)
	$(call expect_miss,$(ARRIVAL_CHECK) $(ARRIVAL_BAD)_moved.json,$(ARRIVAL_BAD)_moved.log,^MISS arrival: $(ARRIVAL_MODE) $(ARRIVAL_CORNER) $(ARRIVAL_CLOCK) mean)
	$(PYTHON) tests/cases/clock_arrival_moved.py $(GRADE_REPORT) $(ARRIVAL_BAD)_removed.json \
	  --item $(ARRIVAL_ITEM) --reference-ps $(ARRIVAL_REFERENCE_PS) --remove
	$(call expect_miss,$(ARRIVAL_CHECK) $(ARRIVAL_BAD)_removed.json,$(ARRIVAL_BAD)_removed.log,^MISS arrival: no item $(ARRIVAL_ITEM))
	$(PYTHON) tests/cases/clock_arrival_moved.py $(GRADE_REPORT) $(ARRIVAL_BAD)_garbled.json \
	  --item $(ARRIVAL_ITEM) --reference-ps $(ARRIVAL_REFERENCE_PS) --garble
	$(call expect_miss,$(ARRIVAL_CHECK) $(ARRIVAL_BAD)_garbled.json,$(ARRIVAL_BAD)_garbled.log,^MISS arrival: .*: item $(ARRIVAL_ITEM) reads)
	$(call expect_miss,$(ARRIVAL_CHECK) --models 'empty=$(ARRIVAL_BAD)_no_models' $(GRADE_REPORT),$(ARRIVAL_BAD)_no_models.log,^MISS models: no model)
	@echo "grade-clock-arrival-bad: the moved mean, the missing item, the garbled item and the missing models all fail"

# DROP ON EACH RAIL
# The sign-off judges both rails against 1.48%, and the grade's limits keep VSS to 1.13%, which only
# this check holds. VDD is printed beside it and is not judged here.
IR_LIMITS ?= VSS=1.13
IR_SHOWN ?= VDD

grade-ir-rails:
	$(PYTHON) scripts/ir_rails.py $(GRADE_SIGNOFF_DIR) $(IR_LIMITS) $(if $(IR_SHOWN),--show $(IR_SHOWN))

# Copies of the rail's reports with its worst drop at the limit in mV (1.13% of 700 mV: 7.91 mV),
# which must pass, 0.01 mV over it, with the log disagreeing, and without the per-net list
IR_BAD_NET ?= VSS
IR_BAD = $(GRADE_CHECKS_BAD_DIR)/ir
IR_BAD_LIMIT = $(patsubst $(IR_BAD_NET)=%,%,$(filter $(IR_BAD_NET)=%,$(IR_LIMITS)))
IR_BAD_LIMIT_MV = $(shell awk 'BEGIN { printf "%.2f", $(IR_BAD_LIMIT) * 7 }')
IR_BAD_OVER_MV = $(shell awk 'BEGIN { printf "%.2f", $(IR_BAD_LIMIT) * 7 + 0.01 }')
IR_BAD_CHECK = $(PYTHON) scripts/ir_rails.py $(IR_BAD)_over $(IR_BAD_NET)=$(IR_BAD_LIMIT)

grade-ir-rails-bad:
	@test -n "$(IR_BAD_LIMIT)" || { echo "grade-ir-rails-bad: IR_LIMITS gives no limit for $(IR_BAD_NET)"; exit 1; }
	$(PYTHON) tests/cases/ir_rail_over.py $(GRADE_SIGNOFF_DIR) $(IR_BAD)_at_limit \
	  --net $(IR_BAD_NET) --millivolts $(IR_BAD_LIMIT_MV)
	$(PYTHON) scripts/ir_rails.py $(IR_BAD)_at_limit $(IR_BAD_NET)=$(IR_BAD_LIMIT)
	$(PYTHON) tests/cases/ir_rail_over.py $(GRADE_SIGNOFF_DIR) $(IR_BAD)_over \
	  --net $(IR_BAD_NET) --millivolts $(IR_BAD_OVER_MV)
	$(call expect_miss,$(IR_BAD_CHECK),$(IR_BAD)_over.log,^MISS $(IR_BAD_NET): $(IR_BAD_OVER_MV)0 mV is over the limit of $(IR_BAD_LIMIT_MV)0 mV)
	sed -i 's/^\(Worstcase IR drop *: *\)[^ ]*/\11.00e-03/' $(IR_BAD)_over/ir/$(IR_BAD_NET).log
	$(call expect_miss,$(IR_BAD_CHECK),$(IR_BAD)_disagree.log,^MISS $(IR_BAD_NET): .* gives $(IR_BAD_OVER_MV)0 mV$(comma) its log)
	rm $(IR_BAD)_over/ir/$(IR_BAD_NET).voltage.csv
	$(call expect_miss,$(IR_BAD_CHECK),$(IR_BAD)_missing.log,^MISS $(IR_BAD_NET): cannot read)
	@echo "grade-ir-rails-bad: $(IR_BAD_NET) passes at $(IR_BAD_LIMIT_MV) mV and fails at $(IR_BAD_OVER_MV) mV, with its log disagreeing and without its list"

# ABSTRACT
# The grade drops into release 1.2's place in the top, so its abstract must match release 1.2's in
# outline, pins, supply pins and obstructions, the openings beside the keep-out included.
ABSTRACT_COMPARE = $(PYTHON) scripts/abstract_compare.py --top $(FLOW_TOP)

grade-abstract:
	$(ABSTRACT_COMPARE) --names '$(RELEASE_NAME)' '$(GRADE_NAME)' $(RELEASE_LEF) $(GRADE_LEF)

# A copy of release 1.2's abstract with one pin moved by one track and the M3 obstruction beside the
# keep-out one track wider. Both must be named.
ABSTRACT_BAD_PIN ?= axi_araddr[0]
ABSTRACT_BAD_MOVE ?= 0.048
ABSTRACT_BAD_LAYER ?= M3
ABSTRACT_BAD = $(GRADE_CHECKS_BAD_DIR)/abstract
ABSTRACT_BAD_PATTERN = $(subst [,.,$(subst ],.,$(ABSTRACT_BAD_PIN)))

grade-abstract-bad:
	@mkdir -p $(GRADE_CHECKS_BAD_DIR)
	$(PYTHON) tests/cases/abstract_bad.py $(RELEASE_LEF) $(ABSTRACT_BAD).lef \
	  --pin '$(ABSTRACT_BAD_PIN)' --move $(ABSTRACT_BAD_MOVE) --obs-layer $(ABSTRACT_BAD_LAYER)
	$(call expect_miss,$(ABSTRACT_COMPARE) --names '$(RELEASE_NAME)' 'bad copy' $(RELEASE_LEF) $(ABSTRACT_BAD).lef,$(ABSTRACT_BAD).log,^MISS pin $(ABSTRACT_BAD_PATTERN): shapes differ)
	@grep -E '^MISS (obs|opening) $(ABSTRACT_BAD_LAYER):' $(ABSTRACT_BAD).log || \
	  { echo "grade-abstract-bad: no miss of the $(ABSTRACT_BAD_LAYER) obstruction"; exit 1; }
	@echo "grade-abstract-bad: the moved pin and the wider obstruction both fail"

# TABLES FOR THE GRADE NOTE
# The floorplan check's utilization and SLVT share come from its layout figures logs or from the
# command line, and are shown as not given otherwise. The workload's power window holds the 600
# stores of its half-hit phase (Stockerau-ROB verification, Tests), and the bench reports no count.
RELEASE_FIGURES_LOG ?= -
GRADE_FIGURES_LOG ?= -
RELEASE_UTILIZATION ?= -
GRADE_UTILIZATION ?= -
RELEASE_SLVT_SHARE ?= -
GRADE_SLVT_SHARE ?= -
WORKLOAD_STORES ?= 600
GRADE_TABLES = $(PYTHON) scripts/grade_tables.py --names '$(RELEASE_NAME)' '$(GRADE_NAME)' \
  --layout-figures $(RELEASE_FIGURES_LOG) $(GRADE_FIGURES_LOG) \
  --floorplan-utilization $(RELEASE_UTILIZATION) $(GRADE_UTILIZATION) \
  --slvt-share $(RELEASE_SLVT_SHARE) $(GRADE_SLVT_SHARE) --stores $(WORKLOAD_STORES)

grade-tables:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@$(GRADE_TABLES) --ir-dirs $(RELEASE_SIGNOFF_DIR) $(GRADE_SIGNOFF_DIR) $(RELEASE_REPORT) $(GRADE_REPORT) \
	  > $(GRADE_CHECKS_DIR)/grade_tables.rst; \
	status=$$?; cat $(GRADE_CHECKS_DIR)/grade_tables.rst; exit $$status

# A copy of the grade's report without power_mw
TABLES_BAD_FIGURE ?= power_mw
TABLES_BAD = $(GRADE_CHECKS_BAD_DIR)/tables

grade-tables-bad:
	@mkdir -p $(GRADE_CHECKS_BAD_DIR)
	$(PYTHON) tests/cases/report_without_figure.py $(GRADE_REPORT) $(TABLES_BAD).json \
	  --figure $(TABLES_BAD_FIGURE)
	$(call expect_miss,$(GRADE_TABLES) --ir-dirs $(RELEASE_SIGNOFF_DIR) $(GRADE_SIGNOFF_DIR) $(RELEASE_REPORT) $(TABLES_BAD).json,$(TABLES_BAD).log,^MISS $(GRADE_NAME): figure $(TABLES_BAD_FIGURE) is not in)
	@echo "grade-tables-bad: the report without $(TABLES_BAD_FIGURE) fails"
