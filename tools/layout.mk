# a step fails on a constraint that matches nothing, an unconstrained endpoint and the end checks that
# layout_step.tcl names for it.
ROUTER_FLAGS := -exit -no_splash -threads $(LAYOUT_THREADS) --no-guess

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
