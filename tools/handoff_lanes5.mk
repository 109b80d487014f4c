# the five-lane derivative's views beside the others (make handoff-lanes5), read back against its own pin table
# with its own limits (make handoff-check-lanes5)
LANES5_FROZEN_PINS := flow/levels/acx_lanes5_pins.tsv
HANDOFF_LEVEL_lanes5 = HANDOFF_SOURCE=$(LANES5_BUILD) HANDOFF_STAMP=$(LANES5_FINAL_STAMP) \
	HANDOFF_CONFIG=signoff/$(LANES5).toml PIN_TABLE=$(LANES5_FROZEN_PINS)

# The level's pin table is frozen from its first routed layout. The final layout must give the same table,
# and every signal pin keeps the released table's edge, layer, size and order on the new outline. The
# comparison must fail on its bad copies.
.PHONY: lanes5-pins
lanes5-pins: $(LANES5_FINAL_STAMP)
	mkdir -p $(LANES5_BUILD)/pins
	python3 scripts/pin_freeze.py --source "final DEF of the five-lane derivative" $(LANES5_BUILD)/final/$(TOP).def \
	    $(LANES5_BUILD)/pins/pins.tsv
	diff <(grep -v '^#' $(LANES5_FROZEN_PINS)) <(grep -v '^#' $(LANES5_BUILD)/pins/pins.tsv)
	python3 scripts/pin_table_compare.py --edges flow/pins.tsv $(LANES5_FROZEN_PINS)
	bash tests/cases/pin_table_compare_bad/run.sh flow/pins.tsv $(LANES5_FROZEN_PINS) $(LANES5_BUILD)/pins/bad --edges
