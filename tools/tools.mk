SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)

# synthesis at another lane count for sizing (make synth VQ_LANES=N): the count reaches the RTL as
# ACX_VQ_LANES and names the stamp, and three lanes add the 512x64 codebook macro. The stages of the released
# level are built at four lanes, so no layout stage is built from it; the five-lane derivative is a level of its
# own (level_lanes5.mk).
ifneq ($(VQ_LANES),)
ifneq ($(filter-out synth,$(MAKECMDGOALS)),)
$(error VQ_LANES=$(VQ_LANES) is for synthesis alone, as the layout is built at four lanes)
endif
export SYNTH_DEFINES := ACX_VQ_LANES=$(VQ_LANES)
export SYNTH_EXTRA_MACROS := $(if $(filter 3,$(VQ_LANES)),RM_IHPSG13_1P_512x64_c2_bm_bist)
SYNTH_STAMP := $(SYNTH_STAMP)-lanes$(VQ_LANES)
endif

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

# layout stages, whose rules are an input of every stage
include tools/layout.mk

# equivalence of a netlist ($(1)) with the RTL ($(2)) synthesized in the stages of $(3), with scan_en held low and
# the scan outputs left out. The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs in in/
define equiv_run
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(2) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; false; }
	tclsh tools/strip_ports.tcl $(1) $(@D)/in/net.v scan_out
	cp -r $(3) $(@D)/in/stages
	tclsh tools/eqcheck_job.tcl $(TOP) $(@D)/in/findings.txt $(@D)/job.yaml "$(CLOCKS)" "scan_en 0" "$(SLOW_LIBS)" $(THREADS)
	cd "$$(readlink -f $(@D))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; false; }
	grep Verdict $(@D)/eqcheck.log
	touch $@
endef

# equivalence of a stage's netlist with the RTL
$(EQUIV_STAMP): $(EQUIV_NETLIST_STAMP)
	$(call equiv_run,$(EQUIV_NETLIST),$(RTL_FILES),$(BUILD)/synth/stages)

# unit testbenches: tb/unit/NAME.f lists the files of top module NAME, whose own lines go to NAME.log and
# the simulator's messages to NAME.messages
$(BUILD)/unit/%.log: tb/unit/%.f FORCE
	mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim --threads 1 -f $< --top $* > $@ 2> $(@D)/$*.messages; echo $$? > $@.status

