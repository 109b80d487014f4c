# layout of the metal-only ECO: the patch of tools/eco.mk goes into spares of the final 1.2 database
# (flow/eco_bist.tcl, with the end checks of tools/eco_step.tcl), then the unchanged finish step runs
ECO_PATCH := $(dir $(ECO_PATCH_STAMP))eco.json
ECO_ROUTE_STAMP := $(call eco_stamp,eco,$(ECO_PATCH_STAMP) $(FINAL_STAMP),$(LAYOUT_FILES) \
	$(call stage_files,eco_bist) tools/eco_step.tcl tools/eco_layout.mk)
ECO_FINAL_STAMP := $(call eco_stamp,final,$(ECO_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) scripts/merge_gds.py)

.PHONY: eco-route eco-gds
eco-route: $(ECO_ROUTE_STAMP)
eco-gds: $(ECO_FINAL_STAMP)

$(ECO_ROUTE_STAMP): $(ECO_PATCH_STAMP) $(FINAL_STAMP)
	@test -n "$(ECO_PATCH_STAMP)" || { echo "eco-route: no patch stamp ECO_PATCH_STAMP from tools/eco.mk"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/eco_bist
	LAYOUT_STEP=eco_bist IN_DB=$(BUILD)/final/$(TOP).odb OUT_DIR=$(@D)/eco_bist ECO_PATCH=$(ECO_PATCH) \
	    $(ROUTER) $(ROUTER_FLAGS) --run-record $(@D)/eco_bist.json -log $(@D)/eco_bist.log tools/eco_step.tcl \
	    > /dev/null || { tail -n 40 $(@D)/eco_bist.log; exit 1; }
	cp -r $(@D)/eco_bist/. $(@D)/
	touch $@

$(ECO_FINAL_STAMP): $(ECO_ROUTE_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(ECO_BUILD)/eco/$(TOP).odb,$(FINAL_STEPS))
	touch $@

# data of the ECO's record: spares, nets routed again, and the slack through each rewired pin and patch
# cell on both layouts, timed by the router; the picture is drawn by OpenROAD, as the router draws none
ECO_RECORD := $(ECO_BUILD)/record
.PHONY: eco-record
eco-record: eco-gds
	rm -rf $(ECO_RECORD)
	mkdir -p $(ECO_RECORD)
	python3 scripts/eco_record.py pins $(ECO_PATCH) $(ECO_BUILD)/eco/eco.rpt > $(ECO_RECORD)/pins.txt
	@for layout in before:$(BUILD) after:$(ECO_BUILD); do \
	    name=$${layout%%:*}; \
	    RECORD=slack RECORD_DB=$${layout#*:}/final/$(TOP).odb RECORD_PINS=$(ECO_RECORD)/pins.txt \
	    RECORD_OUT=$(ECO_RECORD)/$$name.tsv $(ROUTER) -exit -no_splash -threads $(THREADS) \
	        -log $(ECO_RECORD)/$$name.log scripts/eco_record.tcl > /dev/null; \
	    grep '^record:' $(ECO_RECORD)/$$name.log || { tail -n 20 $(ECO_RECORD)/$$name.log; exit 1; }; \
	done
	RECORD=image RECORD_DEF=$(ECO_BUILD)/final/$(TOP).def RECORD_CELLS=$(ECO_BUILD)/eco/eco.rpt \
	RECORD_IMAGE=doc/images/eco-1.3.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	    -log $(ECO_RECORD)/image.log scripts/eco_record.tcl > /dev/null \
	    && grep '^record:' $(ECO_RECORD)/image.log || { tail -n 20 $(ECO_RECORD)/image.log; exit 1; }
	python3 scripts/eco_record.py tables $(ECO_PATCH) $(ECO_BUILD)/eco/eco.rpt --before $(ECO_RECORD)/before.tsv \
	    --after $(ECO_RECORD)/after.tsv > $(ECO_RECORD)/record.rst
	cat $(ECO_RECORD)/record.rst
