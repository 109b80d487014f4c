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
	python3 scripts/design_clock.py $(@D)/design.json core_clk 7.692 $(FAST_BUILD)/design.json $(FAST_SDC_DIR)/func.sdc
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

# equivalence of a netlist of the grade with its own RTL, scan_en held low and the scan outputs left out
FAST_EQUIV_STAGE ?= place
FAST_EQUIV_STAMP := $(call fast_stamp,equiv-$(FAST_EQUIV_STAGE),$(FAST_$(shell echo $(FAST_EQUIV_STAGE) \
	| tr a-z A-Z)_STAMP),$(wildcard tools/*.tcl))
.PHONY: fast-equiv
fast-equiv: $(FAST_EQUIV_STAMP)
$(FAST_EQUIV_STAMP): $(FAST_$(shell echo $(FAST_EQUIV_STAGE) | tr a-z A-Z)_STAMP) $(FAST_COPY_STAMP)
	$(call equiv_run,$(FAST_BUILD)/$(FAST_EQUIV_STAGE)/$(TOP).v,$(FAST_RTL_FILES),$(FAST_BUILD)/synth/stages)

# the grade's placed layout: the released floorplan rules with its settings, released SRAMs only, the feed
# points of its sign-off configuration, and the early sign-off
FAST_SETTINGS_ARGS := --settings flow/settings.tcl --settings $(FAST_SETTINGS)
.PHONY: fast-check fast-early fast-paths-place
fast-check: $(FAST_PLACE_STAMP)
	@failed=0; \
	python3 scripts/check_floorplan.py $(FAST_BUILD)/place/$(TOP).def --netlist $(FAST_NETLIST) \
	    $(FAST_SETTINGS_ARGS) || failed=1; \
	python3 scripts/check_sram_release.py $(FAST_NETLIST) $(FAST_BUILD)/place/$(TOP).v \
	    $(FAST_BUILD)/place/$(TOP).def || failed=1; \
	python3 scripts/feed_points.py --check --config signoff/$(FAST).toml $(FAST_SETTINGS_ARGS) \
	    --def $(FAST_BUILD)/place/$(TOP).def || failed=1; \
	test $$failed = 0

fast-early: $(FAST_PLACE_STAMP)
	signoff run signoff/$(FAST).toml -j $(THREADS) --early $(FAST_BUILD)/place/$(TOP).def

# path families on a stage's database with estimated wires (FAST_PATHS_STAGE place or cts)
FAST_PATHS_STAGE ?= place
fast-paths-place: $(FAST_$(shell echo $(FAST_PATHS_STAGE) | tr a-z A-Z)_STAMP)
	mkdir -p $(FAST_BUILD)/paths-$(FAST_PATHS_STAGE)
	PATHS_DB=$(FAST_BUILD)/$(FAST_PATHS_STAGE)/$(TOP).odb PATHS_SDC=$(FAST_SDC_DIR)/func.sdc \
	    PATHS_PROPAGATED=$(if $(filter place,$(FAST_PATHS_STAGE)),0,1) THREADS=$(THREADS) \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) -log $(FAST_BUILD)/paths-$(FAST_PATHS_STAGE)/paths.log \
	    scripts/report_paths.tcl > /dev/null || { tail -n 20 $(FAST_BUILD)/paths-$(FAST_PATHS_STAGE)/paths.log; exit 1; }
	grep '^paths:' $(FAST_BUILD)/paths-$(FAST_PATHS_STAGE)/paths.log

# the grade in CI: its copy and patch, its flow through global placement, the early sign-off, the floorplan
# check and the equivalence of its placed netlist
.PHONY: fast
fast: $(FAST_PLACE_STAMP)
	status=0; \
	$(MAKE) --no-print-directory fast-early || status=1; \
	$(MAKE) --no-print-directory fast-check || status=1; \
	$(MAKE) --no-print-directory fast-equiv FAST_EQUIV_STAGE=place || status=1; \
	exit $$status

# sign-off of the grade and the project's checks on its final layout: equivalence of the final netlist,
# released SRAMs, the floorplan rules on the placed and the routed layout, clock tree, scan shift through
# its own chains, reset, paths, idle power at 130 MHz with a PCM sample every 2,708 cycles (48 kHz), and the
# resets runs from random starts on its RTL and netlist
FAST_CHECKS := CHECK_DIR=$(FAST_BUILD) CHECK_STAMP=$(FAST_FINAL_STAMP) CHECK_FUNC_SDC=$(FAST_SDC_DIR)/func.sdc \
	PATHS_MACRO_CLOCK_RULE=1 \
	CHECK_CHAINS=$(FAST_BUILD)/place/chains.txt RESET_X_FILES=$(FAST_BUILD)/x_after_reset.f \
	SIGNOFF_DIR=build/signoff/$(FAST) IDLE_NETLIST=$(FAST_BUILD)/final/$(TOP).v \
	IDLE_DEF=$(FAST_BUILD)/final/$(TOP).def IDLE_SPEF=build/signoff/$(FAST)/parasitics/typ_1p20V_25C.spef \
	IDLE_BENCH_ARGS="+period_ns=7.692 +sample_cycles=2708" OUT=$(FAST_BUILD)/idle-power
.PHONY: signoff-fast fast-checks
signoff-fast: fast-gds
	$(MAKE) fast-equiv FAST_EQUIV_STAGE=final
	python3 scripts/check_sram_release.py $(FAST_BUILD)/final/$(TOP).v $(FAST_BUILD)/final/$(TOP).def \
	    $(FAST_BUILD)/final/$(TOP).gds
	python3 scripts/check_floorplan.py $(FAST_BUILD)/place/$(TOP).def --netlist $(FAST_NETLIST) $(FAST_SETTINGS_ARGS)
	python3 scripts/check_floorplan.py $(FAST_BUILD)/final/$(TOP).def --netlist $(FAST_NETLIST) $(FAST_SETTINGS_ARGS) \
	    --routed --chains $(FAST_BUILD)/place/chains.txt
	status=0; \
	signoff run signoff/$(FAST).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# the project's checks on the grade's final layout, after a sign-off run has extracted it
fast-checks:
	status=0; \
	$(MAKE) --no-print-directory -k clock-tree scan-shift reset-x paths idle-power $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory resets-starts RESETS_NETLIST=$(FAST_BUILD)/final/$(TOP).v \
	    RESETS_RTL=$(FAST_BUILD)/rtl/acx.f RESETS_BENCH=$(FAST_BUILD)/tb/acx_tb.f RESETS_DESIGN=$(FAST_BUILD)/design.json \
	    RESETS_OUT=$(FAST_BUILD)/resets-starts || status=1; \
	exit $$status
