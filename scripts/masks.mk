# Changed masks of a metal-only ECO

# The GDS of a revision is compared with that of its start revision, flattened, layer by layer. Only metal and via
# layers may differ. The kit's layer files name the layers, and the DEF beside each GDS names the layers that the GDS
# merge draws for placement blockages and regions. The layouts must be built first.
KLAYOUT_TECH_DIR = $(FLOW_HOME)/platforms/asap7/KLayout
MASK_CHECK = python3 scripts/mask_diff.py --layer-properties $(KLAYOUT_TECH_DIR)/asap7.lyp \
	--technology $(KLAYOUT_TECH_DIR)/asap7.lyt --threads $(THREADS)
MASKS_START ?= $(ECO_START.$(REV))
MASKS_START_RESULTS = $(LAYOUT_DIR)/results/asap7/bicm/$(MASKS_START)

.PHONY: masks check-masks-bad
masks:
	@test -n "$(MASKS_START)" || { echo "masks: FAIL, $(REV) has no start revision"; exit 1; }
	@mkdir -p $(REPORTS)
	$(MASK_CHECK) --start $(MASKS_START_RESULTS)/6_final.gds --start-def $(MASKS_START_RESULTS)/6_final.def \
		--eco $(RESULTS)/6_final.gds --eco-def $(RESULTS)/6_final.def --report $(REPORTS)/masks.rpt

# The comparison must fail on a copy of the layout with one cell shifted by a site, and name its base layers
check-masks-bad:
	@mkdir -p $(BUILD)
	python3 tests/cases/masks_shift_cell.py $(RESULTS)/6_final.gds $(BUILD)/masks_bad.gds
	@if $(MASK_CHECK) --start $(RESULTS)/6_final.gds --start-def $(RESULTS)/6_final.def --eco $(BUILD)/masks_bad.gds \
		--eco-def $(RESULTS)/6_final.def --report $(BUILD)/masks_bad.rpt > $(BUILD)/masks_bad.log 2>&1; then \
		cat $(BUILD)/masks_bad.log; echo "check-masks-bad: the comparison passed a shifted cell"; exit 1; fi
	grep -E "^masks: FAIL layers other than metal and via differ: .*Gate drawing \(7/0\).*Active drawing \(11/0\)" \
		$(BUILD)/masks_bad.log
	@echo "check-masks-bad: the comparison fails on a cell shifted by one site, as it must"
