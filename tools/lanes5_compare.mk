# the five-lane RTL against the four-lane RTL: the top testbench's runs on each copy at its own lane count, with the
# host results and the output packets recorded by a monitor beside the bench and compared entry by entry. The lane
# count field of an ID result is the one expected difference.
#
# Left out, because they follow the lane count or the search time rather than the function:
# - bist_dout and the runs bist and bist_busy, as BIST select 9 reads codebook bank 4 at five lanes and bank 0 at
#   four, and the bank and row of every codeword differ
# - ring_out_* and the run ring, as the ring's periodic status reads see fewer frames in the workload run when
#   searches end sooner at five lanes
# - the run resets, as a reset cuts requests at points that depend on the search time
# The two blocks cannot run in lockstep from one set of inputs, as the other lockstep benches do, because the
# *_ready outputs and the BIST codebook map differ, so each copy runs the bench on its own.
#
# search is a listed miss. The bench builds its search codebooks and loops from the lane count that the ID read
# gives (codeword % lanes, a search for each lane and each pair of lanes), so the two copies see different
# requests and codebooks from the first search on. The run is compared and reported, must end BENCH PASS at both
# lane counts, and does not fail the rule while it is listed here.
LANES5_COMPARE_DIR := $(BUILD)/lanes5-compare
LANES5_COMPARE_COPY = $(or $(LANES5_COPY_BUILD),$(LANES5_BUILD))
LANES5_COMPARE_LANES = $(patsubst ACX_VQ_LANES=%,%,$(filter ACX_VQ_LANES=%,$(LANES5_DEFINES)))
LANES5_COMPARE_RUNS := workload protocol search scaling frames
LANES5_COMPARE_MISSES := search
LANES5_COMPARE_BAD := tests/cases/lanes5_compare_bad/lane4_index.sed
LANES5_COMPARE_BAD_RUN := workload
LANES5_COMPARE_TIMEOUT := 600

