# the resets runs of tb/acx_tb_runs.txt from random starts on the RTL and on a netlist, for example
# make resets-starts RESETS_NETLIST=build/acx/final/acx.v RESETS_STARTS=40. Start N gives every register and
# memory of the block the random values of seed N. RESETS_ON=rtl or RESETS_ON=netlist runs one half alone.
RESETS_ON ?= rtl netlist
RESETS_NETLIST ?= $(BUILD)/final/$(TOP).v
RESETS_STARTS ?= 40
RESETS_BENCH ?= tb/acx_tb.f
RESETS_RTL ?= rtl/acx.f
RESETS_DESIGN ?= design.json
RESETS_OUT ?= $(BUILD)/resets-starts
RESETS_TIMEOUT := 1800
RESETS_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESETS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# the block's assertions are off from the start until both resets have acted, since a random start trips them
RESETS_WINDOW := tb/reset_window.sv tb/reset_window_bind.sv

resets_run = began=$$SECONDS; \
	timeout $(RESETS_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -f $(RESETS_OUT)/$(1).f --top acx_tb \
	    --two-state=random:$(2) --two-state-module $(TOP) $(4) +period_ns=$$period \
	    < /dev/null > $(RESETS_OUT)/$(1)/start$(2).run$(3).log 2> $(RESETS_OUT)/$(1)/start$(2).run$(3).messages; \
	echo "$$? $$((SECONDS - began))" > $(RESETS_OUT)/$(1)/start$(2).run$(3).status

.PHONY: resets-starts
resets-starts:
	@[ -n "$(strip $(RESETS_ON))" ] && [ -z "$(filter-out rtl netlist,$(RESETS_ON))" ] \
	    || { echo "resets-starts: FAIL, RESETS_ON is '$(RESETS_ON)', not rtl, netlist or both"; exit 1; }
	@[[ " $(RESETS_ON) " != *" netlist "* ]] || test -f "$(RESETS_NETLIST)" \
	    || { echo "resets-starts: FAIL, netlist $(RESETS_NETLIST) not found"; exit 1; }
	@$(foreach half,$(filter-out $(RESETS_ON),rtl netlist),echo "resets-starts: $(half) not run (RESETS_ON=$(RESETS_ON))";) true
	@test -f "$(RESETS_BENCH)" || { echo "resets-starts: FAIL, file list $(RESETS_BENCH) not found"; exit 1; }
	@[[ "$(RESETS_STARTS)" =~ ^[1-9][0-9]*$$ ]] || { echo "resets-starts: FAIL, RESETS_STARTS is $(RESETS_STARTS)"; exit 1; }
	rm -rf $(RESETS_OUT)
	mkdir -p $(RESETS_OUT)/rtl $(RESETS_OUT)/netlist
	grep -E '(^|\s)\+test=resets(\s|$$)' tb/acx_tb_runs.txt > $(RESETS_OUT)/runs.txt
	python3 -c 'import json; print(json.load(open("$(RESETS_DESIGN)"))["clocks"][0]["period_ns"])' > $(RESETS_OUT)/period_ns

# file lists, with the defines of the design description's design and bench (the lane count of a derivative)
	python3 -c 'import json; design = json.load(open("$(RESETS_DESIGN)")); \
	    defines = {**(design.get("defines") or {}), **(design["bench"].get("defines") or {})}; \
	    print(*[f"-D{name}={value}" for name, value in defines.items()], sep="\n")' > $(RESETS_OUT)/defines.f
	{ cat $(RESETS_OUT)/defines.f; printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL \
	    $(RESETS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MACROS:%=$(RESETS_SRAM_MODELS)/%.v); } \
	    > $(RESETS_OUT)/models.f
	{ cat $(RESETS_OUT)/models.f; printf '%s\n' tb/model/sg13g2_slgcp_1.v tb/model/sg13g2_mux2_1.v -f $(RESETS_RTL) \
	    -f $(RESETS_BENCH) $(RESETS_WINDOW); } > $(RESETS_OUT)/rtl.f
	{ cat $(RESETS_OUT)/models.f; printf '%s\n' -nospecify $(RESETS_CELL_MODELS)/sg13g2_udp.v \
	    $(RESETS_CELL_MODELS)/sg13g2_stdcell.v $(abspath $(RESETS_NETLIST)) -f $(RESETS_BENCH) $(RESETS_WINDOW); } \
	    > $(RESETS_OUT)/netlist.f

# every start of every run, THREADS simulations at a time
	@period=$$(cat $(RESETS_OUT)/period_ns); \
	for design in $(RESETS_ON); do \
	    begin=$$SECONDS; running=0; \
	    for start in $$(seq $(RESETS_STARTS)); do \
	        run=0; \
	        while read -r arguments; do \
	            run=$$((run + 1)); \
	            ( $(call resets_run,$$design,$$start,$$run,$$arguments) ) & \
	            running=$$((running + 1)); \
	            if [ $$running -ge $(THREADS) ]; then wait -n; running=$$((running - 1)); fi; \
	        done < $(RESETS_OUT)/runs.txt; \
	    done; \
	    wait; \
	    echo "$$((SECONDS - begin))" > $(RESETS_OUT)/$$design.seconds; \
	done

# a start passes when each run exits 0, which a failed assertion of the block prevents, with BENCH PASS and no
# BENCH FAIL
	@failed=0; \
	for design in $(RESETS_ON); do \
	    passed=0; failures=""; \
	    for start in $$(seq $(RESETS_STARTS)); do \
	        good=1; run=0; \
	        while read -r arguments; do \
	            run=$$((run + 1)); \
	            name=$(RESETS_OUT)/$$design/start$$start.run$$run; \
	            status=none; read status seconds < $$name.status; \
	            if [ "$$status" != 0 ] || ! grep -qx 'BENCH PASS' $$name.log || grep -q 'BENCH FAIL' $$name.log; then \
	                good=0; \
	                echo "resets-starts: $$design start $$start ($$arguments) failed, exit $$status"; \
	                { grep -h -m 2 -e 'BENCH FAIL' -e '^ERROR' $$name.log $$name.messages \
	                    || tail -n 3 $$name.log $$name.messages; } | sed 's/^/    /'; \
	            fi; \
	        done < $(RESETS_OUT)/runs.txt; \
	        if [ $$good = 1 ]; then passed=$$((passed + 1)); else failures="$$failures $$start"; fi; \
	    done; \
	    echo "resets-starts: $$design $$passed of $(RESETS_STARTS) starts pass in $$(cat $(RESETS_OUT)/$$design.seconds) s$${failures:+, failed:$$failures}"; \
	    test $$passed = $(RESETS_STARTS) || failed=1; \
	done; \
	test $$failed = 0
