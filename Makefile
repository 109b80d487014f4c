SHELL := /bin/bash
TOP := acx
BUILD := build/$(TOP)
# THREADS sets the parallelism of simulation, sign-off and the checks. The layout's thread count is a
# property of the layout: the placer and router give a different layout at another count, so synthesis
# and every layout stage run with LAYOUT_THREADS whatever THREADS or the command line says.
THREADS ?= 4
override LAYOUT_THREADS := 8

MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CLOCKS := core_clk ring_clk
RESETS := core_rst_n ring_rst_n

# sources, in the order of rtl/acx.f where it exists
RTL_FILES := $(if $(wildcard rtl/acx.f),$(shell sed -e 's/\#.*//' rtl/acx.f),rtl/acx_pkg.sv $(filter-out rtl/acx_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# files that every layout step reads, and those of each stage's own steps
LAYOUT_FILES := flow/setup.tcl flow/settings.tcl flow/kit.tcl $(SDC_FILES) tools/layout.mk tools/layout_step.tcl \
	$(wildcard tools/hooks/extract.tcl)
stage_files = $(wildcard $(foreach step,$(1),flow/$(step).tcl tools/hooks/$(step).tcl))

# what the layout scripts read, beside IN_DB and OUT_DIR of each step
export NETLIST := $(BUILD)/synth/$(TOP).v
export SDC := constraints/flow.sdc
export THREADS
export LAYOUT_THREADS

# layout steps of each stage, flow/STEP.tcl in this order
FLOORPLAN_STEPS := floorplan pins scan_replace pdn spares
PLACE_STEPS := place
CTS_STEPS := cts
ROUTE_STEPS := route eco eco2
FINAL_STEPS := finish

# a stage is redone when the content of its inputs changes, and its stamp is named by a hash of the upstream
# stamp and of the files that it reads.
stamp = $(BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)
SYNTH_STAMP := $(call stamp,synth,threads $(LAYOUT_THREADS),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/unit_cells.tcl)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(SYNTH_STAMP),$(LAYOUT_FILES) $(call stage_files,$(FLOORPLAN_STEPS)) \
	flow/floorplan_acx.tcl)
PLACE_STAMP := $(call stamp,place,$(FLOORPLAN_STAMP),$(call stage_files,$(PLACE_STEPS)) flow/scan_stitch.tcl)
CTS_STAMP := $(call stamp,cts,$(PLACE_STAMP),$(call stage_files,$(CTS_STEPS)))
ROUTE_STAMP := $(call stamp,route,$(CTS_STAMP),$(call stage_files,$(ROUTE_STEPS)))
FINAL_STAMP := $(call stamp,final,$(ROUTE_STAMP),$(call stage_files,$(FINAL_STEPS)) scripts/merge_gds.py)

# ci proves the placed netlist, and make signoff the final one
EQUIV_STAGE ?= place
EQUIV_NETLIST := $(BUILD)/$(EQUIV_STAGE)/$(TOP).v
EQUIV_NETLIST_STAMP := $($(shell echo $(EQUIV_STAGE) | tr a-z A-Z)_STAMP)
EQUIV_STAMP := $(call stamp,equiv-$(EQUIV_STAGE),$(EQUIV_NETLIST_STAMP),$(RTL_FILES) $(wildcard tools/*.tcl))

UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*.f)))
CI_STEPS := bench unit lockstep eco-bench status-bench lockstep-eco fast-unit lockstep-fast fast-mutants synth place equiv early check
# the derivatives' and the grade's layouts run beside the others, since they share nothing with theirs but the
# patched copies
CI_BACKGROUND_STEPS := eco compact fast lanes5

.PHONY: synth floorplan place cts route gds handoff equiv early bench unit check reset-x clock-tree scan-shift drc-full \
	check-tests ci signoff FORCE
FORCE:

include tools/tools.mk

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
gds: $(FINAL_STAMP)
equiv: $(EQUIV_STAMP)

# constraints and taps of the placed layout
early: place
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def

bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

# every unit testbench must pass and end with BENCH PASS
unit: $(UNIT_BENCHES:%=$(BUILD)/unit/%.log)
	@test -n "$(UNIT_BENCHES)" || { echo "no unit testbench in tb/unit"; false; }
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    log=$(BUILD)/unit/$$bench.log; \
	    if [ "$$(cat $$log.status)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS $$bench"; \
	    else \
	        echo "FAIL $$bench (exit $$(cat $$log.status))"; tail -n 5 $$log $(BUILD)/unit/$$bench.messages; failed=1; \
	    fi; \
	done; \
	test $$failed = 0

# project checks: floorplan and scan of the placed layout, released SRAMs only, no unknown control output
# after reset, BIST reach at every lane count, the sign-off feed points against the power grid settings, and
# the gating testbench against RTL copies whose clock gates close too early
check: place
	@failed=0; \
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def --netlist $(NETLIST) || failed=1; \
	python3 scripts/check_sram_release.py $(NETLIST) $(BUILD)/place/$(TOP).v $(BUILD)/place/$(TOP).def || failed=1; \
	$(MAKE) --no-print-directory reset-x || failed=1; \
	$(MAKE) --no-print-directory lanes-check || failed=1; \
	python3 scripts/feed_points.py --check --def $(BUILD)/place/$(TOP).def || failed=1; \
	bash tests/cases/floorplan_bad/run.sh $(BUILD)/place/$(TOP).def || failed=1; \
	bash tests/cases/spare_bad/run.sh $(BUILD)/place/$(TOP).def $(NETLIST) || failed=1; \
	bash tests/cases/utilization_bad/run.sh $(BUILD)/place/$(TOP).def $(NETLIST) || failed=1; \
	bash tests/cases/utilization_doubled/run.sh $(BUILD)/place/$(TOP).def $(NETLIST) || failed=1; \
	bash tests/cases/sram_bad/run.sh || failed=1; \
	bash tests/cases/feed_points_bad/run.sh --def $(BUILD)/place/$(TOP).def || failed=1; \
	bash tests/cases/pin_table_bad/run.sh || failed=1; \
	bash tests/cases/gating_bad/run.sh $(BUILD)/gating_bad || failed=1; \
	bash tests/cases/stream_edges_bad/run.sh $(BUILD)/stream_edges_bad || failed=1; \
	test $$failed = 0

# all five levels: release 1.2's database, the ECO level (a new run on the released outline and pins), the
# compact derivative, the 130 MHz grade and the five-lane derivative, after the release 1.2 database is
# compared with its release's digests.
# The layouts and then the sign-offs run LEVEL_JOBS at a time, each at its own pinned thread count, so that the
# whole run stays within about two hours. Idle power reads the parasitics that the sign-off run extracts, so it
# follows that run.
LEVEL_JOBS ?= 3
SIGNOFF_LEVELS := signoff-base signoff-eco signoff-compact signoff-fast signoff-lanes5
.PHONY: layouts
layouts: gds eco-gds compact-gds fast-gds lanes5-gds
signoff:
	$(MAKE) --no-print-directory -j $(LEVEL_JOBS) layouts
	status=0; \
	$(MAKE) --no-print-directory released-compare || status=1; \
	$(MAKE) --no-print-directory -j $(LEVEL_JOBS) -k $(SIGNOFF_LEVELS) || status=1; \
	$(MAKE) --no-print-directory fast-pins || status=1; \
	$(MAKE) --no-print-directory lanes5-pins || status=1; \
	exit $$status

# the final DEF and netlist of the release 1.2 database by md5, and its GDS by a digest of its layout, against
# the digests of release 1.3; the comparison must fail on a changed DEF, netlist and GDS. The other levels
# carry the stream status of release 1.6.1, so they are not compared with earlier releases.
RELEASED := tests/fixtures/released/digests.txt
.PHONY: released-compare
released-compare: gds
	bash scripts/released_compare.sh $(RELEASED) . build/released-compare.txt
	bash tests/cases/released_bad/run.sh $(RELEASED) . build/released-bad

.PHONY: signoff-base signoff-eco eco-bench
signoff-base: gds
	$(MAKE) equiv EQUIV_STAGE=final
	python3 scripts/check_sram_release.py $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def --netlist $(NETLIST)
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k clock-tree scan-shift check-tests reset-x paths idle-power || status=1; \
	$(MAKE) --no-print-directory resets-starts RESETS_NETLIST=$(BUILD)/final/$(TOP).v RESETS_RTL=rtl/acx.f \
	    RESETS_BENCH=tb/acx_tb.f RESETS_DESIGN=design.json RESETS_OUT=$(BUILD)/resets-starts || status=1; \
	exit $$status

# the ECO level, laid out as a new run of the patched copy: its final netlist proved against the patched RTL,
# the SRAM release and floorplan rules on the placed and the routed layout, sign-off, the clock, scan, reset,
# path and idle-power checks on its files, the resets runs from random starts on its RTL and netlist, the
# bist_busy run on both releases, the 1.3 lockstep and the stream status testbench
ECO_CHECKS := CHECK_DIR=$(ECO_BUILD) CHECK_STAMP=$(ECO_FINAL_STAMP) CHECK_CHAINS=$(ECO_BUILD)/place/chains.txt \
	RESET_X_FILES=$(ECO_BUILD)/x_after_reset.f \
	SIGNOFF_DIR=build/signoff/$(ECO) IDLE_NETLIST=$(ECO_BUILD)/final/$(TOP).v IDLE_DEF=$(ECO_BUILD)/final/$(TOP).def \
	IDLE_SPEF=build/signoff/$(ECO)/parasitics/typ_1p20V_25C.spef OUT=$(ECO_BUILD)/idle-power
signoff-eco: eco-gds
	$(MAKE) eco-equiv
	python3 scripts/check_sram_release.py $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).def \
	    $(ECO_BUILD)/final/$(TOP).gds
	python3 scripts/check_floorplan.py $(ECO_BUILD)/place/$(TOP).def --netlist $(ECO_NETLIST) $(ECO_SETTINGS_ARGS)
	python3 scripts/check_floorplan.py $(ECO_BUILD)/final/$(TOP).def --netlist $(ECO_NETLIST) $(ECO_SETTINGS_ARGS) \
	    --routed --chains $(ECO_BUILD)/place/chains.txt
	status=0; \
	signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k clock-tree scan-shift reset-x paths idle-power $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory resets-starts RESETS_NETLIST=$(ECO_BUILD)/final/$(TOP).v \
	    RESETS_RTL=$(ECO_BUILD)/rtl/acx.f RESETS_BENCH=$(ECO_BUILD)/tb/acx_tb.f RESETS_DESIGN=$(ECO_BUILD)/design.json \
	    RESETS_OUT=$(ECO_BUILD)/resets-starts || status=1; \
	$(MAKE) --no-print-directory -k eco-busy lockstep-eco status-bench || status=1; \
	exit $$status

# the ECO level's lock, design description and bench on the patched copies, the bist_busy run included
eco-bench: eco-copy
	signoff run signoff/$(ECO).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO).bench

# the kit's full DRC deck on the final GDS of a level (the ECO's by default, DRC_LEVEL=$(TOP) for the 1.2
# database, DRC_LEVEL=$(TOP)_compact for the derivative, DRC_LEVEL=$(TOP)_fast for the 130 MHz grade,
# DRC_LEVEL=$(TOP)_lanes5 for the five-lane derivative), its extra rules included, from a copy of the
# configuration without the line that leaves them out
DRC_LEVEL ?= $(ECO)
DRC_STAGE := $(or $(word 2,$(subst :, ,$(filter $(DRC_LEVEL):%,$(TOP):gds $(TOP)_compact:compact-gds \
	$(TOP)_fast:fast-gds $(TOP)_lanes5:lanes5-gds))),eco-gds)
drc-full: $(DRC_STAGE)
	mkdir -p build/signoff
	{ echo 'name = "$(DRC_LEVEL)"'; echo 'patience = 4'; sed '/^extra_rules = false$$/d' signoff/$(DRC_LEVEL).toml; } \
	    > build/signoff/$(DRC_LEVEL).drc-full.toml
	! grep -q '^extra_rules' build/signoff/$(DRC_LEVEL).drc-full.toml
	signoff run build/signoff/$(DRC_LEVEL).drc-full.toml -j $(THREADS) --only drc --out build/signoff/$(DRC_LEVEL).drc-full

# pin table of the integration notes, from the abstract of make handoff
.PHONY: pin-map
pin-map:
	python3 scripts/pin_table.py $(HANDOFF)/$(TOP).lef doc/pin_map.rst

# floorplan picture of a final layout, routing hidden: the release 1.2 database by default, the ECO level with
# IMAGE_LEVEL=eco
IMAGE_LEVEL ?= base
IMAGE_SOURCE := $(if $(filter eco,$(IMAGE_LEVEL)),$(ECO_BUILD),$(BUILD))
IMAGE_FILE := $(if $(filter eco,$(IMAGE_LEVEL)),doc/images/eco1-layout.png,doc/images/floorplan.png)
.PHONY: floorplan-image
floorplan-image: $(if $(filter eco,$(IMAGE_LEVEL)),$(ECO_FINAL_STAMP),$(FINAL_STAMP))
	$(PYTHON_EXE) scripts/floorplan_image.py $(IMAGE_SOURCE)/final/$(TOP).def $(IMAGE_FILE) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    $(if $(filter eco,$(IMAGE_LEVEL)),--level $(ECO))

# each step runs on its own, so one failure does not hide the others
ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory eco-copy eco-synth fast-copy lanes5-copy > $(BUILD)/ci/copies.log 2>&1 || { tail -n 30 $(BUILD)/ci/copies.log; exit 1; }
	@ci_step() { \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$1 > $(BUILD)/ci/$$1.log 2>&1; then \
	        echo "PASS $$1 ($$((SECONDS - start)) s)" > $(BUILD)/ci/$$1.result; \
	    else \
	        echo "FAIL $$1 ($$((SECONDS - start)) s)" > $(BUILD)/ci/$$1.result; \
	    fi; \
	}; \
	rm -f $(BUILD)/ci/*.result; \
	for step in $(CI_BACKGROUND_STEPS); do ci_step $$step & done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS) wait $(CI_BACKGROUND_STEPS); do \
	    if [ $$step = wait ]; then wait; continue; fi; \
	    [[ " $(CI_BACKGROUND_STEPS) " == *" $$step "* ]] || ci_step $$step; \
	    cat $(BUILD)/ci/$$step.result; \
	    if grep -q '^PASS' $(BUILD)/ci/$$step.result; then \
	        passed=$$((passed + 1)); \
	    else \
	        tail -n 30 $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0