# lane counts: 2 and 6 must stop elaboration with the lane message, the BIST bench must reach every macro at
# 3 and 5 lanes, and at 5 lanes it must fail on a controller that tests/cases/lanes_bad edits to give the
# fifth codebook bank no select
LANES_CHECK := $(BUILD)/lanes-check
LANES_BENCH := $(SIMULATOR) sim --top bist_lanes_tb
.PHONY: lanes-check
lanes-check:
	rm -rf $(LANES_CHECK)
	mkdir -p $(LANES_CHECK)
	@for lanes in 2 6; do \
	    if timeout 300 $(SIMULATOR) elab -f tb/unit/bist_lanes_tb.f --top bist_lanes_tb -DACX_VQ_LANES=$$lanes \
	        > $(LANES_CHECK)/elab_$$lanes.log 2>&1; then \
	        echo "lanes-check: FAIL, VQ_LANES = $$lanes elaborates"; exit 1; \
	    fi; \
	    grep "VQ_LANES = $$lanes is not supported" $(LANES_CHECK)/elab_$$lanes.log || { \
	        echo "lanes-check: FAIL, no lane message at VQ_LANES = $$lanes"; \
	        tail -n 5 $(LANES_CHECK)/elab_$$lanes.log; exit 1; }; \
	done
	@for lanes in 3 5; do \
	    timeout 300 $(LANES_BENCH) -f tb/unit/bist_lanes_tb.f -DACX_VQ_LANES=$$lanes > $(LANES_CHECK)/bist_$$lanes.log \
	        2> $(LANES_CHECK)/bist_$$lanes.messages; status=$$?; \
	    grep '^bist: select' $(LANES_CHECK)/bist_$$lanes.log; \
	    if [ $$status != 0 ] || [ "$$(tail -n 1 $(LANES_CHECK)/bist_$$lanes.log)" != "BENCH PASS" ]; then \
	        echo "lanes-check: FAIL, BIST bench at VQ_LANES = $$lanes (exit $$status)"; \
	        tail -n 5 $(LANES_CHECK)/bist_$$lanes.log $(LANES_CHECK)/bist_$$lanes.messages; exit 1; \
	    fi; \
	done
	sed -f tests/cases/lanes_bad/no_fifth_select.sed rtl/acx_bist_ctrl.sv > $(LANES_CHECK)/acx_bist_ctrl.sv
	! cmp -s rtl/acx_bist_ctrl.sv $(LANES_CHECK)/acx_bist_ctrl.sv
	sed 's#^rtl/acx_bist_ctrl.sv$$#$(LANES_CHECK)/acx_bist_ctrl.sv#' rtl/acx.f > $(LANES_CHECK)/bad_rtl.f
	sed 's#^-f rtl/acx.f$$#-f $(LANES_CHECK)/bad_rtl.f#' tb/unit/bist_lanes_tb.f > $(LANES_CHECK)/bad.f
	grep -q lanes-check/acx_bist_ctrl $(LANES_CHECK)/bad_rtl.f && grep -q bad_rtl $(LANES_CHECK)/bad.f
	@timeout 300 $(LANES_BENCH) -f $(LANES_CHECK)/bad.f -DACX_VQ_LANES=5 > $(LANES_CHECK)/bad.log \
	    2> $(LANES_CHECK)/bad.messages; \
	if [ "$$(tail -n 1 $(LANES_CHECK)/bad.log)" = "BENCH FAIL" ] \
	    && grep 'select 9, codebook bank 4' $(LANES_CHECK)/bad.log; then \
	    echo "lanes-check: the bench fails on the controller without a fifth codebook select, as expected"; \
	else \
	    echo "lanes-check: FAIL, the bench did not fail on the controller of tests/cases/lanes_bad"; \
	    tail -n 5 $(LANES_CHECK)/bad.log $(LANES_CHECK)/bad.messages; exit 1; \
	fi
	@echo "lanes-check: PASS"

# The checks below read the layout of CHECK_DIR (the 1.2 build, or the ECO's or the derivative's with CHECK_STAMP
# its final stamp), the scan chains of CHECK_CHAINS (the 1.2 placement's, which the ECO keeps, or the
# derivative's own), and the RTL of RESET_X_FILES.
CHECK_DIR ?= $(BUILD)
CHECK_STAMP ?= $(FINAL_STAMP)
RESET_X_FILES ?= scripts/x_after_reset.f
CHECK_CHAINS ?= $(BUILD)/place/chains.txt
CHECK_FUNC_SDC ?= constraints/func.sdc

# four-state run from power-up through each reset: no control output may be unknown and every operation must
# complete. Then runs of the block in two states from random starts, in which a search of a register that
# was never written must complete in the search time. The bench keeps the block's assertions off until both
# resets have acted, because a random start can enable them before the first reset.
reset-x:
	mkdir -p $(CHECK_DIR)/reset-x
	timeout 900 $(SIMULATOR) sim -f $(RESET_X_FILES) --top x_after_reset > $(CHECK_DIR)/reset-x/run.log \
	    2> $(CHECK_DIR)/reset-x/messages || { tail -n 20 $(CHECK_DIR)/reset-x/run.log $(CHECK_DIR)/reset-x/messages; false; }
	tail -n 1 $(CHECK_DIR)/reset-x/run.log | grep '^X AFTER RESET PASS'
	for seed in 1 2 3; do \
	    log=$(CHECK_DIR)/reset-x/random_$$seed; \
	    timeout 900 $(SIMULATOR) sim --two-state=random:$$seed --two-state-module $(TOP) \
	        -f $(RESET_X_FILES) --top x_after_reset +unwritten_target > $$log.log 2> $$log.messages \
	        || { tail -n 20 $$log.log $$log.messages; exit 1; }; \
	    grep 'search of' $$log.log; \
	    tail -n 1 $$log.log | grep '^X AFTER RESET PASS' || exit 1; \
	done

