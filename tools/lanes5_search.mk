# search time of the five-lane level, with the four-lane 1.3 copy beside it
LANES5_SEARCH_DIR := $(BUILD)/lanes5-search
LANES5_SEARCH_GOAL := 410
LANES5_SEARCH_BAD := tests/cases/lanes5_search_bad
LANES5_SEARCH_TIMEOUT := 300
LANES5_SEARCH_TESTS := search workload bist_busy
LANES5_SEARCH_LEVELS = 5:$(LANES5_BUILD) 4:$(ECO_BUILD)

# the value of FIGURE $(2) in the log $(1), empty unless the log has exactly one such line
lanes5_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { count++; value = $$3 } \
	END { if (count == 1 && value ~ /^[0-9]+$$/) print value }' $(1) 2> /dev/null)

# the largest of the numbers that follow the monitor's line $(2) in the log $(1)
lanes5_monitor_max = $$(sed -n 's/^search_time: $(2)//p' $(1) 2> /dev/null | tr ' ' '\n' | grep -E '^[0-9]+$$' \
	| sort -n | tail -n 1)

# the bench's own lines of the log $(1) end with BENCH PASS
lanes5_bench_pass = [ "$$(grep -v '^search_time:' $(1) 2> /dev/null | tail -n 1)" = "BENCH PASS" ]

# the workload log $(1) against the goal of at most $(2) cycles
define lanes5_search_goal
	figure=$(call lanes5_figure,$(1),vq_search_cycles); \
	if ! $(call lanes5_bench_pass,$(1)); then \
	    echo "$(1) does not end with BENCH PASS"; false; \
	elif [ -z "$$figure" ]; then \
	    echo "$(1) gives no single FIGURE vq_search_cycles"; false; \
	elif [ "$$figure" -gt $(2) ]; then \
	    echo "FIGURE vq_search_cycles $$figure in $(1), above the goal of $(2)"; false; \
	else \
	    echo "FIGURE vq_search_cycles $$figure in $(1), within the goal of $(2)"; \
	fi
endef

# the level's stamp is set by level_lanes5.mk, which is read after this file, so the rule names its copy target
.PHONY: lanes5-search-time
lanes5-search-time: lanes5-copy $(ECO_COPY_STAMP)
	test -f $(LANES5_COPY_STAMP)
	rm -rf $(LANES5_SEARCH_DIR)
	mkdir -p $(LANES5_SEARCH_DIR)

