SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)

# a step fails on a constraint that matches nothing, an unconstrained endpoint and the end checks that
# layout_step.tcl names for it.
ROUTER_FLAGS := -exit -no_splash -threads $(LAYOUT_THREADS) --no-guess

# synthesis, with the cell count by unit
$(SYNTH_STAMP):
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(TOP) $(FUNC_SDC) $(@D) $(LAYOUT_THREADS) "$(RESETS)" $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	$(SYNTH) tools/unit_cells.tcl $(TOP) $(NETLIST) $(@D)/units.rpt > $(@D)/units.log 2>&1 \
	    || { tail -20 $(@D)/units.log; false; }
	cat $(@D)/units.rpt
	touch $@

# layout: each step reads IN_DB (none for the first) and writes $(TOP).odb, $(TOP).def and, from placement
# on, $(TOP).v into OUT_DIR, and the last step's files and reports are the stage's.
run_layout = in=$(1); \
	for step in $(2); do \
	    mkdir -p $(@D)/$$step; \
	    LAYOUT_STEP=$$step IN_DB=$$in OUT_DIR=$(@D)/$$step $(ROUTER) $(ROUTER_FLAGS) --run-record $(@D)/$$step.json \
	        -log $(@D)/$$step.log tools/layout_step.tcl > /dev/null \
	        || { tail -n 40 $(@D)/$$step.log; exit 1; }; \
	    in=$(@D)/$$step/$(TOP).odb; \
	done; \
	cp -r $(@D)/$(lastword $(2))/. $(@D)/

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,,$(FLOORPLAN_STEPS))
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(BUILD)/floorplan/$(TOP).odb,$(PLACE_STEPS))
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(BUILD)/place/$(TOP).odb,$(CTS_STEPS))
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(BUILD)/cts/$(TOP).odb,$(ROUTE_STEPS))
	touch $@

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call run_layout,$(BUILD)/route/$(TOP).odb,$(FINAL_STEPS))
	touch $@

# equivalence of a stage's netlist with the RTL, with scan_en held low and the scan outputs left out
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/
$(EQUIV_STAMP): $(EQUIV_NETLIST_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; false; }
	tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(@D)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	tclsh tools/eqcheck_job.tcl $(TOP) $(@D)/in/findings.txt $(@D)/job.yaml "$(CLOCKS)" "scan_en 0" "$(SLOW_LIBS)" $(THREADS)
	cd "$$(readlink -f $(@D))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; false; }
	grep Verdict $(@D)/eqcheck.log
	touch $@

# unit testbenches: tb/unit/NAME.f lists the files of top module NAME, whose own lines go to NAME.log and
# the simulator's messages to NAME.messages
$(BUILD)/unit/%.log: tb/unit/%.f FORCE
	mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim -f $< --top $* > $@ 2> $(@D)/$*.messages; echo $$? > $@.status

# four-state run from reset: no control output may stay unknown
reset-x:
	mkdir -p $(BUILD)/reset-x
	timeout 900 $(SIMULATOR) sim -f scripts/x_after_reset.f --top x_after_reset > $(BUILD)/reset-x/run.log \
	    2> $(BUILD)/reset-x/messages || { tail -n 20 $(BUILD)/reset-x/run.log $(BUILD)/reset-x/messages; false; }
	tail -n 1 $(BUILD)/reset-x/run.log | grep '^X AFTER RESET PASS'

# clock insertion, skew and clock-path slew of the final layout, in each mode
clock-tree: $(FINAL_STAMP)
	mkdir -p $(BUILD)/clock-tree
	for mode in func shift; do \
	    CLOCK_CHECK_DEF=$(BUILD)/final/$(TOP).def CLOCK_CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
	    CLOCK_CHECK_SDC=constraints/$$mode.sdc CLOCK_CHECK_MODE=$$mode THREADS=$(THREADS) \
	        $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl \
	        > $(BUILD)/clock-tree/$$mode.log 2>&1; status=$$?; \
	    grep '^clock tree' $(BUILD)/clock-tree/$$mode.log; \
	    test $$status = 0 || exit 1; \
	done

