# the grade's views beside the others (make handoff-fast), read back against its own pin table with its own
# constraints and limits (make handoff-check-fast). These lines stand apart from tools/level_fast.mk, which
# names the grade's copy stamp, so that a change here does not rebuild the grade.
FAST_PIN_TABLE := flow/levels/acx_fast_pins.tsv
HANDOFF_LEVEL_fast = HANDOFF_SOURCE=$(FAST_BUILD) HANDOFF_STAMP=$(FAST_FINAL_STAMP) HANDOFF_CONFIG=signoff/$(FAST).toml \
	HANDOFF_SDC_func=$(FAST_SDC_DIR)/func.sdc PIN_TABLE=$(FAST_PIN_TABLE)

# The grade's pin table is the one that the pin step writes from its final layout. It holds the released
# outline, signal pins and straps; the two supply pieces beside codebook banks 1 and 2 stand where those
# banks moved. The comparison must fail on its bad copies.
.PHONY: fast-pins
fast-pins: $(FAST_FINAL_STAMP)
	mkdir -p $(FAST_BUILD)/pins
	python3 scripts/pin_freeze.py --source "final DEF of the grade" $(FAST_BUILD)/final/$(TOP).def $(FAST_BUILD)/pins/pins.tsv
	diff <(grep -v '^#' $(FAST_PIN_TABLE)) <(grep -v '^#' $(FAST_BUILD)/pins/pins.tsv)
	python3 scripts/pin_table_compare.py flow/pins.tsv $(FAST_PIN_TABLE)
	bash tests/cases/pin_table_compare_bad/run.sh flow/pins.tsv $(FAST_PIN_TABLE) $(FAST_BUILD)/pins/bad
