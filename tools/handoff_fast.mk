# the grade's views beside the others (make handoff-fast), read back against the released pin table with its
# own constraints and limits (make handoff-check-fast). This line stands apart from tools/level_fast.mk,
# which names the grade's copy stamp, so that adding a view does not rebuild the grade.
HANDOFF_LEVEL_fast = HANDOFF_SOURCE=$(FAST_BUILD) HANDOFF_STAMP=$(FAST_FINAL_STAMP) HANDOFF_CONFIG=signoff/$(FAST).toml \
	HANDOFF_SDC_func=$(FAST_SDC_DIR)/func.sdc