# clock insertion, skew and clock-path slew of the final layout, in each mode
clock-tree: $(CHECK_STAMP)
	mkdir -p $(CHECK_DIR)/clock-tree
	for mode in func shift; do for clock in $(CLOCKS); do \
	    CLOCK_CHECK_DEF=$(CHECK_DIR)/final/$(TOP).def CLOCK_CHECK_SPEF=$(CHECK_DIR)/final/$(TOP).spef \
	    CLOCK_CHECK_SDC=$$([ $$mode = func ] && echo $(CHECK_FUNC_SDC) || echo constraints/$$mode.sdc) CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_CLOCK=$$clock THREADS=$(THREADS) \
	        $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl \
	        > $(CHECK_DIR)/clock-tree/$${mode}_$$clock.log 2>&1; status=$$?; \
	    grep '^clock tree' $(CHECK_DIR)/clock-tree/$${mode}_$$clock.log; \
	    test $$status = 0 || exit 1; \
	done; done

# shift through every scan chain of the final netlist
scan-shift: $(CHECK_STAMP)
	mkdir -p $(CHECK_DIR)/scan-shift
	python3 scripts/scan_shift_sim.py prepare --netlist $(CHECK_DIR)/final/$(TOP).v --chains $(CHECK_CHAINS) \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --sram-verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	    $(foreach macro,$(MACROS),--macro $(macro)) --out $(CHECK_DIR)/scan-shift
	timeout 900 $(SIMULATOR) sim -f $(CHECK_DIR)/scan-shift/files.f --top scan_shift_tb \
	    > $(CHECK_DIR)/scan-shift/run.log 2> $(CHECK_DIR)/scan-shift/messages; status=$$?; \
	    python3 scripts/scan_shift_sim.py check --chains $(CHECK_CHAINS) --log $(CHECK_DIR)/scan-shift/run.log \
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
	! timeout 900 $(SIMULATOR) sim -f scripts/x_after_reset.f --top x_after_reset +unwritten_target \
	    > $(BUILD)/check-tests/operand.log 2> $(BUILD)/check-tests/operand.messages
	grep 'has no result' $(BUILD)/check-tests/operand.log
	tail -n 1 $(BUILD)/check-tests/operand.log | grep '^X AFTER RESET FAIL'

# named paths of the functional mode at sign-off's slow corner, on the layout and parasitics that a sign-off
# run left in SIGNOFF_DIR (make paths SIGNOFF_DIR=build/signoff/NAME)
SIGNOFF_DIR ?= build/signoff/$(TOP)
# 1 fails the check where a frame-buffer macro's clock arrives after its read registers'
PATHS_MACRO_CLOCK_RULE ?= 0
.PHONY: paths
paths:
	mkdir -p $(CHECK_DIR)/paths
	PATHS_SIGNOFF=$(SIGNOFF_DIR) PATHS_SDC=$(CHECK_FUNC_SDC) PATHS_MACRO_CLOCK_RULE=$(PATHS_MACRO_CLOCK_RULE) THREADS=$(THREADS) $(ROUTER) -exit -no_splash -threads $(THREADS) \
	    -log $(CHECK_DIR)/paths/paths.log scripts/report_paths.tcl > /dev/null \
	    || { tail -n 20 $(CHECK_DIR)/paths/paths.log; exit 1; }
	grep '^paths:' $(CHECK_DIR)/paths/paths.log

