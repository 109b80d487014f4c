# layout of the ECO level. Release 1.6.1 lays out the patched copy as a new run of the block's flow, on the
# released outline and pins with the level's settings (flow/levels/acx_eco1.tcl), because the stream status
# mend put into spares of the 1.2 database missed setup by 3.8 ns. The metal-only route of release 1.3 stays below as eco-metal-route, eco-metal-gds and
# eco-metal-record, outside make signoff and CI.
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_SETTINGS := flow/levels/$(ECO).tcl
ECO_SETTINGS_ARGS := --settings flow/settings.tcl --settings $(ECO_SETTINGS)
ECO_FLOORPLAN_STAMP := $(call eco_stamp,floorplan,$(ECO_SYNTH_STAMP),$(LAYOUT_FILES) $(ECO_SETTINGS) \
	$(call stage_files,$(FLOORPLAN_STEPS)) flow/floorplan_acx.tcl)
ECO_PLACE_STAMP := $(call eco_stamp,place,$(ECO_FLOORPLAN_STAMP),$(call stage_files,$(PLACE_STEPS)) flow/scan_stitch.tcl)
ECO_CTS_STAMP := $(call eco_stamp,cts,$(ECO_PLACE_STAMP),$(call stage_files,$(CTS_STEPS)))
ECO_ROUTE_STAMP := $(call eco_stamp,route,$(ECO_CTS_STAMP),$(call stage_files,$(ROUTE_STEPS)))
ECO_FINAL_STAMP := $(call eco_stamp,final,$(ECO_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) scripts/merge_gds.py)

.PHONY: eco-floorplan eco-place eco-cts eco-route eco-gds
eco-floorplan: $(ECO_FLOORPLAN_STAMP)
eco-place: $(ECO_PLACE_STAMP)
eco-cts: $(ECO_CTS_STAMP)
eco-route: $(ECO_ROUTE_STAMP)
eco-gds: $(ECO_FINAL_STAMP)

define eco_stage
$$(ECO_$(1)_STAMP): $$(ECO_$(2)_STAMP)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	export NETLIST=$$(ECO_NETLIST) LEVEL_SETTINGS=$$(ECO_SETTINGS); \
	$$(call run_layout,$(if $(filter FLOORPLAN,$(1)),,$$(ECO_BUILD)/$(shell echo $(2) | tr A-Z a-z)/$$(TOP).odb),$$($(3)))
	touch $$@
endef
$(eval $(call eco_stage,FLOORPLAN,SYNTH,FLOORPLAN_STEPS))
$(eval $(call eco_stage,PLACE,FLOORPLAN,PLACE_STEPS))
$(eval $(call eco_stage,CTS,PLACE,CTS_STEPS))
$(eval $(call eco_stage,ROUTE,CTS,ROUTE_STEPS))
$(eval $(call eco_stage,FINAL,ROUTE,FINAL_STEPS))

# the metal-only ECO of release 1.3: the patch of tools/eco.mk goes into spares of the final 1.2 database
# (flow/eco_bist.tcl, with the end checks of tools/eco_step.tcl), then the unchanged finish step runs
ECO_PATCH := $(dir $(ECO_PATCH_STAMP))eco.json
ECO_METAL_ROUTE_STAMP := $(call eco_stamp,metal-eco,$(ECO_PATCH_STAMP) $(FINAL_STAMP),$(LAYOUT_FILES) \
	$(call stage_files,eco_bist) tools/eco_step.tcl tools/eco_layout.mk)
ECO_METAL_FINAL_STAMP := $(call eco_stamp,metal-final,$(ECO_METAL_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) \
	scripts/merge_gds.py)

.PHONY: eco-metal-route eco-metal-gds
eco-metal-route: $(ECO_METAL_ROUTE_STAMP)
eco-metal-gds: $(ECO_METAL_FINAL_STAMP)

$(ECO_METAL_ROUTE_STAMP): $(ECO_PATCH_STAMP) $(FINAL_STAMP)
	@test -n "$(ECO_PATCH_STAMP)" || { echo "eco-metal-route: no patch stamp ECO_PATCH_STAMP from tools/eco.mk"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/eco_bist
	LAYOUT_STEP=eco_bist IN_DB=$(BUILD)/final/$(TOP).odb OUT_DIR=$(@D)/eco_bist ECO_PATCH=$(ECO_PATCH) \
	    $(ROUTER) $(ROUTER_FLAGS) --run-record $(@D)/eco_bist.json -log $(@D)/eco_bist.log tools/eco_step.tcl \
	    > /dev/null || { tail -n 40 $(@D)/eco_bist.log; exit 1; }
	cp -r $(@D)/eco_bist/. $(@D)/
	touch $@

$(ECO_METAL_FINAL_STAMP): $(ECO_METAL_ROUTE_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(ECO_BUILD)/metal-eco/$(TOP).odb,$(FINAL_STEPS))
	touch $@

# data of the metal-only ECO's record: spares, nets routed again, and the slack through each rewired pin and
# patch cell on both layouts, timed by the router; the picture is drawn by OpenROAD, as the router draws none
ECO_RECORD := $(ECO_BUILD)/metal-record
.PHONY: eco-metal-record
eco-metal-record: eco-metal-gds
	rm -rf $(ECO_RECORD)
	mkdir -p $(ECO_RECORD)
	python3 scripts/eco_record.py pins $(ECO_PATCH) $(ECO_BUILD)/metal-eco/eco.rpt > $(ECO_RECORD)/pins.txt
	@for layout in before:$(BUILD)/final after:$(ECO_BUILD)/metal-final; do \
	    name=$${layout%%:*}; \
	    RECORD=slack RECORD_DB=$${layout#*:}/$(TOP).odb RECORD_PINS=$(ECO_RECORD)/pins.txt \
	    RECORD_OUT=$(ECO_RECORD)/$$name.tsv $(ROUTER) -exit -no_splash -threads $(THREADS) \
	        -log $(ECO_RECORD)/$$name.log scripts/eco_record.tcl > /dev/null; \
	    grep '^record:' $(ECO_RECORD)/$$name.log || { tail -n 20 $(ECO_RECORD)/$$name.log; exit 1; }; \
	done
	RECORD=image RECORD_DEF=$(ECO_BUILD)/metal-final/$(TOP).def RECORD_CELLS=$(ECO_BUILD)/metal-eco/eco.rpt \
	RECORD_IMAGE=doc/images/eco-1.3.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	    -log $(ECO_RECORD)/image.log scripts/eco_record.tcl > /dev/null \
	    && grep '^record:' $(ECO_RECORD)/image.log || { tail -n 20 $(ECO_RECORD)/image.log; exit 1; }
	python3 scripts/eco_record.py tables $(ECO_PATCH) $(ECO_BUILD)/metal-eco/eco.rpt --before $(ECO_RECORD)/before.tsv \
	    --after $(ECO_RECORD)/after.tsv > $(ECO_RECORD)/record.rst
	cat $(ECO_RECORD)/record.rst
