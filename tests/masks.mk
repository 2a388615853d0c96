# MASKS OF THE METAL-ONLY ECO
# Release 1.2 may change the routing masks of release 1.1 and no other. The comparison exits 1 when a
# base layer differs and 2 when it cannot compare. Neither GDS is a prerequisite, because their
# rules rerun synthesis, so a missing file fails the comparison instead.

MASKS_OLD ?= build/eco/final/$(FLOW_TOP).gds
MASKS_NEW ?= build/metal/final/$(FLOW_TOP).gds
MASKS_REPORT ?= build/metal/masks.txt
MASKS_THREADS ?= 4
MASKS_DIFF = $(PYTHON) scripts/mask_diff.py --platform $(PLATFORM_DIR) --threads $(MASKS_THREADS)

.PHONY: masks masks-bad

masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(MASKS_DIFF) --base-unchanged --report $(MASKS_REPORT) $(MASKS_OLD) $(MASKS_NEW)

# BAD INPUT
# A copy of MASKS_NEW with one spare cell moved by one site. Its comparison with MASKS_NEW must exit
# with 1 and name a base layer.
MASKS_BAD_DIR ?= build/metal/masks_bad
MASKS_BAD_GDS ?= $(MASKS_BAD_DIR)/$(FLOW_TOP)_moved.gds
MASKS_BAD_REPORT ?= $(MASKS_BAD_DIR)/masks.txt
MASKS_MOVE_INSTANCE ?= spare_slot_table_0_mux_0
MASKS_MOVE ?= 0.054 0

masks-bad:
	@mkdir -p $(MASKS_BAD_DIR)
	$(PYTHON) tests/cases/masks_move_cell.py $(MASKS_NEW) $(MASKS_BAD_GDS) --instance '$(MASKS_MOVE_INSTANCE)' --move $(MASKS_MOVE)
	@$(MASKS_DIFF) --base-unchanged --report $(MASKS_BAD_REPORT) $(MASKS_NEW) $(MASKS_BAD_GDS) > $(MASKS_BAD_DIR)/masks.log 2>&1; \
	status=$$?; \
	if [ $$status != 1 ]; then \
	  tail -20 $(MASKS_BAD_DIR)/masks.log; echo "masks-bad: the comparison exited with $$status, not 1"; exit 1; fi
	@grep -A 20 '^changed layers:' $(MASKS_BAD_REPORT)
	@grep -q '^base layers changed: [0-9]' $(MASKS_BAD_REPORT) || \
	  { echo "masks-bad: the report names no changed base layer"; exit 1; }
	@echo "masks-bad: the moved cell fails the check on a base layer"