# idle power: the netlist in the simulator with both clocks running, the tables loaded and one PCM sample
# every 2,396 cycles, then power of the measured window at the typical corner with the layout's parasitics.
# The window is analysed twice on the same activity: by the router, and by OpenROAD, the engine of sign-off's
# power check. On the 1.0 layout and sign-off's own workload activity the router gave 51.8 mW where sign-off
# gave 61.3 mW, almost all of it in flop clock pins, so the idle figure must pass in both, and the README
# quotes the higher. It fails on a missing input or step, activity on under 95% of the pins, or power over
# the limit. The Liberty gives the clock gate no function, so its model is tb/model/sg13g2_slgcp_1.v.
IDLE_NETLIST ?= $(BUILD)/final/$(TOP).v
IDLE_DEF ?= $(BUILD)/final/$(TOP).def
IDLE_SPEF ?= build/signoff/$(TOP)/parasitics/typ_1p20V_25C.spef
IDLE_LIMIT_MW := 15
# the core clock and one PCM sample at 48 kHz, in core cycles, for another grade
IDLE_BENCH_ARGS ?=
IDLE_OUT = $(or $(OUT),$(BUILD)/idle-power)
idle_session = IDLE_DEF=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) IDLE_SDC=$(CHECK_FUNC_SDC) IDLE_ACTIVITY=$(IDLE_OUT)/nets.tsv IDLE_OUT=$(2) \
	IDLE_LIMIT_MW=$(IDLE_LIMIT_MW) timeout 1800 $(1) -exit -no_splash -threads $(THREADS) \
	    -log $(2)/power.log scripts/idle_power.tcl > /dev/null; \
	status=$$?; \
	test -s $(2)/instances.tsv || { tail -n 20 $(2)/power.log; exit 1; }; \
	python3 scripts/power_by_unit.py $(2)/instances.tsv > $(2)/units.rst || exit 1; \
	python3 scripts/gate_activity.py --run idle $(2)/instances.tsv $(2)/gate_pins.tsv > $(2)/gates.rst || exit 1; \
	grep '^idle power: [0-9.]* mW' $(2)/power.log || { tail -n 20 $(2)/power.log; exit 1; }; \
	test $$status = 0
.PHONY: idle-power
idle-power:
	@for file in $(IDLE_NETLIST) $(IDLE_DEF) $(IDLE_SPEF); do \
	    test -f $$file || { echo "idle-power: $$file not found"; exit 1; }; \
	done
	rm -rf $(IDLE_OUT)
	mkdir -p $(IDLE_OUT)/openroad
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(IDLE_OUT)/cells.v"
	timeout 1800 $(SIMULATOR) sim --threads $(THREADS) -nospecify -f tb/idle/idle_tb.f $(IDLE_OUT)/cells.v \
	    $(IDLE_NETLIST) --top idle_tb +vcd=$(IDLE_OUT)/idle.vcd $(IDLE_BENCH_ARGS) > $(IDLE_OUT)/sim.log 2> $(IDLE_OUT)/sim.messages \
	    || { tail -n 20 $(IDLE_OUT)/sim.log $(IDLE_OUT)/sim.messages; exit 1; }
	tail -n 1 $(IDLE_OUT)/sim.log | grep -x 'BENCH PASS'
	grep '^idle window:' $(IDLE_OUT)/sim.log
	python3 scripts/net_activity.py $(IDLE_OUT)/idle.vcd --scope idle_tb.dut --out $(IDLE_OUT)/nets.tsv \
	    --begin-ns $$(sed -n 's/^idle window: start \([0-9.]*\) ns.*/\1/p' $(IDLE_OUT)/sim.log) \
	    --end-ns $$(sed -n 's/^idle window: end \([0-9.]*\) ns.*/\1/p' $(IDLE_OUT)/sim.log)
	rm $(IDLE_OUT)/idle.vcd
	@status=0; \
	( $(call idle_session,$(ROUTER),$(IDLE_OUT)) ) || status=1; \
	( $(call idle_session,openroad,$(IDLE_OUT)/openroad) ) || status=1; \
	cat $(IDLE_OUT)/openroad/units.rst; \
	echo "idle-power: router $$(sed -n 's/^idle power: \([0-9.]*\) mW.*/\1/p' $(IDLE_OUT)/power.log) mW," \
	    "OpenROAD $$(sed -n 's/^idle power: \([0-9.]*\) mW.*/\1/p' $(IDLE_OUT)/openroad/power.log) mW," \
	    "limit $(IDLE_LIMIT_MW) mW"; \
	exit $$status

