# the ECO level's mended copy: the BIST entry of release 1.3 (eco/rtl.patch) and the stream status of release
# 1.6.1 (eco/status.patch). The RTL and the top testbench stay as released; the patches and eco/tb.patch are
# applied to copies, which are synthesized and simulated, and the level is a new run of that netlist on the
# released outline and pins (tools/eco_layout.mk). The patch for the routed 1.2 database, derived from its
# final netlist and the new one, serves only the metal-only rules kept outside sign-off and CI.
ECO := $(TOP)_eco1
ECO_BUILD := build/$(ECO)
ECO_BENCH_FILES := $(wildcard tb/acx_tb*.sv) tb/acx_tb.f tb/acx_tb_runs.txt
eco_stamp = $(ECO_BUILD)/$(1)/stamp.$(shell (echo '$(2)'; cat $(3) /dev/null) | sha256sum | cut -c1-16)

ECO_COPY_STAMP := $(call eco_stamp,copy,copy,$(RTL_FILES) $(ECO_BENCH_FILES) eco/rtl.patch eco/status.patch eco/tb.patch design.json tools/eco.mk \
	scripts/eco_design.py scripts/x_after_reset.f)
ECO_SYNTH_STAMP := $(call eco_stamp,synth,$(ECO_COPY_STAMP) threads $(LAYOUT_THREADS),$(SDC_FILES) tools/synth.tcl)
ECO_PATCH_STAMP := $(call eco_stamp,patch,$(ECO_SYNTH_STAMP) $(FINAL_STAMP),scripts/eco_patch.py scripts/eco_map.py)
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_BUILD)/rtl/%)

.PHONY: eco-copy eco-synth eco-patch
eco-copy: $(ECO_COPY_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-patch: $(ECO_PATCH_STAMP)

# patched copies of the RTL and of the top testbench, and their design description
$(ECO_COPY_STAMP):
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(@D)
	mkdir -p $(@D) $(ECO_BUILD)/tb
	cp -r rtl $(ECO_BUILD)/rtl
	cp $(ECO_BENCH_FILES) $(ECO_BUILD)/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/status.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/tb.patch
	sed -i 's|^tb/|$(ECO_BUILD)/tb/|' $(ECO_BUILD)/tb/acx_tb.f
	sed -i 's|^rtl/|$(ECO_BUILD)/rtl/|' $(ECO_BUILD)/rtl/acx.f
	sed 's|^-f rtl/acx.f$$|-f $(ECO_BUILD)/rtl/acx.f|' scripts/x_after_reset.f > $(ECO_BUILD)/x_after_reset.f
	grep -qx -- '-f $(ECO_BUILD)/rtl/acx.f' $(ECO_BUILD)/x_after_reset.f
	python3 scripts/eco_design.py design.json $(ECO_BUILD) $(ECO_BUILD)/design.json
	touch $@

# synthesis of the patched copy with the release's script and settings
$(ECO_SYNTH_STAMP): $(ECO_COPY_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(TOP) $(FUNC_SDC) $(@D) $(LAYOUT_THREADS) "$(RESETS)" $(ECO_RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	touch $@

# cones and rewires of the metal-only patch, in the spare gates of the 1.2 layout
$(ECO_PATCH_STAMP): $(ECO_SYNTH_STAMP) $(FINAL_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(BUILD)/final/$(TOP).v --new $(ECO_BUILD)/synth/$(TOP).v \
	    --def $(BUILD)/final/$(TOP).def $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out\[\d+\]' \
	    --map "python3 scripts/eco_map.py --lib $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib" \
	    --out $(@D)/eco.json --report $(@D)/eco.rpt > $(@D)/eco.log 2>&1 || { tail -n 20 $(@D)/eco.log; false; }
	tail -n 4 $(@D)/eco.rpt
	touch $@
