# release 1.4, the compact derivative acx_compact: the synthesis of the patched copy (tools/eco.mk) laid
# out on the derivative's outline by the shared stage scripts, with the level's own settings
# (flow/levels/acx_compact.tcl), which flow/settings.tcl reads after its own through LEVEL_SETTINGS
COMPACT := $(TOP)_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_SETTINGS := flow/levels/$(COMPACT).tcl
COMPACT_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
compact_stamp = $(COMPACT_BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)
COMPACT_PIN_TABLE := $(shell sed -n 's/^set pin_table \(flow\/[^ ]*\)$$/\1/p' $(COMPACT_SETTINGS))
COMPACT_LAYOUT_FILES := $(LAYOUT_FILES) $(sort flow/levels/$(COMPACT).tcl $(COMPACT_SETTINGS))

COMPACT_FLOORPLAN_STAMP := $(call compact_stamp,floorplan,$(ECO_SYNTH_STAMP),$(COMPACT_LAYOUT_FILES) \
	$(call stage_files,$(FLOORPLAN_STEPS)) flow/floorplan_compact.tcl flow/pins_derive.tcl flow/pins.tsv $(COMPACT_PIN_TABLE))
COMPACT_PLACE_STAMP := $(call compact_stamp,place,$(COMPACT_FLOORPLAN_STAMP),$(call stage_files,$(PLACE_STEPS)) \
	flow/scan_stitch.tcl)
COMPACT_CTS_STAMP := $(call compact_stamp,cts,$(COMPACT_PLACE_STAMP),$(call stage_files,$(CTS_STEPS)))
COMPACT_ROUTE_STAMP := $(call compact_stamp,route,$(COMPACT_CTS_STAMP),$(call stage_files,$(ROUTE_STEPS)))
COMPACT_FINAL_STAMP := $(call compact_stamp,final,$(COMPACT_ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) \
	scripts/merge_gds.py)

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-gds
compact-floorplan: $(COMPACT_FLOORPLAN_STAMP)
compact-place: $(COMPACT_PLACE_STAMP)
compact-cts: $(COMPACT_CTS_STAMP)
compact-route: $(COMPACT_ROUTE_STAMP)
compact-gds: $(COMPACT_FINAL_STAMP)

# the layout steps of tools/layout.mk with the derivative's netlist and settings
compact_layout = export NETLIST=$(COMPACT_NETLIST) LEVEL_SETTINGS=$(COMPACT_SETTINGS); $(call run_layout,$(1),$(2))

# each stage from the database of the one before: stage, previous stage, steps
define compact_stage
$$(COMPACT_$(1)_STAMP): $$(COMPACT_$(2)_STAMP)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call compact_layout,$(if $(filter FLOORPLAN,$(1)),,$$(COMPACT_BUILD)/$(shell echo $(2) | tr A-Z a-z)/$$(TOP).odb),$$($(3)))
	touch $$@
endef
COMPACT_SYNTH_STAMP := $(ECO_SYNTH_STAMP)
$(eval $(call compact_stage,FLOORPLAN,SYNTH,FLOORPLAN_STEPS))
$(eval $(call compact_stage,PLACE,FLOORPLAN,PLACE_STEPS))
$(eval $(call compact_stage,CTS,PLACE,CTS_STEPS))
$(eval $(call compact_stage,ROUTE,CTS,ROUTE_STEPS))
$(eval $(call compact_stage,FINAL,ROUTE,FINAL_STEPS))