# the simulator's argument file $(1) of a copy: the bench's defines and the core clock period from the design
# description $(2), the monitor, and the RTL and bench file lists $(3) and $(4)
lanes5_compare_args = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(*[f"-D{name}={value}" for name, value in design["bench"].get("defines", {}).items()], sep="\n"); \
	    print("+period_ns=%s" % next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk"))' \
	    $(2) > $(1) \
	&& printf '%s\n' "-f tb/compare_lanes/compare_lanes.f" "-f $(strip $(3))" "-f $(strip $(4))" >> $(1)

.PHONY: lanes5-compare
lanes5-compare: $(ECO_COPY_STAMP) $(LANES5_COPY_STAMP)
	test -n "$(LANES5_COMPARE_LANES)"
	test -s $(ECO_BUILD)/tb/acx_tb_runs.txt
	cmp $(ECO_BUILD)/tb/acx_tb_runs.txt $(LANES5_COMPARE_COPY)/tb/acx_tb_runs.txt
	grep -q '^ *parameter int VQ_LANES = 4;' $(ECO_BUILD)/rtl/acx_pkg.sv
	rm -rf $(LANES5_COMPARE_DIR)
	mkdir -p $(LANES5_COMPARE_DIR)/four $(LANES5_COMPARE_DIR)/five $(LANES5_COMPARE_DIR)/bad

# argument files, the four-lane copy without a lane define and the five-lane copy with the level's. Both run the
# same testbench, the ECO's copy of the locked one, without the five-lane level's testbench patch.
	$(call lanes5_compare_args,$(LANES5_COMPARE_DIR)/four.f,$(ECO_BUILD)/design.json,$(ECO_BUILD)/rtl/acx.f,\
	$(ECO_BUILD)/tb/acx_tb.f)
	$(call lanes5_compare_args,$(LANES5_COMPARE_DIR)/five.f,$(LANES5_COMPARE_COPY)/design.json,\
	$(LANES5_COMPARE_COPY)/rtl/acx.f,$(ECO_BUILD)/tb/acx_tb.f)
	! grep -q ACX_VQ_LANES $(LANES5_COMPARE_DIR)/four.f
	test "$$(grep '^-D' $(LANES5_COMPARE_DIR)/five.f)" = "$(LANES5_DEFINES:%=-D%)"
	grep -qx -- '-f $(LANES5_COMPARE_COPY)/rtl/acx.f' $(LANES5_COMPARE_DIR)/five.f

# the bad copy, the five-lane RTL with lane 4 reporting the wrong codeword index
	cp -r $(LANES5_COMPARE_COPY)/rtl $(LANES5_COMPARE_DIR)/bad/rtl
	sed -f $(LANES5_COMPARE_BAD) $(LANES5_COMPARE_COPY)/rtl/acx_vq_lane.sv > $(LANES5_COMPARE_DIR)/bad/rtl/acx_vq_lane.sv
	! cmp -s $(LANES5_COMPARE_COPY)/rtl/acx_vq_lane.sv $(LANES5_COMPARE_DIR)/bad/rtl/acx_vq_lane.sv
	sed 's|^$(LANES5_COMPARE_COPY)/rtl/|$(LANES5_COMPARE_DIR)/bad/rtl/|' $(LANES5_COMPARE_COPY)/rtl/acx.f \
	    > $(LANES5_COMPARE_DIR)/bad/rtl/acx.f
	! grep -qF '$(LANES5_COMPARE_COPY)/rtl/' $(LANES5_COMPARE_DIR)/bad/rtl/acx.f
	sed 's|^-f $(LANES5_COMPARE_COPY)/rtl/acx.f$$|-f $(LANES5_COMPARE_DIR)/bad/rtl/acx.f|' $(LANES5_COMPARE_DIR)/five.f \
	    > $(LANES5_COMPARE_DIR)/bad.f
	grep -qx -- '-f $(LANES5_COMPARE_DIR)/bad/rtl/acx.f' $(LANES5_COMPARE_DIR)/bad.f

# jobs (output prefix, argument file, plusargs): each compared run at both lane counts, and the bad copy
	@for run in $(LANES5_COMPARE_RUNS); do \
	    arguments=$$(grep -E "(^|\s)\+test=$$run(\s|$$)" $(ECO_BUILD)/tb/acx_tb_runs.txt); \
	    [ "$$(grep -c . <<< "$$arguments")" = 1 ] \
	        || { echo "lanes5-compare: FAIL, the run list has no single line for $$run"; exit 1; }; \
	    echo "$(LANES5_COMPARE_DIR)/four/$$run $(LANES5_COMPARE_DIR)/four.f $$arguments"; \
	    echo "$(LANES5_COMPARE_DIR)/five/$$run $(LANES5_COMPARE_DIR)/five.f $$arguments"; \
	    if [ $$run = $(LANES5_COMPARE_BAD_RUN) ]; then \
	        echo "$(LANES5_COMPARE_DIR)/bad/$$run $(LANES5_COMPARE_DIR)/bad.f $$arguments"; \
	    fi; \
	done > $(LANES5_COMPARE_DIR)/jobs.txt
	grep -q '^$(LANES5_COMPARE_DIR)/bad/$(LANES5_COMPARE_BAD_RUN) ' $(LANES5_COMPARE_DIR)/jobs.txt

# THREADS simulations at a time, each with its monitor's trace beside the bench's output
	@begin=$$SECONDS; running=0; \
	while read -r out list arguments; do \
	    ( start=$$SECONDS; \
	      timeout $(LANES5_COMPARE_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -f $$list \
	          --top acx_tb --top lanes_monitor $$arguments +lanes_log=$$out.trace \
	          < /dev/null > $$out.log 2> $$out.messages; \
	      echo "$$? $$((SECONDS - start))" > $$out.status ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(THREADS) ]; then wait -n; running=$$((running - 1)); fi; \
	done < $(LANES5_COMPARE_DIR)/jobs.txt; \
	wait; \
	echo "$$((SECONDS - begin))" > $(LANES5_COMPARE_DIR)/seconds

# verdicts: every compared run equal but for the ID's lane count, and the bad copy different in a search result
	@failed=0; \
	python3 scripts/lanes_compare.py $(LANES5_COMPARE_MISSES:%=--miss %) $(LANES5_COMPARE_DIR)/four 4 \
	    $(LANES5_COMPARE_DIR)/five $(LANES5_COMPARE_LANES) $(LANES5_COMPARE_RUNS) \
	    > $(LANES5_COMPARE_DIR)/compare.txt 2>&1 || failed=1; \
	sed 's/^/lanes5-compare /' $(LANES5_COMPARE_DIR)/compare.txt; \
	python3 scripts/lanes_compare.py --show 3 $(LANES5_COMPARE_DIR)/four 4 $(LANES5_COMPARE_DIR)/bad \
	    $(LANES5_COMPARE_LANES) $(LANES5_COMPARE_BAD_RUN) > $(LANES5_COMPARE_DIR)/bad.txt 2>&1; \
	status=$$?; \
	difference=$$(grep -m 1 -E '^  result [0-9]+ VQ_SEARCH tag [0-9]+: .* at $(LANES5_COMPARE_LANES)$$' \
	    $(LANES5_COMPARE_DIR)/bad.txt); \
	if [ $$status = 1 ] && [ -n "$$difference" ] && grep -q '^FAIL, ' $(LANES5_COMPARE_DIR)/bad.txt; then \
	    echo "lanes5-compare bad ($(LANES5_COMPARE_BAD_RUN)): the copy of $(LANES5_COMPARE_BAD) differs, as expected:"; \
	    grep -m 1 '^$(LANES5_COMPARE_BAD_RUN): ' $(LANES5_COMPARE_DIR)/bad.txt | sed 's/^/    /'; \
	    echo "   $$difference"; \
	else \
	    echo "lanes5-compare bad: FAIL, the copy of $(LANES5_COMPARE_BAD) showed no search result difference (exit $$status)"; \
	    cat $(LANES5_COMPARE_DIR)/bad.txt; failed=1; \
	fi; \
	echo "lanes5-compare: $$(wc -l < $(LANES5_COMPARE_DIR)/jobs.txt) simulations in $$(cat $(LANES5_COMPARE_DIR)/seconds) s," \
	    "$(THREADS) at a time"; \
	test $$failed = 0

# The locked testbench's resets runs at five lanes. Their first accesses after the first reset check an ID result
# against the testbench's default of four lanes before it has read the count, so they fail on a correct block.
# They stay as a listed miss (row lanes5-locked-resets of signoff/pending), and the level's copy of the testbench
# with lanes5/tb.patch must pass the same runs. The rule fails if a locked run passes (the row must then go) or
# fails in any other way.
LANES5_RESETS_DIR := $(BUILD)/lanes5-locked-resets
.PHONY: lanes5-locked-resets
lanes5-locked-resets: $(ECO_COPY_STAMP) $(LANES5_COPY_STAMP)
	rm -rf $(LANES5_RESETS_DIR)
	mkdir -p $(LANES5_RESETS_DIR)
	$(call lanes5_compare_args,$(LANES5_RESETS_DIR)/locked.f,$(LANES5_COMPARE_COPY)/design.json,\
	$(LANES5_COMPARE_COPY)/rtl/acx.f,$(ECO_BUILD)/tb/acx_tb.f)
	$(call lanes5_compare_args,$(LANES5_RESETS_DIR)/patched.f,$(LANES5_COMPARE_COPY)/design.json,\
	$(LANES5_COMPARE_COPY)/rtl/acx.f,$(LANES5_COMPARE_COPY)/tb/acx_tb.f)
	grep -E '(^|\s)\+test=resets(\s|$$)' $(ECO_BUILD)/tb/acx_tb_runs.txt > $(LANES5_RESETS_DIR)/runs.txt
	test "$$(wc -l < $(LANES5_RESETS_DIR)/runs.txt)" = 2
	@status=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); \
	    for bench in locked patched; do \
	        out=$(LANES5_RESETS_DIR)/$$bench.$$number; \
	        timeout $(LANES5_COMPARE_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 \
	            -f $(LANES5_RESETS_DIR)/$$bench.f --top acx_tb --top lanes_monitor $$arguments \
	            +lanes_log=$$out.trace < /dev/null > $$out.log 2> $$out.messages & \
	    done; \
	    wait; \
	    patched=$(LANES5_RESETS_DIR)/patched.$$number.log; \
	    locked=$(LANES5_RESETS_DIR)/locked.$$number.log; \
	    if [ "$$(tail -n 1 $$patched)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$patched; then \
	        echo "lanes5-locked-resets: $$arguments passes with the level's testbench"; \
	    else \
	        echo "lanes5-locked-resets: FAIL, $$arguments fails with the level's testbench"; \
	        tail -n 5 $$patched; status=1; \
	    fi; \
	    if grep -q '^BENCH FAIL (' $$locked && python3 scripts/lanes_compare.py --id-misses $$locked; then \
	        echo "lanes5-locked-resets: listed miss, $$arguments fails with the locked testbench on the ID's lane count alone:"; \
	        grep '^BENCH FAIL [0-9]' $$locked | sed 's/^/    /'; \
	    else \
	        echo "lanes5-locked-resets: FAIL, $$arguments with the locked testbench did not fail on the ID's lane count alone"; \
	        tail -n 5 $$locked; status=1; \
	    fi; \
	done < $(LANES5_RESETS_DIR)/runs.txt; \
	if python3 scripts/lanes_compare.py --id-misses tests/cases/lanes5_compare_bad/resets_other_error.log; then \
	    echo "lanes5-locked-resets: FAIL, a log with another error was taken for an ID miss"; status=1; \
	else \
	    echo "lanes5-locked-resets: a log with another error is not taken for an ID miss, as expected"; \
	fi; \
	exit $$status