# shift through every scan chain of the final netlist
scan-shift: $(FINAL_STAMP)
	mkdir -p $(BUILD)/scan-shift
	python3 scripts/scan_shift_sim.py prepare --netlist $(BUILD)/final/$(TOP).v --chains $(BUILD)/place/chains.txt \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --sram-verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	    $(foreach macro,$(MACROS),--macro $(macro)) --out $(BUILD)/scan-shift
	timeout 900 $(SIMULATOR) sim -f $(BUILD)/scan-shift/files.f --top scan_shift_tb \
	    > $(BUILD)/scan-shift/run.log 2> $(BUILD)/scan-shift/messages; status=$$?; \
	    python3 scripts/scan_shift_sim.py check --chains $(BUILD)/place/chains.txt --log $(BUILD)/scan-shift/run.log \
	    && test $$status = 0

# each layout check must fail on a bad input
check-tests: $(FINAL_STAMP)
	mkdir -p $(BUILD)/check-tests
	! CLOCK_CHECK_DEF=$(BUILD)/final/$(TOP).def CLOCK_CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
	    CLOCK_CHECK_SDC=constraints/func.sdc CLOCK_CHECK_MAX_SKEW=0.01 THREADS=$(THREADS) \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl > $(BUILD)/check-tests/skew.log 2>&1
	grep 'clock tree: FAIL func slow: skew' $(BUILD)/check-tests/skew.log
	! CLOCK_CHECK_DEF=$(BUILD)/final/$(TOP).def CLOCK_CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
	    CLOCK_CHECK_SDC=tests/cases/clock_slew_limit.sdc THREADS=$(THREADS) \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl > $(BUILD)/check-tests/slew.log 2>&1
	grep 'over the slew limit' $(BUILD)/check-tests/slew.log
	awk 'NR == 1 {length0 = $$6; $$6 = $$6 - 1} NR == length0 + 1 {next} {print}' $(BUILD)/place/chains.txt \
	    > $(BUILD)/check-tests/chains_short.txt
	python3 scripts/scan_shift_sim.py prepare --netlist $(BUILD)/final/$(TOP).v \
	    --chains $(BUILD)/check-tests/chains_short.txt --liberty $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --sram-verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	    $(foreach macro,$(MACROS),--macro $(macro)) --out $(BUILD)/check-tests/scan
	timeout 900 $(SIMULATOR) sim -f $(BUILD)/check-tests/scan/files.f --top scan_shift_tb \
	    > $(BUILD)/check-tests/scan/run.log 2> $(BUILD)/check-tests/scan/messages
	! python3 scripts/scan_shift_sim.py check --chains $(BUILD)/check-tests/chains_short.txt \
	    --log $(BUILD)/check-tests/scan/run.log
	! timeout 900 $(SIMULATOR) sim -f scripts/x_after_reset.f --top x_after_reset +no_reset \
	    > $(BUILD)/check-tests/reset.log 2> $(BUILD)/check-tests/reset.messages
	tail -n 1 $(BUILD)/check-tests/reset.log | grep '^X AFTER RESET FAIL'

# views for the chip: layout, abstract, netlist, constraints of each mode, and a timing model and
# parasitics of each corner, each corner in a session of its own
HANDOFF := $(BUILD)/handoff
handoff: $(FINAL_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(HANDOFF)/
	for mode in func shift; do \
	    MODE=$$mode IN_DB=$(BUILD)/final/$(TOP).odb OUT_DIR=$(HANDOFF) $(ROUTER) -exit -no_splash -threads $(THREADS) \
	        -log $(HANDOFF)/$$mode.log flow/handoff.tcl > /dev/null || { tail -n 20 $(HANDOFF)/$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	    CORNER=$$corner IN_DB=$(BUILD)/final/$(TOP).odb OUT_DIR=$(HANDOFF) $(ROUTER) -exit -no_splash -threads $(THREADS) \
	        -log $(HANDOFF)/$$corner.log flow/handoff.tcl > /dev/null || { tail -n 20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	ls $(HANDOFF)