# jobs (output prefix, lanes, copy, plusargs of the copy's run)
	@for pair in $(LANES5_SEARCH_LEVELS); do \
	    lanes=$${pair%%:*}; level=$${pair#*:}; \
	    test -s $$level/rtl/acx.f && test -s $$level/tb/acx_tb.f && test -s $$level/design.json || { \
	        echo "lanes5-search-time: FAIL, $$level has no RTL list, bench list or design description"; exit 1; }; \
	    for test in $(LANES5_SEARCH_TESTS); do \
	        arguments=$$(grep -m 1 -E "(^|\s)\+test=$$test(\s|$$)" $$level/tb/acx_tb_runs.txt); \
	        test -n "$$arguments" || { echo "lanes5-search-time: FAIL, no $$test run in $$level/tb/acx_tb_runs.txt"; \
	            exit 1; }; \
	        echo "$(LANES5_SEARCH_DIR)/lanes$${lanes}_$$test $$lanes $$level $$arguments"; \
	    done; \
	done > $(LANES5_SEARCH_DIR)/jobs.txt

# THREADS simulations at a time, each at its copy's core_clk period
	@begin=$$SECONDS; running=0; \
	while read -r out lanes level arguments; do \
	    period=$$(python3 -c 'import json, sys; \
	        print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"))' \
	        $$level/design.json) && [ -n "$$period" ] || exit 1; \
	    ( start=$$SECONDS; \
	      timeout $(LANES5_SEARCH_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -DACX_VQ_LANES=$$lanes \
	          -f tb/search_time/search_time.f -f $$level/rtl/acx.f -f $$level/tb/acx_tb.f \
	          --top acx_tb --top search_time_monitor $$arguments +period_ns=$$period \
	          < /dev/null > $$out.log 2> $$out.messages; \
	      echo "$$? $$((SECONDS - start))" > $$out.status ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(THREADS) ]; then wait -n; running=$$((running - 1)); fi; \
	done < $(LANES5_SEARCH_DIR)/jobs.txt; \
	wait; \
	echo "$$((SECONDS - begin))" > $(LANES5_SEARCH_DIR)/seconds

# figures of each copy: the bench's, the monitor's spacings of the figure's train and its lone searches, which
# must agree with them, and the longest BIST entry with searches in flight
	@failed=0; table=$(LANES5_SEARCH_DIR)/figures.tsv; \
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' Lanes Copy vq_search_cycles "Result spacings" Mean "Lone search" \
	    "Search unit" "BIST entry" > $$table; \
	while read -r out lanes level arguments; do \
	    status=none; seconds=0; read -r status seconds < $$out.status; \
	    if [ "$$status" = 0 ] && $(call lanes5_bench_pass,$$out.log); then \
	        echo "lanes5-search-time: $$lanes lanes, $$arguments on $$level: BENCH PASS, $$seconds s"; \
	    else \
	        echo "lanes5-search-time: FAIL, $$lanes lanes, $$arguments on $$level: exit $$status"; \
	        tail -n 5 $$out.log $$out.messages; failed=1; \
	    fi; \
	done < $(LANES5_SEARCH_DIR)/jobs.txt; \
	for pair in $(LANES5_SEARCH_LEVELS); do \
	    lanes=$${pair%%:*}; level=$${pair#*:}; \
	    search=$(LANES5_SEARCH_DIR)/lanes$${lanes}_search.log; \
	    workload=$(LANES5_SEARCH_DIR)/lanes$${lanes}_workload.log; \
	    busy=$(LANES5_SEARCH_DIR)/lanes$${lanes}_bist_busy.log; \
	    figure=$(call lanes5_figure,$$workload,vq_search_cycles); \
	    codewords=$(call lanes5_figure,$$workload,vq_lane_codewords); \
	    full=$(call lanes5_figure,$$search,vq_full_cycles); \
	    train=$$(grep '^search_time: train ' $$workload 2> /dev/null | tail -n 1); \
	    length=$$(sed -n 's/^search_time: train [0-9]* of \([0-9]*\) searches, .*/\1/p' <<< "$$train"); \
	    spacings=$$(sed -n 's/.*, result spacings \([0-9 ]*\), mean .*/\1/p' <<< "$$train"); \
	    mean=$$(sed -n 's/.*, mean \([0-9.]*\), floor [0-9]*$$/\1/p' <<< "$$train"); \
	    floor=$$(sed -n 's/.*, floor \([0-9]*\)$$/\1/p' <<< "$$train"); \
	    lone=$(call lanes5_monitor_max,$$search,lone search latencies); \
	    unit=$(call lanes5_monitor_max,$$search,lone search unit times); \
	    entry=$$(sed -n 's/^acx_tb: longest entries in cycles: .*, searches \([0-9]*\)$$/\1/p' $$busy 2> /dev/null); \
	    echo "lanes5-search-time: $$lanes lanes: FIGURE vq_search_cycles $${figure:-missing}," \
	        "FIGURE vq_lane_codewords $${codewords:-missing}, FIGURE vq_full_cycles $${full:-missing}"; \
	    echo "lanes5-search-time: $$lanes lanes: results of the figure's $${length:-?} searches $${spacings:-?} cycles" \
	        "apart, mean $${mean:-?}; lone search $${lone:-?} cycles from acceptance to result, $${unit:-?} in the" \
	        "search unit; BIST entry with searches in flight $${entry:-?} cycles"; \
	    if [ -z "$$figure" ] || [ -z "$$codewords" ] || [ -z "$$full" ] || [ -z "$$floor" ] || [ -z "$$lone" ] \
	        || [ -z "$$unit" ] || [ -z "$$entry" ]; then \
	        echo "lanes5-search-time: FAIL, $$lanes lanes: a figure cannot be read"; failed=1; continue; \
	    fi; \
	    if [ "$$codewords" != $$(((1024 + lanes - 1) / lanes)) ]; then \
	        echo "lanes5-search-time: FAIL, $$lanes lanes: the bench sees $$codewords codewords a lane"; failed=1; \
	    fi; \
	    if [ "$$length" != 8 ] || [ "$$floor" != "$$figure" ]; then \
	        echo "lanes5-search-time: FAIL, $$lanes lanes: the monitor's train of $$length searches gives $$floor" \
	            "against the figure $$figure"; failed=1; \
	    fi; \
	    if [ "$$lone" != "$$full" ]; then \
	        echo "lanes5-search-time: FAIL, $$lanes lanes: the longest lone search takes $$lone cycles against" \
	            "vq_full_cycles $$full"; failed=1; \
	    fi; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$lanes $$level $$figure "$$spacings" $$mean $$lone $$unit $$entry \
	        >> $$table; \
	done; \
	column -t -s "$$(printf '\t')" $$table; \
	test $$failed = 0

# the goal at five lanes, then the same check on the four-lane copy and on the logs of LANES5_SEARCH_BAD, each of
# which must fail
	@if ( $(call lanes5_search_goal,$(LANES5_SEARCH_DIR)/lanes5_workload.log,$(LANES5_SEARCH_GOAL)) ); then \
	    echo "lanes5-search-time: five lanes within the goal"; \
	else \
	    echo "lanes5-search-time: FAIL, five lanes miss the goal of $(LANES5_SEARCH_GOAL) cycles"; exit 1; \
	fi
	@failed=0; \
	shopt -s nullglob; bad=($(LANES5_SEARCH_BAD)/*.log); \
	test $${#bad[@]} -gt 0 || { echo "lanes5-search-time: FAIL, no log in $(LANES5_SEARCH_BAD)"; exit 1; }; \
	for log in $(LANES5_SEARCH_DIR)/lanes4_workload.log "$${bad[@]}"; do \
	    if ( $(call lanes5_search_goal,$$log,$(LANES5_SEARCH_GOAL)) ); then \
	        echo "lanes5-search-time: FAIL, the goal check passes $$log"; failed=1; \
	    else \
	        echo "lanes5-search-time: the goal check fails on $$log, as expected"; \
	    fi; \
	done; \
	test $$failed = 0
