# release 1.5, the 130 MHz speed grade acx_fast: the ECO's patched copy (tools/eco.mk) with the grade's own
# timing patch (fast/rtl.patch) applied to a further copy, synthesized at 7.692 ns (constraints/acx_fast) and
# laid out on the released outline and pins by the shared stage scripts, with the level's own settings
# (flow/levels/acx_fast.tcl) read after flow/settings.tcl through LEVEL_SETTINGS
FAST := $(TOP)_fast
FAST_BUILD := build/$(FAST)
FAST_SETTINGS := flow/levels/$(FAST).tcl
FAST_PATCH := fast/rtl.patch
FAST_SDC_DIR := constraints/$(FAST)
FAST_SDC_FILES := $(sort $(wildcard $(FAST_SDC_DIR)/*.sdc))
FAST_NETLIST := $(FAST_BUILD)/synth/$(TOP).v
FAST_RTL_FILES := $(RTL_FILES:rtl/%=$(FAST_BUILD)/rtl/%)
fast_stamp = $(FAST_BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)
FAST_LAYOUT_FILES := $(LAYOUT_FILES) $(FAST_SDC_FILES) $(FAST_SETTINGS)

FAST_COPY_STAMP := $(call fast_stamp,copy,$(ECO_COPY_STAMP),$(wildcard $(FAST_PATCH)) tools/level_fast.mk \
	scripts/design_clock.py)
FAST_SYNTH_STAMP := $(call fast_stamp,synth,$(FAST_COPY_STAMP) threads $(LAYOUT_THREADS),$(SDC_FILES) $(FAST_SDC_FILES) \
	tools/synth.tcl tools/unit_cells.tcl scripts/sdc_flatten.py)
FAST_FLOORPLAN_STAMP := $(call fast_stamp,floorplan,$(FAST_SYNTH_STAMP),$(FAST_LAYOUT_FILES) \
	$(call stage_files,$(FLOORPLAN_STEPS)) flow/floorplan_acx.tcl)
FAST_PLACE_STAMP := $(call fast_stamp,place,$(FAST_FLOORPLAN_STAMP),$(call stage_files,$(PLACE_STEPS)) flow/scan_stitch.tcl)
FAST_CTS_STAMP := $(call fast_stamp,cts,$(FAST_PLACE_STAMP),$(call stage_files,$(CTS_STEPS)))
FAST_ROUTE_STAMP := $(call fast_stamp,route,$(FAST_CTS_STAMP),$(call stage_files,$(ROUTE_STEPS)))
FAST_FINAL_STAMP := $(call fast_stamp,final,$(FAST_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) scripts/merge_gds.py)

.PHONY: fast-copy fast-synth fast-floorplan fast-place fast-cts fast-route fast-gds
fast-copy: $(FAST_COPY_STAMP)
fast-synth: $(FAST_SYNTH_STAMP)
fast-floorplan: $(FAST_FLOORPLAN_STAMP)
fast-place: $(FAST_PLACE_STAMP)
fast-cts: $(FAST_CTS_STAMP)
fast-route: $(FAST_ROUTE_STAMP)
fast-gds: $(FAST_FINAL_STAMP)

# the ECO's patched copies of the RTL and the top testbench, the grade's patch on the RTL, and a design
# description with the grade's clock
$(FAST_COPY_STAMP): $(ECO_COPY_STAMP)
	rm -rf $(FAST_BUILD)/rtl $(FAST_BUILD)/tb $(@D)
	mkdir -p $(@D) $(FAST_BUILD)/tb
	cp -r $(ECO_BUILD)/rtl $(FAST_BUILD)/rtl
	cp $(ECO_BUILD)/tb/* $(FAST_BUILD)/tb/
	$(if $(wildcard $(FAST_PATCH)),patch -p1 --no-backup-if-mismatch -d $(FAST_BUILD) < $(FAST_PATCH))
	sed -i 's|^$(ECO_BUILD)/tb/|$(FAST_BUILD)/tb/|' $(FAST_BUILD)/tb/acx_tb.f
	sed -i 's|^$(ECO_BUILD)/rtl/|$(FAST_BUILD)/rtl/|' $(FAST_BUILD)/rtl/acx.f
	sed 's|^-f $(ECO_BUILD)/rtl/acx.f$$|-f $(FAST_BUILD)/rtl/acx.f|' $(ECO_BUILD)/x_after_reset.f > $(FAST_BUILD)/x_after_reset.f
	grep -qx -- '-f $(FAST_BUILD)/rtl/acx.f' $(FAST_BUILD)/x_after_reset.f
	! grep -rq '$(ECO_BUILD)' $(FAST_BUILD)/rtl $(FAST_BUILD)/tb/acx_tb.f
	python3 scripts/eco_design.py design.json $(FAST_BUILD) $(@D)/design.json
	python3 scripts/design_clock.py $(@D)/design.json core_clk 7.692 $(FAST_BUILD)/design.json
	touch $@

# synthesis of the grade's copy at 7.692 ns, from its functional constraints made into one file
$(FAST_SYNTH_STAMP): $(FAST_COPY_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/sdc_flatten.py $(FAST_SDC_DIR)/func.sdc $(@D)/func.sdc
	$(SYNTH) tools/synth.tcl $(TOP) $(@D)/func.sdc $(@D) $(LAYOUT_THREADS) "$(RESETS)" $(FAST_RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; false; }
	! grep -q 'SDC-00' $(@D)/synth.log
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	$(SYNTH) tools/unit_cells.tcl $(TOP) $(FAST_NETLIST) $(@D)/units.rpt > $(@D)/units.log 2>&1 \
	    || { tail -20 $(@D)/units.log; false; }
	touch $@

# the layout steps of tools/layout.mk with the grade's netlist, constraints and settings
fast_layout = export NETLIST=$(FAST_NETLIST) LEVEL_SETTINGS=$(FAST_SETTINGS) SDC=$(FAST_SDC_DIR)/flow.sdc; \
	$(call run_layout,$(1),$(2))

define fast_stage
$$(FAST_$(1)_STAMP): $$(FAST_$(2)_STAMP)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call fast_layout,$(if $(filter FLOORPLAN,$(1)),,$$(FAST_BUILD)/$(shell echo $(2) | tr A-Z a-z)/$$(TOP).odb),$$($(3)))
	touch $$@
endef
$(eval $(call fast_stage,FLOORPLAN,SYNTH,FLOORPLAN_STEPS))
$(eval $(call fast_stage,PLACE,FLOORPLAN,PLACE_STEPS))
$(eval $(call fast_stage,CTS,PLACE,CTS_STEPS))
$(eval $(call fast_stage,ROUTE,CTS,ROUTE_STEPS))
$(eval $(call fast_stage,FINAL,ROUTE,FINAL_STEPS))
