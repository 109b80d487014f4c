# the RTL of release 1.3 in lockstep with release 1.2 at the ports. The copy takes eco/rtl.patch alone, because
# the stream status of eco/status.patch changes results that the testbench acts on.
LOCKSTEP_ECO_DIR ?= $(BUILD)/lockstep-eco
LOCKSTEP_ECO_RTL ?= $(LOCKSTEP_ECO_DIR)/release13/rtl
LOCKSTEP_ECO_BENCH ?= $(if $(wildcard build/$(TOP)_eco1/tb/acx_tb.f),build/$(TOP)_eco1/tb,tb)
LOCKSTEP_ECO_TIMEOUT := 1800
RELEASE12_COMMIT := c747286

# these tests may raise bist_en on a busy block, where release 1.2 cuts a request that the patched RTL
# finishes first, so they are judged only up to their first rise of bist_en and run again to list the
# differences after it. bist_busy is the run that the ECO's bench adds.
LOCKSTEP_ECO_UNTIL_BIST ?= bist bist_busy

# one run named $(1), with the lockstep and bench file lists $(2) and $(3) in LOCKSTEP_ECO_DIR, the top $(4)
# and the plusargs $(5)
lockstep_eco_run = start=$$SECONDS; \
	timeout $(LOCKSTEP_ECO_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -f $(LOCKSTEP_ECO_DIR)/$(2) \
	    -f $(LOCKSTEP_ECO_DIR)/release12.f -f $(LOCKSTEP_ECO_DIR)/$(3) --top $(4) $(5) +period_ns=$$period \
	    < /dev/null > $(LOCKSTEP_ECO_DIR)/$(1).log 2> $(LOCKSTEP_ECO_DIR)/$(1).messages; \
	echo "$$? $$((SECONDS - start))" > $(LOCKSTEP_ECO_DIR)/$(1).status

# a run passes on exit 0 with BENCH PASS as the testbench's last line and no difference
lockstep_eco_judge = status=none; seconds=0; read status seconds < $(LOCKSTEP_ECO_DIR)/$(1).status; \
	log=$(LOCKSTEP_ECO_DIR)/$(1).log; \
	summary=$$(grep -E '^lockstep: [0-9]+ core_clk edges' $$log); \
	rises=$$(grep -c '^lockstep: bist_en rise' $$log); \
	stop=$$(grep -m 1 '^lockstep: comparison stopped' $$log | sed -E 's/^lockstep: comparison stopped at ([0-9.]+ ns).*/, compared up to \1/'); \
	if [ "$$status" = 0 ] && [ "$$(grep -v '^lockstep:' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && [[ "$$summary" == *", 0 differences" ]] && ! grep -q '^lockstep: difference' $$log \
	    && { [[ " $(2) " != *" +lockstep_until_bist "* ]] || [ -n "$$stop" ]; }; then \
	    echo "lockstep-eco $(1) ($(2)): PASS, $${summary\#lockstep: }$$stop, $$rises rises of bist_en, $$seconds s"; \
	else \
	    echo "lockstep-eco $(1) ($(2)): FAIL, exit $$status, $${summary:-no summary}"; \
	    tail -n 5 $$log $(LOCKSTEP_ECO_DIR)/$(1).messages; failed=1; \
	fi

.PHONY: lockstep-eco
lockstep-eco:
	test -s $(LOCKSTEP_ECO_BENCH)/acx_tb_runs.txt
	test -s $(LOCKSTEP_ECO_BENCH)/acx_tb.f
	git diff --quiet $(RELEASE12_COMMIT) -- rtl
	rm -rf $(LOCKSTEP_ECO_DIR)
	mkdir -p $(LOCKSTEP_ECO_DIR)/release12 $(LOCKSTEP_ECO_DIR)/bad

# the patched copy, made here with the two commands of the ECO when it is missing
	@test -f $(LOCKSTEP_ECO_RTL)/acx.f || { \
	    test "$(notdir $(LOCKSTEP_ECO_RTL))" = rtl && test ! -e $(LOCKSTEP_ECO_RTL) \
	        || { echo "lockstep-eco: FAIL, $(LOCKSTEP_ECO_RTL) is not a patched copy and cannot be made there"; exit 1; }; \
	    echo "lockstep-eco: making the patched copy in $(LOCKSTEP_ECO_RTL)"; \
	    mkdir -p $(dir $(LOCKSTEP_ECO_RTL)) && cp -r rtl $(LOCKSTEP_ECO_RTL) \
	        && patch -p1 -d $(dir $(LOCKSTEP_ECO_RTL)) < eco/rtl.patch \
	        || { rm -rf $(LOCKSTEP_ECO_RTL); exit 1; }; }
	patch -R -p1 -s -f --dry-run -d $(dir $(LOCKSTEP_ECO_RTL)) < eco/rtl.patch

# file lists of the patched block, of release 1.2 and of the bench
	sed 's|^rtl/|$(LOCKSTEP_ECO_RTL)/|' $(LOCKSTEP_ECO_RTL)/acx.f > $(LOCKSTEP_ECO_DIR)/eco.f
	sed 's|^-f rtl/acx.f$$|-f $(LOCKSTEP_ECO_DIR)/eco.f|' tb/lockstep_eco/lockstep_eco.f > $(LOCKSTEP_ECO_DIR)/lockstep.f
	grep -qx -- '-f $(LOCKSTEP_ECO_DIR)/eco.f' $(LOCKSTEP_ECO_DIR)/lockstep.f
	cp -r rtl $(LOCKSTEP_ECO_DIR)/release12/rtl
	sed -i -f tb/lockstep_eco/release12_names.sed $(LOCKSTEP_ECO_DIR)/release12/rtl/*.sv
	! grep -E '^\s*(module|package)\s+acx' $(LOCKSTEP_ECO_DIR)/release12/rtl/*.sv
	sed 's|^rtl/|$(LOCKSTEP_ECO_DIR)/release12/rtl/|' rtl/acx.f > $(LOCKSTEP_ECO_DIR)/release12.f
	sed 's|^tb/|$(LOCKSTEP_ECO_BENCH)/|' $(LOCKSTEP_ECO_BENCH)/acx_tb.f > $(LOCKSTEP_ECO_DIR)/bench.f
	echo tb/unit/gating_tb.sv > $(LOCKSTEP_ECO_DIR)/gating.f

# the bad copy, the patched RTL with a late bist_ready, which the bench's entry limit does not catch
	cp -r $(LOCKSTEP_ECO_RTL) $(LOCKSTEP_ECO_DIR)/bad/rtl
	sed -f tests/cases/lockstep_eco_bad/late_ready.sed $(LOCKSTEP_ECO_RTL)/acx_bist_ctrl.sv \
	    > $(LOCKSTEP_ECO_DIR)/bad/rtl/acx_bist_ctrl.sv
	! cmp -s $(LOCKSTEP_ECO_RTL)/acx_bist_ctrl.sv $(LOCKSTEP_ECO_DIR)/bad/rtl/acx_bist_ctrl.sv
	sed 's|^$(LOCKSTEP_ECO_RTL)/|$(LOCKSTEP_ECO_DIR)/bad/rtl/|' $(LOCKSTEP_ECO_DIR)/eco.f > $(LOCKSTEP_ECO_DIR)/bad/eco.f
	! grep -qF '$(LOCKSTEP_ECO_RTL)/' $(LOCKSTEP_ECO_DIR)/bad/eco.f
	sed 's|^-f $(LOCKSTEP_ECO_DIR)/eco.f$$|-f $(LOCKSTEP_ECO_DIR)/bad/eco.f|' $(LOCKSTEP_ECO_DIR)/lockstep.f \
	    > $(LOCKSTEP_ECO_DIR)/bad/lockstep.f
	grep -qx -- '-f $(LOCKSTEP_ECO_DIR)/bad/eco.f' $(LOCKSTEP_ECO_DIR)/bad/lockstep.f

# jobs (name, lockstep list, bench list, top, plusargs): every run, those of LOCKSTEP_ECO_UNTIL_BIST twice,
# the gating testbench, and the bad copy on the protocol run, whose one rise of bist_en finds the block idle
	@run=0; \
	while read -r arguments || [ -n "$$arguments" ]; do \
	    [ -n "$$arguments" ] || continue; \
	    run=$$((run + 1)); \
	    test_name=$$(sed -nE 's/^(.*\s)?\+test=([^ ]+).*/\2/p' <<< "$$arguments"); \
	    if [[ -n "$$test_name" && " $(LOCKSTEP_ECO_UNTIL_BIST) " == *" $$test_name "* ]]; then \
	        echo "run$$run lockstep.f bench.f acx_tb $$arguments +lockstep_until_bist"; \
	        echo "run$$run-after lockstep.f bench.f acx_tb $$arguments"; \
	    else \
	        echo "run$$run lockstep.f bench.f acx_tb $$arguments"; \
	    fi; \
	done < $(LOCKSTEP_ECO_BENCH)/acx_tb_runs.txt > $(LOCKSTEP_ECO_DIR)/jobs.txt
	grep -q ' +lockstep_until_bist$$' $(LOCKSTEP_ECO_DIR)/jobs.txt
	echo "gating lockstep.f gating.f gating_tb" >> $(LOCKSTEP_ECO_DIR)/jobs.txt
	echo "bad bad/lockstep.f bench.f acx_tb $$(grep -m 1 -E '(^|\s)\+test=protocol(\s|$$)' \
	    $(LOCKSTEP_ECO_BENCH)/acx_tb_runs.txt)" >> $(LOCKSTEP_ECO_DIR)/jobs.txt
	grep -q '^bad bad/lockstep.f bench.f acx_tb +test=protocol' $(LOCKSTEP_ECO_DIR)/jobs.txt

# THREADS simulations at a time
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	begin=$$SECONDS; running=0; \
	while read -r name list bench top arguments; do \
	    ( $(call lockstep_eco_run,$$name,$$list,$$bench,$$top,$$arguments) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(THREADS) ]; then wait -n; running=$$((running - 1)); fi; \
	done < $(LOCKSTEP_ECO_DIR)/jobs.txt; \
	wait; \
	echo "$$((SECONDS - begin))" > $(LOCKSTEP_ECO_DIR)/seconds

# verdicts, with the differences after the first rise of bist_en listed
	@failed=0; \
	while read -r name list bench top arguments; do \
	    [ -n "$$arguments" ] || arguments=$$top; \
	    case $$name in \
	    bad) \
	        status=none; read status seconds < $(LOCKSTEP_ECO_DIR)/bad.status; \
	        if [ "$$status" != 0 ] && grep -m 1 '^lockstep: difference .* on bist_ready:' $(LOCKSTEP_ECO_DIR)/bad.log \
	            && grep -qE '^lockstep: .* compared, [1-9][0-9]* differences$$' $(LOCKSTEP_ECO_DIR)/bad.log; then \
	            echo "lockstep-eco bad: the copy with a late bist_ready differs, as expected (exit $$status, $$seconds s)"; \
	        else \
	            echo "lockstep-eco bad: FAIL, the copy of tests/cases/lockstep_eco_bad showed no difference (exit $$status)"; \
	            tail -n 5 $(LOCKSTEP_ECO_DIR)/bad.log $(LOCKSTEP_ECO_DIR)/bad.messages; failed=1; \
	        fi ;; \
	    *-after) \
	        status=none; seconds=0; read status seconds < $(LOCKSTEP_ECO_DIR)/$$name.status; \
	        log=$(LOCKSTEP_ECO_DIR)/$$name.log; \
	        summary=$$(grep -E '^lockstep: [0-9]+ core_clk edges' $$log); \
	        if [ -n "$$summary" ] && [ "$$(grep -v '^lockstep:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	            echo "lockstep-eco $$name ($$arguments): compared throughout, $${summary#lockstep: }, $$seconds s"; \
	            grep -E '^lockstep: (bist_en rise|[a-z_]+ differs|difference)' $$log | sed 's/^/    /'; \
	        else \
	            echo "lockstep-eco $$name ($$arguments): FAIL, exit $$status, $${summary:-no summary}"; \
	            tail -n 5 $$log $(LOCKSTEP_ECO_DIR)/$$name.messages; failed=1; \
	        fi ;; \
	    *) \
	        $(call lockstep_eco_judge,$$name,$$arguments) ;; \
	    esac; \
	done < $(LOCKSTEP_ECO_DIR)/jobs.txt; \
	echo "lockstep-eco: $$(wc -l < $(LOCKSTEP_ECO_DIR)/jobs.txt) simulations in $$(cat $(LOCKSTEP_ECO_DIR)/seconds) s"; \
	test $$failed = 0
