# -----------------------------------------------------------------------------
# gds_masks.mk  Masks changed by the metal-only ECO
# -----------------------------------------------------------------------------

.PHONY: gds-masks gds-masks-same gds-masks-bad

GDS_MASKS_OLD    ?= build/spare/flow/$(TOP).gds
GDS_MASKS_NEW    ?= build/metal/flow/$(TOP).gds
GDS_MASKS_REPORT ?= build/metal/flow/reports/gds_masks.txt
GDS_MASKS_HOLD   ?= Metal1,Metal5,Via4,TopVia1,TopMetal1

# Self-tests write beside the report
GDS_MASKS_TEST   ?= $(dir $(GDS_MASKS_REPORT))
GDS_MASKS_MOVED  := $(GDS_MASKS_TEST)gds_masks_moved.gds

GDS_MASKS := $(PIN_CPUS) $(PYTHON_EXE) scripts/gds_masks.py

# -----------------------------------------------------------------------------
# Comparison of the releases
# -----------------------------------------------------------------------------

gds-masks: scripts/gds_masks.py $(GDS_MASKS_OLD) $(GDS_MASKS_NEW)
	$(GDS_MASKS) $(GDS_MASKS_OLD) $(GDS_MASKS_NEW) $(GDS_MASKS_REPORT) --hold $(GDS_MASKS_HOLD)

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

# The old GDS against itself must pass with no mask changed
gds-masks-same: scripts/gds_masks.py $(GDS_MASKS_OLD)
	$(GDS_MASKS) $(GDS_MASKS_OLD) $(GDS_MASKS_OLD) $(GDS_MASKS_TEST)gds_masks_same.txt --hold $(GDS_MASKS_HOLD)
	grep '^PASS gds masks: no mask changed' $(GDS_MASKS_TEST)gds_masks_same.txt
	@! grep '^MASK CHANGED' $(GDS_MASKS_TEST)gds_masks_same.txt

# One standard cell moved by a site must fail on base layers, with exit
# status 1: status 2 means that the comparison did not run
gds-masks-bad: gds-masks-same scripts/gds_move_cell.py
	@mkdir -p $(GDS_MASKS_TEST)
	$(PIN_CPUS) $(PYTHON_EXE) scripts/gds_move_cell.py $(GDS_MASKS_OLD) $(GDS_MASKS_MOVED)
	@status=0; $(GDS_MASKS) $(GDS_MASKS_OLD) $(GDS_MASKS_MOVED) $(GDS_MASKS_TEST)gds_masks_moved.txt \
	  --hold $(GDS_MASKS_HOLD) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gds-masks gave status $$status on a moved cell, not 1"; exit 1; fi
	grep '^FAIL gds masks: .*base layers changed: ' $(GDS_MASKS_TEST)gds_masks_moved.txt
	grep '^  only in old: ' $(GDS_MASKS_TEST)gds_masks_moved.txt
