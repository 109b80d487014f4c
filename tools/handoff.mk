# views for the chip: layout, netlist, abstract, constraints and clock arrivals of each mode, and parasitics
# and a timing model of each corner in each mode. Every session runs at THREADS. Each model has a session
# that loads its corner alone, because with three corners loaded the router gave the fast shift model the
# slow corner's least clock periods. The shift session of a corner reads the parasitics that the functional
# session wrote, and each model's session times its clock-to-output tables again.
# The views are those of the ECO level's database (release 1.3 and later).
HANDOFF_SOURCE := $(ECO_BUILD)
HANDOFF_STAMP := $(ECO_FINAL_STAMP)
HANDOFF := $(HANDOFF_SOURCE)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC_func := constraints/func.sdc
HANDOFF_SDC_shift := constraints/shift.sdc
HANDOFF_CONFIG := signoff/acx.toml
handoff_session = VIEW=$(1) IN_DB=$(HANDOFF_SOURCE)/final/$(TOP).odb OUT_DIR=$(HANDOFF) THREADS=$(THREADS) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) -log $(HANDOFF)/$(2).log flow/handoff.tcl > /dev/null \
	|| { tail -n 20 $(HANDOFF)/$(2).log; exit 1; }

# the other levels beside the ECO's: a level joins with one line in its own make include,
# HANDOFF_LEVEL_NAME := HANDOFF_SOURCE=... HANDOFF_STAMP=..., with PIN_TABLE, HANDOFF_CONFIG and
# HANDOFF_SDC_MODE where they differ from the ECO's, and gets make handoff-NAME and make handoff-check-NAME
HANDOFF_LEVELS = $(sort $(patsubst HANDOFF_LEVEL_%,%,$(filter HANDOFF_LEVEL_%,$(.VARIABLES))))
handoff_level_source = $(or $(patsubst HANDOFF_SOURCE=%,%,$(filter HANDOFF_SOURCE=%,$(HANDOFF_LEVEL_$(1)))),\
	$(HANDOFF_SOURCE))