# equivalence of the RTL with that of release 1.0 at the ports, with registers free and both designs from
# reset: make equiv-release RELEASE_SCOPES="acx units". RELEASE_GOLDEN and RELEASE_CANDIDATE are folders that
# hold acx.f and its sources, and the default golden is exported from the release commit. The checker takes
# word-level cells in the golden alone, so the candidate is read into generic gates by the synthesis front
# end, and that reading is proved against the candidate's own reference first. The macros stay boxes compared
# at their pins, so the SRAM wrappers of both designs are read from copies in which every pin that the macro
# ignores in a cycle is driven with 0. Otherwise a register that holds a stale address while the macro is idle
# fails the check. Only exit 0 of both jobs of every scope passes.
RELEASE_COMMIT := c431373
RELEASE_CHECK := $(BUILD)/equiv-release
RELEASE_GOLDEN ?= $(RELEASE_CHECK)/golden/rtl
RELEASE_CANDIDATE ?= rtl
RELEASE_UNITS := acx_host_if acx_seq acx_vrf acx_norm acx_xform acx_fbuf acx_coefmem acx_stream_in \
	acx_stream_out acx_vq acx_ring_node acx_core_regs acx_bist_ctrl
RELEASE_SCOPES ?= $(TOP)
RELEASE_WALL ?= 1200
release_scopes := $(patsubst units,$(RELEASE_UNITS),$(RELEASE_SCOPES))
RELEASE_WRAPPERS := acx_sram_256x32.sv acx_sram_256x64.sv acx_sram_512x32.sv acx_sram_512x64.sv
release_ports = $(if $(filter $(TOP),$*),scan_out)
release_resets = $(if $(filter $(TOP),$*),$(RESETS),rst_n)
release_files = $$(sed -e 's/\#.*//' -e 's|^rtl/|$(1)/|' $(1)/acx.f | tr '\n' ' ')
release_job = tclsh tools/release_equiv.tcl $(1) $* $(@D)/$*/in/$(2) $(@D)/$*/in/$(3) $(@D)/$*/in/lowered.v \
	$(@D)/$*/in/$(4) $(@D)/$*/$(5) "$(CLOCKS) clk" "$(RESETS) rst_n" "scan_en 0 test_mode 0" "$(SLOW_LIBS)" \
	$(THREADS) $(RELEASE_WALL)

.PHONY: equiv-release release-golden
release-golden:
ifeq ($(RELEASE_GOLDEN),$(RELEASE_CHECK)/golden/rtl)
	rm -rf $(RELEASE_CHECK)/golden
	mkdir -p $(RELEASE_CHECK)/golden
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_CHECK)/golden
endif
	test -f $(RELEASE_GOLDEN)/acx.f
	test -f $(RELEASE_CANDIDATE)/acx.f

