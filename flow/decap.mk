# DECAP CAPACITANCE
# The table goes to $(DECAP_DIR)/decap_capacitance.{txt,csv}, with each simulator deck and log under runs/.

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DECAP_DIR ?= build/decap
DECAP_THREADS ?= 2
DECAP_RUN = $(PYTHON) scripts/decap_capacitance.py --platform $(PLATFORM_DIR) --threads $(DECAP_THREADS)

.PHONY: decap-capacitance decap-capacitance-bad

decap-capacitance:
	$(DECAP_RUN) --out $(DECAP_DIR)

define decap_fails
	@mkdir -p $(DECAP_DIR)/bad
	@if $(DECAP_RUN) --out $(DECAP_DIR)/bad/$(strip $(1)) $(2) > $(DECAP_DIR)/bad/$(strip $(1)).log 2>&1; then \
	  echo "decap $(strip $(1)): the run passed a bad input"; exit 1; fi
	@grep -m 1 -E '$(strip $(3))' $(DECAP_DIR)/bad/$(strip $(1)).log || \
	  { tail -20 $(DECAP_DIR)/bad/$(strip $(1)).log; echo "decap $(strip $(1)): failed without the expected message"; exit 1; }
	@test ! -e $(DECAP_DIR)/bad/$(strip $(1))/decap_capacitance.csv || \
	  { echo "decap $(strip $(1)): a table was written"; exit 1; }
endef

# A decap size that the kit lacks, a simulator that prints nothing, and a band that reaches 1 THz,
# where the series resistance of the decap shows
decap-capacitance-bad:
	$(call decap_fails,missing_cell,--cells DECAPx3_ASAP7_75t_R,^DECAP MISS DECAPx3_ASAP7_75t_R is not in .*asap7sc7p5t_28_R.sp)
	$(call decap_fails,silent_simulator,--cells DECAPx1_ASAP7_75t_R --corners TT --simulator true,\
	  ^DECAP MISS DECAPx1_ASAP7_75t_R TT: no operating point in the simulator output)
	$(call decap_fails,wide_band,--cells DECAPx10_ASAP7_75t_R --corners TT --band 1e8 1e12,\
	  ^DECAP MISS DECAPx10_ASAP7_75t_R TT: capacitance not flat)
