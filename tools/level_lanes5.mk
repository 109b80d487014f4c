# release 1.6, the five-lane derivative acx_lanes5: the ECO's patched copy (tools/eco.mk) at five search lanes,
# with ACX_VQ_LANES = 5 passed by the design description and to synthesis, laid out on its own outline by the
# shared stage scripts with the level's own settings (flow/levels/acx_lanes5.tcl), which flow/settings.tcl reads
# after its own through LEVEL_SETTINGS. A timing fix that needs RTL would go into lanes5/rtl.patch on the copy.
# lanes5/tb.patch gives the copy of the top testbench the lane count of the build before its ID read.
LANES5 := $(TOP)_lanes5
LANES5_BUILD := build/$(LANES5)
# the copy and its synthesis stay in the level's folder when a floorplan candidate lays out in another
LANES5_COPY_BUILD := build/$(LANES5)
LANES5_SETTINGS := flow/levels/$(LANES5).tcl
LANES5_PATCH := lanes5/rtl.patch
LANES5_TB_PATCH := lanes5/tb.patch
LANES5_DEFINES := ACX_VQ_LANES=5
LANES5_NETLIST := $(LANES5_COPY_BUILD)/synth/$(TOP).v
LANES5_RTL_FILES := $(RTL_FILES:rtl/%=$(LANES5_COPY_BUILD)/rtl/%)
lanes5_stamp = $(LANES5_BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)
lanes5_copy_stamp = $(LANES5_COPY_BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)
LANES5_PIN_TABLE := $(shell sed -n 's/^set pin_table \(flow\/[^ ]*\)$$/\1/p' $(LANES5_SETTINGS))
LANES5_LAYOUT_FILES := $(LAYOUT_FILES) $(LANES5_SETTINGS)

LANES5_COPY_STAMP := $(call lanes5_copy_stamp,copy,$(ECO_COPY_STAMP) $(LANES5_DEFINES),$(wildcard $(LANES5_PATCH)) \
	$(LANES5_TB_PATCH) scripts/design_defines.py)
# synthesis follows the RTL of the copy alone, so that a change of the testbench patch leaves it
LANES5_SYNTH_STAMP := $(call lanes5_copy_stamp,synth,$(ECO_COPY_STAMP) $(LANES5_DEFINES) threads $(LAYOUT_THREADS),\
	$(wildcard $(LANES5_PATCH)) $(SDC_FILES) tools/synth.tcl tools/unit_cells.tcl)
LANES5_FLOORPLAN_STAMP := $(call lanes5_stamp,floorplan,$(LANES5_SYNTH_STAMP),$(LANES5_LAYOUT_FILES) \
	$(call stage_files,$(FLOORPLAN_STEPS)) flow/floorplan_lanes5.tcl flow/pins_derive.tcl flow/pins.tsv $(LANES5_PIN_TABLE))
LANES5_PLACE_STAMP := $(call lanes5_stamp,place,$(LANES5_FLOORPLAN_STAMP),$(call stage_files,$(PLACE_STEPS)) \
	flow/scan_stitch.tcl)
LANES5_CTS_STAMP := $(call lanes5_stamp,cts,$(LANES5_PLACE_STAMP),$(call stage_files,$(CTS_STEPS)))
LANES5_ROUTE_STAMP := $(call lanes5_stamp,route,$(LANES5_CTS_STAMP),$(call stage_files,$(ROUTE_STEPS)))
LANES5_FINAL_STAMP := $(call lanes5_stamp,final,$(LANES5_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) \
	scripts/merge_gds.py)

.PHONY: lanes5-copy lanes5-synth lanes5-floorplan lanes5-place lanes5-cts lanes5-route lanes5-gds
lanes5-copy: $(LANES5_COPY_STAMP)
lanes5-synth: $(LANES5_SYNTH_STAMP)
lanes5-floorplan: $(LANES5_FLOORPLAN_STAMP)
lanes5-place: $(LANES5_PLACE_STAMP)
lanes5-cts: $(LANES5_CTS_STAMP)
lanes5-route: $(LANES5_ROUTE_STAMP)
lanes5-gds: $(LANES5_FINAL_STAMP)

