SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)

# a step fails on a constraint that matches nothing, an unconstrained endpoint and the end checks that
# layout_step.tcl names for it.
ROUTER_FLAGS := -exit -no_splash -threads $(THREADS) --no-guess

# synthesis, with the cell count by unit
$(SYNTH_STAMP):
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(TOP) $(FUNC_SDC) $(@D) $(THREADS) "$(RESETS)" $(RTL_FILES) > $(@D)/synth.log 2>&1 \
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
$(EQCHECK_STAMP): $(EQCHECK_NETLIST_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; false; }
	tclsh tools/strip_ports.tcl $(EQCHECK_NETLIST) $(@D)/in/net.v scan_out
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
