# checks of the ECO level's layout and bench that need its stamps, so this file follows tools/eco_layout.mk

# equivalence of a netlist of the ECO level (ECO_EQUIV_STAGE place or final) with the patched RTL
ECO_EQUIV_STAGE ?= final
ECO_EQUIV_LAYOUT_STAMP := $(ECO_$(shell echo $(ECO_EQUIV_STAGE) | tr a-z A-Z)_STAMP)
ECO_EQUIV_STAMP := $(call eco_stamp,equiv-$(ECO_EQUIV_STAGE),$(ECO_EQUIV_LAYOUT_STAMP),$(wildcard tools/*.tcl))
.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_STAMP)
$(ECO_EQUIV_STAMP): $(ECO_EQUIV_LAYOUT_STAMP) $(ECO_SYNTH_STAMP)
	$(call equiv_run,$(ECO_BUILD)/$(ECO_EQUIV_STAGE)/$(TOP).v,$(ECO_RTL_FILES),$(ECO_BUILD)/synth/stages)

# the ECO level in CI: its flow through global placement, the early sign-off, the floorplan check and the
# equivalence of its placed netlist
.PHONY: eco
eco: $(ECO_PLACE_STAMP)
	status=0; \
	signoff run signoff/$(ECO).toml -j $(THREADS) --early $(ECO_BUILD)/place/$(TOP).def || status=1; \
	python3 scripts/check_floorplan.py $(ECO_BUILD)/place/$(TOP).def --netlist $(ECO_NETLIST) $(ECO_SETTINGS_ARGS) \
	    || status=1; \
	$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_STAGE=place || status=1; \
	exit $$status

# the bist_busy run of the patched bench on the RTL and on the final netlist of both releases: it must end
# BENCH FAIL with a request cut by BIST entry on release 1.2, and BENCH PASS on release 1.3
ECO_BUSY := $(ECO_BUILD)/bist-busy
# the RTL file list of release 1.2; naming the patched copy's here must make the rule fail
ECO_BUSY_OLD_RTL ?= rtl/acx.f
ECO_BUSY_TIMEOUT := 1800
ECO_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
eco_busy_run = began=$$SECONDS; \
	timeout $(ECO_BUSY_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -f $(ECO_BUSY)/$(1).f --top acx_tb \
	    $$arguments +period_ns=$$period < /dev/null > $(ECO_BUSY)/$(1).log 2> $(ECO_BUSY)/$(1).messages; \
	echo "$$? $$((SECONDS - began))" > $(ECO_BUSY)/$(1).status
.PHONY: eco-busy
eco-busy: $(ECO_COPY_STAMP) $(ECO_FINAL_STAMP)
	rm -rf $(ECO_BUSY)
	mkdir -p $(ECO_BUSY)
	grep -E '(^|\s)\+test=bist_busy(\s|$$)' $(ECO_BUILD)/tb/acx_tb_runs.txt > $(ECO_BUSY)/arguments
	test $$(wc -l < $(ECO_BUSY)/arguments) = 1
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(MACROS:%=$(ECO_SRAM_MODELS)/%.v) > $(ECO_BUSY)/models.f
	{ cat $(ECO_BUSY)/models.f; printf '%s\n' tb/model/sg13g2_slgcp_1.v tb/model/sg13g2_mux2_1.v -f $(ECO_BUSY_OLD_RTL) \
	    -f $(ECO_BUILD)/tb/acx_tb.f; } > $(ECO_BUSY)/rtl12.f
	{ cat $(ECO_BUSY)/models.f; printf '%s\n' tb/model/sg13g2_slgcp_1.v tb/model/sg13g2_mux2_1.v \
	    -f $(ECO_BUILD)/rtl/acx.f -f $(ECO_BUILD)/tb/acx_tb.f; } > $(ECO_BUSY)/rtl13.f
	for level in 12:$(BUILD) 13:$(ECO_BUILD); do \
	    { cat $(ECO_BUSY)/models.f; printf '%s\n' -nospecify $(ECO_CELL_MODELS)/sg13g2_udp.v \
	        $(ECO_CELL_MODELS)/sg13g2_stdcell.v $${level#*:}/final/$(TOP).v -f $(ECO_BUILD)/tb/acx_tb.f; } \
	        > $(ECO_BUSY)/netlist$${level%%:*}.f; \
	done
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	arguments=$$(cat $(ECO_BUSY)/arguments); \
	for design in rtl12 rtl13 netlist12 netlist13; do \
	    ( $(call eco_busy_run,$$design) ) & \
	done; \
	wait
	@failed=0; \
	for design in rtl12 rtl13 netlist12 netlist13; do \
	    read status seconds < $(ECO_BUSY)/$$design.status; \
	    last=$$(tail -n 1 $(ECO_BUSY)/$$design.log); \
	    errors=$$(echo "$$last" | sed -n 's/^BENCH FAIL (\([0-9]*\) errors.*/\1/p'); \
	    cut=$$(grep -c 'did not complete before BIST' $(ECO_BUSY)/$$design.log); \
	    case $$design in \
	    *12) if [[ "$$last" == "BENCH FAIL"* ]] && [ "$$cut" -gt 0 ]; then \
	             echo "eco-busy $$design: fails as release 1.2 must, $$errors errors, $$cut cut requests printed, $$seconds s"; \
	         else echo "eco-busy $$design: FAIL, release 1.2 did not fail on a cut request (exit $$status, $$last)"; failed=1; fi ;; \
	    *13) if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	             echo "eco-busy $$design: PASS, $$seconds s"; \
	         else echo "eco-busy $$design: FAIL (exit $$status, $$last)"; failed=1; fi ;; \
	    esac; \
	done; \
	test $$failed = 0