# each scope: references of both designs, the candidate in generic gates, then the two jobs. Registers that
# can load only one constant stay in the candidate, because without a reset their power-up value shows until
# the first load, as in the golden.
$(RELEASE_CHECK)/%.status: FORCE | release-golden
	rm -rf $(@D)/$* $@
	mkdir -p $(@D)/$*/in
	cp -r $(RELEASE_GOLDEN) $(@D)/$*/golden
	cp -r $(RELEASE_CANDIDATE) $(@D)/$*/candidate
	tclsh tests/cases/equiv/zero_ignored_pins.tcl \
	    $(foreach design,golden candidate,$(RELEASE_WRAPPERS:%=$(@D)/$*/$(design)/%))
	$(SYNTH) ref --top $* $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(addprefix --remove-port ,$(release_ports)) \
	    --findings $(@D)/$*/in/golden.findings -o $(@D)/$*/in/golden.v $(call release_files,$(@D)/$*/golden) \
	    > $(@D)/$*/golden.log 2>&1 || { tail -n 20 $(@D)/$*/golden.log; false; }
	$(SYNTH) ref --top $* $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(addprefix --remove-port ,$(release_ports)) \
	    --findings $(@D)/$*/in/reference.findings -o $(@D)/$*/in/reference.v \
	    $(call release_files,$(@D)/$*/candidate) > $(@D)/$*/reference.log 2>&1 \
	    || { tail -n 20 $(@D)/$*/reference.log; false; }
	$(SYNTH) -e "set_thread_count $(THREADS)" $(foreach lib,$(SLOW_LIBS),"read_liberty $(lib)") \
	    "set_register_policy keep" set_keep_registers "set_design_rules -same_polarity" \
	    "set_reset_inputs $(release_resets)" "read_rtl -top $* $(call release_files,$(@D)/$*/candidate)" \
	    "link_design $*" "synthesize -dump blast=$(@D)/$*/in/blast.gates.v -stop_after blast" \
	    > $(@D)/$*/lower.log 2>&1 || { tail -n 20 $(@D)/$*/lower.log; false; }
	tclsh tools/strip_ports.tcl $(@D)/$*/in/blast.gates.v $(@D)/$*/in/lowered.v $(release_ports)
	$(call release_job,replace,reference.findings,reference.v,reading.v,reading.yaml)
	$(call release_job,reset,golden.findings,golden.v,candidate.v,release.yaml)
	cd "$$(readlink -f $(@D)/$*)" && for job in reading release; do \
	    start=$$SECONDS; \
	    timeout $$(($(RELEASE_WALL) + 600)) $(EQUIVALENCE) --config $$job.yaml > $$job.log 2>&1; \
	    echo "$$job $$? $$((SECONDS - start))" >> status; \
	done
	mv $(@D)/$*/status $@

equiv-release: $(release_scopes:%=$(RELEASE_CHECK)/%.status)
	@failed=0; \
	for scope in $(release_scopes); do \
	    while read job status seconds; do \
	        echo "$$scope $$job: exit $$status in $$seconds s"; \
	        grep -h -E 'Verdict|Found difference for|diagnosis: (not decided|points that differ|[0-9]+ points rest)' \
	            $(RELEASE_CHECK)/$$scope/$$job.log | sed -E 's/^(\[[^]]*\] ){3}/    /'; \
	        test "$$status" = 0 || failed=1; \
	    done < $(RELEASE_CHECK)/$$scope.status; \
	done; \
	test $$failed = 0

# the RTL in lockstep with that of release 1.0 at the ports. The release RTL, exported and renamed by
# tb/lockstep/release_names.sed, is bound beside the block by tb/lockstep/acx_lockstep.sv, which compares every
# output on both edges of both clocks. Every run of tb/acx_tb_runs.txt at the sign-off period and the gating
# testbench must end with BENCH PASS and no difference, and the RTL with a host result bit inverted
# (tests/cases/lockstep_bad) must differ.
LOCKSTEP_DIR ?= $(BUILD)/lockstep

# one run, whose files in LOCKSTEP_DIR are named by $(1), with the testbench, top and plusargs in $(2)
lockstep_run = start=$$SECONDS; \
	timeout 900 $(SIMULATOR) sim --threads 1 --build-threads 1 $(2) -f $(LOCKSTEP_DIR)/release.f < /dev/null \
	    > $(LOCKSTEP_DIR)/$(1).log 2> $(LOCKSTEP_DIR)/$(1).messages; \
	echo "$$? $$((SECONDS - start))" > $(LOCKSTEP_DIR)/$(1).status