handoff_known_level = $(if $(filter $(1),$(HANDOFF_LEVELS)),,\
	$(error no hand-off level $(1); the levels are $(HANDOFF_LEVELS)))

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/final/$(TOP).gds $(HANDOFF_SOURCE)/final/$(TOP).v $(HANDOFF)/
	$(call handoff_session,abstract,abstract)
	grep '^handoff:' $(HANDOFF)/abstract.log
	$(foreach mode,$(HANDOFF_MODES),MODE=$(mode) MODE_SDC=$(HANDOFF_SDC_$(mode)) \
	    $(call handoff_session,constraints,$(mode));)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    MODE=$(mode) MODE_SDC=$(HANDOFF_SDC_$(mode)) CORNER=$(corner) \
	    $(call handoff_session,timing,$(mode)_$(corner));))
	grep -h '^handoff:' $(HANDOFF)/func_*.log $(HANDOFF)/shift_*.log
	! grep -L 'Using $(THREADS) thread' $(HANDOFF)/*.log | grep .
	ls $(HANDOFF)

handoff-%:
	$(call handoff_known_level,$*)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_LEVEL_$*)

ifeq ($(HANDOFF_SOURCE),$(ECO_BUILD))
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-views $(HANDOFF_LEVEL_$(level)) &&) true
else
handoff: handoff-views
endif

# the views read back as the chip reads them: pins of every view against the netlist and the abstract
# against the frozen pin table, then each corner's model of each mode with the abstract in the timer under
# that mode's port budgets. A copy with a pin flipped and a pin taken out, a copy without a shift model,
# a pin table with a pin moved by one track, and a database with a signal wire on the supply pin layer
# must fail.
HANDOFF_CHECK := $(HANDOFF_SOURCE)/handoff-check
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PIN_TABLE := flow/pins.tsv
handoff_timing = HANDOFF_VIEWS=$(1) HANDOFF_CHECK=$(2) MODE=$(3) CORNER=$(4) THREADS=$(THREADS) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) -log $(2)/timing_$(3)_$(4).log scripts/handoff_timing.tcl \
	> /dev/null
.PHONY: handoff-check handoff-check-level
handoff-check-level:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	python3 scripts/check_handoff.py --views $(HANDOFF) --tech-lef $(TECH_LEF) --pins $(PIN_TABLE) \
	    --config $(HANDOFF_CONFIG) --out $(HANDOFF_CHECK)
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call handoff_timing,$(HANDOFF),$(HANDOFF_CHECK),$${mode},$${corner}); status=$$?; \
	        grep '^handoff timing' $(HANDOFF_CHECK)/timing_$${mode}_$${corner}.log || exit 1; \
	        test $$status = 0 || exit 1; \
	    done; \
	done
	python3 scripts/interface_timing.py --views $(HANDOFF) --config $(HANDOFF_CONFIG) --timer $(HANDOFF_CHECK) \
	    > $(HANDOFF_CHECK)/interface_timing.rst
	python3 scripts/interface_timing.py --views $(HANDOFF) --config $(HANDOFF_CONFIG) --timer $(HANDOFF_CHECK) \
	    --mode shift --corners $(HANDOFF_CORNERS) > $(HANDOFF_CHECK)/interface_timing_shift.rst
	bash tests/cases/handoff_bad/run.sh $(HANDOFF) $(HANDOFF_CHECK)/bad $(TECH_LEF) $(PIN_TABLE) $(HANDOFF_CONFIG)
	! $(call handoff_timing,$(HANDOFF_CHECK)/bad/views,$(HANDOFF_CHECK)/bad/check,func,slow)
	grep 'FAIL func slow host_req_valid is output in the abstract' $(HANDOFF_CHECK)/bad/check/timing_func_slow.log
	grep 'FAIL func slow abstract pin m_axis_tvalid is not in the timing model' \
	    $(HANDOFF_CHECK)/bad/check/timing_func_slow.log
	bash tests/cases/pin_moved/run.sh $(HANDOFF) $(HANDOFF_CHECK)/pin_moved $(TECH_LEF) $(PIN_TABLE) $(HANDOFF_CONFIG)
	IN_DB=$(HANDOFF_SOURCE)/final/$(TOP).odb OUT_DB=$(HANDOFF_CHECK)/bad/stray.odb \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) tests/cases/handoff_bad/stray_top_metal.tcl > /dev/null
	! VIEW=abstract IN_DB=$(HANDOFF_CHECK)/bad/stray.odb OUT_DIR=$(HANDOFF_CHECK)/bad/abstract THREADS=$(THREADS) \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) -log $(HANDOFF_CHECK)/bad/abstract.log flow/handoff.tcl > /dev/null
	grep 'TopMetal1 holds more than the supply pins: host_req_valid' $(HANDOFF_CHECK)/bad/abstract.log
	rm $(HANDOFF_CHECK)/bad/stray.odb
	@echo "handoff check: PASS $(HANDOFF_SOURCE)"

handoff-check-%:
	$(call handoff_known_level,$*)
	$(MAKE) --no-print-directory handoff-check-level $(HANDOFF_LEVEL_$*)

# every level's read-back runs to its end, and the rule fails after the last if any failed
ifeq ($(HANDOFF_SOURCE),$(ECO_BUILD))
handoff-check:
	@failed=; results=; \
	$(foreach level,$(notdir $(HANDOFF_SOURCE)) $(HANDOFF_LEVELS),\
	    if $(MAKE) --no-print-directory handoff-check-level $(HANDOFF_LEVEL_$(level)); then \
	        results="$$results\nhandoff check: PASS $(call handoff_level_source,$(level))"; \
	    else \
	        results="$$results\nhandoff check: FAIL $(call handoff_level_source,$(level))"; failed=1; \
	    fi;) \
	printf '%b\n' "$$results"; \
	test -z "$$failed"
else
handoff-check: handoff-check-level
endif