# floorplan candidates of the record: each candidate's settings (flow/levels/candidates/NAME.tcl, which read
# the level's own) through placement and the global route of the place step, in build/acx_compact_NAME
COMPACT_CANDIDATES := $(basename $(notdir $(wildcard flow/levels/candidates/*.tcl)))
.PHONY: compact-candidates
compact-candidates: $(ECO_SYNTH_STAMP)
	for candidate in $(COMPACT_CANDIDATES); do \
	    $(MAKE) --no-print-directory compact-place COMPACT_BUILD=build/$(COMPACT)_$$candidate \
	        COMPACT_SETTINGS=flow/levels/candidates/$$candidate.tcl || exit 1; \
	done

# equivalence of a netlist of the derivative with the patched RTL, scan_en held low and the scan outputs left
# out, as for the released levels
COMPACT_EQUIV_STAGE ?= place
COMPACT_EQUIV_STAMP := $(call compact_stamp,equiv-$(COMPACT_EQUIV_STAGE),$(COMPACT_$(shell echo $(COMPACT_EQUIV_STAGE) \
	| tr a-z A-Z)_STAMP),$(wildcard tools/*.tcl))
.PHONY: compact-equiv
compact-equiv: $(COMPACT_EQUIV_STAMP)
$(COMPACT_EQUIV_STAMP): $(COMPACT_$(shell echo $(COMPACT_EQUIV_STAGE) | tr a-z A-Z)_STAMP) $(ECO_COPY_STAMP)
	$(call equiv_run,$(COMPACT_BUILD)/$(COMPACT_EQUIV_STAGE)/$(TOP).v,$(ECO_RTL_FILES),$(ECO_BUILD)/synth/stages)

# the derivative's placed layout: the floorplan rules with its settings and their bad inputs, released SRAMs only,
# the feed points of its sign-off configuration, and the early sign-off
COMPACT_SETTINGS_ARGS := --settings flow/settings.tcl --settings $(COMPACT_SETTINGS)
.PHONY: compact-check compact-early
compact-check: $(COMPACT_PLACE_STAMP)
	@failed=0; \
	python3 scripts/check_floorplan.py $(COMPACT_BUILD)/place/$(TOP).def --netlist $(COMPACT_NETLIST) \
	    $(COMPACT_SETTINGS_ARGS) || failed=1; \
	python3 scripts/check_sram_release.py $(COMPACT_NETLIST) $(COMPACT_BUILD)/place/$(TOP).v \
	    $(COMPACT_BUILD)/place/$(TOP).def || failed=1; \
	python3 scripts/feed_points.py --check --config signoff/$(COMPACT).toml $(COMPACT_SETTINGS_ARGS) \
	    --def $(COMPACT_BUILD)/place/$(TOP).def || failed=1; \
	bash tests/cases/compact_floorplan_bad/run.sh $(COMPACT_BUILD)/place/$(TOP).def $(COMPACT_BUILD)/place/global.def \
	    $(COMPACT_NETLIST) $(COMPACT_BUILD)/floorplan_bad || failed=1; \
	test $$failed = 0

compact-early: $(COMPACT_PLACE_STAMP)
	signoff run signoff/$(COMPACT).toml -j $(THREADS) --early $(COMPACT_BUILD)/place/$(TOP).def

# the derivative in CI: its flow through global placement, the early sign-off, the floorplan check and the
# equivalence of its placed netlist
.PHONY: compact
compact: $(COMPACT_PLACE_STAMP)
	status=0; \
	$(MAKE) --no-print-directory compact-early || status=1; \
	$(MAKE) --no-print-directory compact-check || status=1; \
	$(MAKE) --no-print-directory compact-equiv COMPACT_EQUIV_STAGE=place || status=1; \
	exit $$status

# sign-off of the derivative and the project's checks on its final layout: equivalence of the final netlist,
# released SRAMs, the floorplan rules on the placed and the routed layout, clock tree, scan shift through
# its own chains, reset, paths, idle power, and the resets runs from random starts on its RTL (the ECO's patched
# copy) and netlist
COMPACT_CHECKS := CHECK_DIR=$(COMPACT_BUILD) CHECK_STAMP=$(COMPACT_FINAL_STAMP) \
	CHECK_CHAINS=$(COMPACT_BUILD)/place/chains.txt RESET_X_FILES=$(ECO_BUILD)/x_after_reset.f \
	SIGNOFF_DIR=build/signoff/$(COMPACT) IDLE_NETLIST=$(COMPACT_BUILD)/final/$(TOP).v \
	IDLE_DEF=$(COMPACT_BUILD)/final/$(TOP).def IDLE_SPEF=build/signoff/$(COMPACT)/parasitics/typ_1p20V_25C.spef \
	OUT=$(COMPACT_BUILD)/idle-power
.PHONY: signoff-compact
signoff-compact: compact-gds
	$(MAKE) compact-equiv COMPACT_EQUIV_STAGE=final
	python3 scripts/check_sram_release.py $(COMPACT_BUILD)/final/$(TOP).v $(COMPACT_BUILD)/final/$(TOP).def \
	    $(COMPACT_BUILD)/final/$(TOP).gds
	python3 scripts/check_floorplan.py $(COMPACT_BUILD)/place/$(TOP).def --netlist $(COMPACT_NETLIST) $(COMPACT_SETTINGS_ARGS)
	python3 scripts/check_floorplan.py $(COMPACT_BUILD)/final/$(TOP).def --netlist $(COMPACT_NETLIST) $(COMPACT_SETTINGS_ARGS) \
	    --routed --chains $(COMPACT_BUILD)/place/chains.txt
	status=0; \
	signoff run signoff/$(COMPACT).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k clock-tree scan-shift reset-x paths idle-power $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory resets-starts RESETS_NETLIST=$(COMPACT_BUILD)/final/$(TOP).v \
	    RESETS_RTL=$(ECO_BUILD)/rtl/acx.f RESETS_BENCH=$(ECO_BUILD)/tb/acx_tb.f RESETS_DESIGN=$(ECO_BUILD)/design.json \
	    RESETS_OUT=$(COMPACT_BUILD)/resets-starts || status=1; \
	exit $$status

# the derivative's views beside the released ones (make handoff-compact), read back against its own pin table
# (make handoff-check-compact)
HANDOFF_LEVEL_compact := HANDOFF_SOURCE=$(COMPACT_BUILD) HANDOFF_STAMP=$(COMPACT_FINAL_STAMP) \
	PIN_TABLE=$(or $(COMPACT_PIN_TABLE),$(COMPACT_BUILD)/floorplan/pins/pins.tsv)