# a run passes on exit 0 with BENCH PASS as the last line of the testbench and no difference
lockstep_judge = read status seconds < $(LOCKSTEP_DIR)/$(1).status; \
	log=$(LOCKSTEP_DIR)/$(1).log; \
	summary=$$(grep -E '^lockstep: [0-9]+ core_clk edges' $$log); \
	if [ "$$status" = 0 ] && [ "$$(grep -v '^lockstep:' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && [[ "$$summary" == *", 0 differences" ]] && ! grep -q '^lockstep: difference' $$log; then \
	    echo "lockstep $(1) ($(2)): PASS, $${summary\#lockstep: } in $$seconds s"; \
	else \
	    echo "lockstep $(1) ($(2)): FAIL, exit $$status, $${summary:-no summary}"; \
	    tail -n 5 $$log $(LOCKSTEP_DIR)/$(1).messages; failed=1; \
	fi

.PHONY: lockstep
lockstep:
	test -s tb/acx_tb_runs.txt
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/release $(LOCKSTEP_DIR)/bad
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(LOCKSTEP_DIR)/release
	sed -i -f tb/lockstep/release_names.sed $(LOCKSTEP_DIR)/release/rtl/*.sv
	! grep -E '^\s*(module|package)\s+acx' $(LOCKSTEP_DIR)/release/rtl/*.sv
	sed 's|^rtl/|$(LOCKSTEP_DIR)/release/rtl/|' $(LOCKSTEP_DIR)/release/rtl/acx.f > $(LOCKSTEP_DIR)/release.f
	cp -r rtl $(LOCKSTEP_DIR)/bad/rtl
	sed -f tests/cases/lockstep_bad/host_rsp_bit.sed rtl/acx_host_if.sv > $(LOCKSTEP_DIR)/bad/rtl/acx_host_if.sv
	! cmp -s rtl/acx_host_if.sv $(LOCKSTEP_DIR)/bad/rtl/acx_host_if.sv
	sed 's|^rtl/|$(LOCKSTEP_DIR)/bad/rtl/|' rtl/acx.f > $(LOCKSTEP_DIR)/bad/acx.f
	sed 's|^-f rtl/acx.f$$|-f $(LOCKSTEP_DIR)/bad/acx.f|' tb/lockstep/lockstep.f > $(LOCKSTEP_DIR)/bad/lockstep.f
	grep -qx -- '-f $(LOCKSTEP_DIR)/bad/acx.f' $(LOCKSTEP_DIR)/bad/lockstep.f
	@failed=0; run=0; \
	while read -r arguments || [ -n "$$arguments" ]; do \
	    [ -n "$$arguments" ] || continue; \
	    run=$$((run + 1)); \
	    $(call lockstep_run,run$$run,-f tb/lockstep/lockstep.f -f tb/acx_tb.f --top acx_tb $$arguments +period_ns=8.695); \
	    $(call lockstep_judge,run$$run,$$arguments); \
	done < tb/acx_tb_runs.txt; \
	$(call lockstep_run,gating,-f tb/lockstep/lockstep.f tb/unit/gating_tb.sv --top gating_tb); \
	$(call lockstep_judge,gating,gating_tb); \
	$(call lockstep_run,bad,-f $(LOCKSTEP_DIR)/bad/lockstep.f -f tb/acx_tb.f --top acx_tb +test=protocol +seed=2 \
	    +period_ns=8.695); \
	read status seconds < $(LOCKSTEP_DIR)/bad.status; \
	if [ "$$status" != 0 ] && grep -m 1 '^lockstep: difference .* on host_rsp_data:' $(LOCKSTEP_DIR)/bad.log \
	    && grep -qE '^lockstep: .* compared, [1-9][0-9]* differences$$' $(LOCKSTEP_DIR)/bad.log; then \
	    echo "lockstep bad: the RTL with an inverted result bit differs, as expected (exit $$status, $$seconds s)"; \
	else \
	    echo "lockstep bad: FAIL, the RTL of tests/cases/lockstep_bad showed no difference (exit $$status)"; \
	    tail -n 5 $(LOCKSTEP_DIR)/bad.log $(LOCKSTEP_DIR)/bad.messages; failed=1; \
	fi; \
	test $$failed = 0

# rules of the other checks
include $(filter-out tools/tools.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))