# the ECO's patched copies of the RTL and the top testbench, the level's own patch where it has one, and a
# design description that passes the lane count to the design and the bench and names the level's settings
$(LANES5_COPY_STAMP): $(ECO_COPY_STAMP)
	rm -rf $(LANES5_COPY_BUILD)/rtl $(LANES5_COPY_BUILD)/tb $(@D)
	mkdir -p $(@D) $(LANES5_COPY_BUILD)/tb
	cp -r $(ECO_BUILD)/rtl $(LANES5_COPY_BUILD)/rtl
	cp $(ECO_BUILD)/tb/* $(LANES5_COPY_BUILD)/tb/
	$(if $(wildcard $(LANES5_PATCH)),patch -p1 --no-backup-if-mismatch -d $(LANES5_COPY_BUILD) < $(LANES5_PATCH))
	patch -p1 --no-backup-if-mismatch -d $(LANES5_COPY_BUILD) < $(LANES5_TB_PATCH)
	sed -i 's|^$(ECO_BUILD)/tb/|$(LANES5_COPY_BUILD)/tb/|' $(LANES5_COPY_BUILD)/tb/acx_tb.f
	sed -i 's|^$(ECO_BUILD)/rtl/|$(LANES5_COPY_BUILD)/rtl/|' $(LANES5_COPY_BUILD)/rtl/acx.f
	{ echo '$(LANES5_DEFINES:%=+define+%)'; sed 's|^-f $(ECO_BUILD)/rtl/acx.f$$|-f $(LANES5_COPY_BUILD)/rtl/acx.f|' \
	    $(ECO_BUILD)/x_after_reset.f; } > $(LANES5_COPY_BUILD)/x_after_reset.f
	grep -qx -- '-f $(LANES5_COPY_BUILD)/rtl/acx.f' $(LANES5_COPY_BUILD)/x_after_reset.f
	! grep -rq '$(ECO_BUILD)' $(LANES5_COPY_BUILD)/rtl $(LANES5_COPY_BUILD)/tb/acx_tb.f
	python3 scripts/eco_design.py design.json $(LANES5_COPY_BUILD) $(@D)/design.json
	python3 scripts/design_defines.py $(@D)/design.json $(LANES5_COPY_BUILD)/design.json $(LANES5_DEFINES) \
	    --flow-config $(LANES5_SETTINGS)
	touch $@

# synthesis of the copy at five lanes with the release's script and constraints
$(LANES5_SYNTH_STAMP): | $(LANES5_COPY_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_DEFINES="$(LANES5_DEFINES)" $(SYNTH) tools/synth.tcl $(TOP) $(FUNC_SDC) $(@D) $(LAYOUT_THREADS) "$(RESETS)" \
	    $(LANES5_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	$(SYNTH) tools/unit_cells.tcl $(TOP) $(LANES5_NETLIST) $(@D)/units.rpt > $(@D)/units.log 2>&1 \
	    || { tail -20 $(@D)/units.log; false; }
	touch $@

# the layout steps of tools/layout.mk with the level's netlist and settings
lanes5_layout = export NETLIST=$(LANES5_NETLIST) LEVEL_SETTINGS=$(LANES5_SETTINGS); $(call run_layout,$(1),$(2))

define lanes5_stage
$$(LANES5_$(1)_STAMP): $$(LANES5_$(2)_STAMP)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call lanes5_layout,$(if $(filter FLOORPLAN,$(1)),,$$(LANES5_BUILD)/$(shell echo $(2) | tr A-Z a-z)/$$(TOP).odb),$$($(3)))
	touch $$@
endef
$(eval $(call lanes5_stage,FLOORPLAN,SYNTH,FLOORPLAN_STEPS))
$(eval $(call lanes5_stage,PLACE,FLOORPLAN,PLACE_STEPS))
$(eval $(call lanes5_stage,CTS,PLACE,CTS_STEPS))
$(eval $(call lanes5_stage,ROUTE,CTS,ROUTE_STEPS))
$(eval $(call lanes5_stage,FINAL,ROUTE,FINAL_STEPS))

# floorplan candidates of the record: each candidate's settings (flow/levels/lanes5_candidates/NAME.tcl, which
# read the level's own) through placement and the global route of the place step, in build/acx_lanes5_NAME
LANES5_CANDIDATES := $(basename $(notdir $(wildcard flow/levels/lanes5_candidates/*.tcl)))
.PHONY: lanes5-candidates
lanes5-candidates: $(LANES5_SYNTH_STAMP)
	for candidate in $(LANES5_CANDIDATES); do \
	    $(MAKE) --no-print-directory lanes5-place LANES5_BUILD=build/$(LANES5)_$$candidate \
	        LANES5_SETTINGS=flow/levels/lanes5_candidates/$$candidate.tcl || exit 1; \
	done

# equivalence of a netlist of the level with its RTL at five lanes, scan_en held low and the scan outputs left
# out, as for the released levels
LANES5_EQUIV_STAGE ?= place
LANES5_EQUIV_STAMP := $(call lanes5_stamp,equiv-$(LANES5_EQUIV_STAGE),$(LANES5_$(shell echo $(LANES5_EQUIV_STAGE) \
	| tr a-z A-Z)_STAMP),$(wildcard tools/*.tcl))
.PHONY: lanes5-equiv
lanes5-equiv: $(LANES5_EQUIV_STAMP)
$(LANES5_EQUIV_STAMP): $(LANES5_$(shell echo $(LANES5_EQUIV_STAGE) | tr a-z A-Z)_STAMP) $(LANES5_COPY_STAMP)
	$(call equiv_run,$(LANES5_BUILD)/$(LANES5_EQUIV_STAGE)/$(TOP).v,$(LANES5_DEFINES:%=-D %) $(LANES5_RTL_FILES),\
	$(LANES5_COPY_BUILD)/synth/stages)

# the level's placed layout: the floorplan rules with its settings, released SRAMs only, the feed points of its
# sign-off configuration, and the early sign-off
LANES5_SETTINGS_ARGS := --settings flow/settings.tcl --settings $(LANES5_SETTINGS)
.PHONY: lanes5-check lanes5-early lanes5-paths-stage
lanes5-check: $(LANES5_PLACE_STAMP)
	@failed=0; \
	python3 scripts/check_floorplan.py $(LANES5_BUILD)/place/$(TOP).def --netlist $(LANES5_NETLIST) \
	    $(LANES5_SETTINGS_ARGS) || failed=1; \
	python3 scripts/check_sram_release.py $(LANES5_NETLIST) $(LANES5_BUILD)/place/$(TOP).v \
	    $(LANES5_BUILD)/place/$(TOP).def || failed=1; \
	python3 scripts/feed_points.py --check --config signoff/$(LANES5).toml $(LANES5_SETTINGS_ARGS) \
	    --def $(LANES5_BUILD)/place/$(TOP).def || failed=1; \
	bash tests/cases/lanes5_floorplan_bad/run.sh $(LANES5_BUILD)/place/$(TOP).def $(LANES5_BUILD)/place/global.def \
	    $(LANES5_NETLIST) $(LANES5_BUILD)/floorplan_bad $(LANES5_SETTINGS) || failed=1; \
	$(MAKE) --no-print-directory lanes5-channel-bad || failed=1; \
	test $$failed = 0

# the floorplan step must stop on a channel under 40 um: the coefficient memory 30 um under the frame buffers
LANES5_CHANNEL_BAD := $(BUILD)/lanes5-channel-bad
.PHONY: lanes5-channel-bad
lanes5-channel-bad: $(LANES5_SYNTH_STAMP)
	rm -rf $(LANES5_CHANNEL_BAD)
	mkdir -p $(LANES5_CHANNEL_BAD)/floorplan
	if NETLIST=$(LANES5_NETLIST) LEVEL_SETTINGS=tests/cases/lanes5_channel_bad/settings.tcl LAYOUT_STEP=floorplan \
	    IN_DB= OUT_DIR=$(LANES5_CHANNEL_BAD)/floorplan $(ROUTER) $(ROUTER_FLAGS) -log $(LANES5_CHANNEL_BAD)/floorplan.log \
	    tools/layout_step.tcl > /dev/null 2>&1; then \
	    echo "lanes5-channel-bad: FAIL, the floorplan step took a channel of 30 um"; exit 1; \
	fi
	grep -m 1 'channel of .* um, under 40 um' $(LANES5_CHANNEL_BAD)/floorplan.log
	@echo "lanes5-channel-bad: the floorplan step stops on the channel under 40 um, as it must"

lanes5-early: $(LANES5_PLACE_STAMP)
	signoff run signoff/$(LANES5).toml -j $(THREADS) --early $(LANES5_BUILD)/place/$(TOP).def

# path families on a stage's database (LANES5_PATHS_STAGE place or cts; the final layout's are make paths)
LANES5_PATHS_STAGE ?= place
lanes5-paths-stage: $(LANES5_$(shell echo $(LANES5_PATHS_STAGE) | tr a-z A-Z)_STAMP)
	mkdir -p $(LANES5_BUILD)/paths-$(LANES5_PATHS_STAGE)
	PATHS_DB=$(LANES5_BUILD)/$(LANES5_PATHS_STAGE)/$(TOP).odb PATHS_SDC=constraints/func.sdc \
	    PATHS_PROPAGATED=$(if $(filter place,$(LANES5_PATHS_STAGE)),0,1) THREADS=$(THREADS) \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) -log $(LANES5_BUILD)/paths-$(LANES5_PATHS_STAGE)/paths.log \
	    scripts/report_paths.tcl > /dev/null || { tail -n 20 $(LANES5_BUILD)/paths-$(LANES5_PATHS_STAGE)/paths.log; exit 1; }
	grep '^paths:' $(LANES5_BUILD)/paths-$(LANES5_PATHS_STAGE)/paths.log

# the level in CI: its flow through global placement, the early sign-off, the floorplan check, the result
# comparison with the four-lane RTL and the locked testbench's resets runs
.PHONY: lanes5
lanes5: $(LANES5_PLACE_STAMP)
	status=0; \
	$(MAKE) --no-print-directory lanes5-early || status=1; \
	$(MAKE) --no-print-directory lanes5-check || status=1; \
	$(MAKE) --no-print-directory lanes5-compare || status=1; \
	$(MAKE) --no-print-directory lanes5-locked-resets || status=1; \
	exit $$status

# sign-off of the level and the project's checks on its final layout: equivalence of the final netlist,
# released SRAMs, the floorplan rules on the placed and the routed layout, clock tree, scan shift through its
# own chains, reset, paths, idle power, and the resets runs from random starts on its RTL and netlist
LANES5_CHECKS := CHECK_DIR=$(LANES5_BUILD) CHECK_STAMP=$(LANES5_FINAL_STAMP) \
	CHECK_CHAINS=$(LANES5_BUILD)/place/chains.txt RESET_X_FILES=$(LANES5_COPY_BUILD)/x_after_reset.f \
	SIGNOFF_DIR=build/signoff/$(LANES5) IDLE_NETLIST=$(LANES5_BUILD)/final/$(TOP).v \
	IDLE_DEF=$(LANES5_BUILD)/final/$(TOP).def IDLE_SPEF=build/signoff/$(LANES5)/parasitics/typ_1p20V_25C.spef \
	OUT=$(LANES5_BUILD)/idle-power
.PHONY: signoff-lanes5 lanes5-checks
signoff-lanes5: lanes5-gds
	$(MAKE) lanes5-equiv LANES5_EQUIV_STAGE=place
	$(MAKE) lanes5-equiv LANES5_EQUIV_STAGE=final
	python3 scripts/check_sram_release.py $(LANES5_BUILD)/final/$(TOP).v $(LANES5_BUILD)/final/$(TOP).def \
	    $(LANES5_BUILD)/final/$(TOP).gds
	python3 scripts/check_floorplan.py $(LANES5_BUILD)/place/$(TOP).def --netlist $(LANES5_NETLIST) $(LANES5_SETTINGS_ARGS)
	python3 scripts/check_floorplan.py $(LANES5_BUILD)/final/$(TOP).def --netlist $(LANES5_NETLIST) \
	    $(LANES5_SETTINGS_ARGS) --routed --chains $(LANES5_BUILD)/place/chains.txt
	status=0; \
	signoff run signoff/$(LANES5).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory lanes5-checks || status=1; \
	$(MAKE) --no-print-directory lanes5-compare || status=1; \
	$(MAKE) --no-print-directory lanes5-locked-resets || status=1; \
	exit $$status

# the project's checks on the level's final layout, after a sign-off run has extracted it
lanes5-checks:
	status=0; \
	$(MAKE) --no-print-directory -k clock-tree scan-shift reset-x paths idle-power $(LANES5_CHECKS) || status=1; \
	$(MAKE) --no-print-directory resets-starts RESETS_NETLIST=$(LANES5_BUILD)/final/$(TOP).v \
	    RESETS_RTL=$(LANES5_COPY_BUILD)/rtl/acx.f RESETS_BENCH=$(LANES5_COPY_BUILD)/tb/acx_tb.f \
	    RESETS_DESIGN=$(LANES5_COPY_BUILD)/design.json RESETS_OUT=$(LANES5_BUILD)/resets-starts || status=1; \
	exit $$status
