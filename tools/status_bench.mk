# stream status bench, which must fail on release 1.2's RTL and pass on the ECO's and the grade's copies
STATUS_BENCH_DIR := build/status-bench
STATUS_BENCH_LIST := tb/status/stream_status_tb.f
STATUS_BENCH_TIMEOUT := 120
STATUS_BENCH_DESIGNS = release:rtl/acx.f eco1:$(ECO_BUILD)/rtl/acx.f fast:$(FAST_BUILD)/rtl/acx.f

# failures that the release's status, one edge too old, must give
STATUS_BENCH_RELEASE_LINES := \
	'^FAIL clear: the error is lost at 2 offsets (leave+0 leave+1)' \
	'^FAIL clear at leave+1: the word left before the clear.s edge but the error is lost$$' \
	'^FAIL fill at enable+[0-9]*: STREAM_CTRL at edge [0-9]* returned fill 1[56] with s_axis_tready' \
	'^FAIL fill at enable+[0-9]*: STATUS at edge [0-9]* returned fill 1[56] with s_axis_tready' \
	'^FAIL STATUS at leave+1 returned [0-9a-f]*, framing error missing after the word left$$'

.PHONY: status-bench
status-bench: eco-copy fast-copy
	rm -rf $(STATUS_BENCH_DIR)
	mkdir -p $(STATUS_BENCH_DIR)
	@for design in $(STATUS_BENCH_DESIGNS); do \
	    name=$${design%%:*}; list=$${design#*:}; \
	    test -f $$list || { echo "status-bench $$name: $$list not found"; continue; }; \
	    start=$$SECONDS; \
	    timeout $(STATUS_BENCH_TIMEOUT) $(SIMULATOR) sim --threads 1 -f $$list -f $(STATUS_BENCH_LIST) \
	        --top stream_status_tb < /dev/null > $(STATUS_BENCH_DIR)/$$name.log 2> $(STATUS_BENCH_DIR)/$$name.messages; \
	    echo "$$? $$((SECONDS - start))" > $(STATUS_BENCH_DIR)/$$name.status; \
	done
	@failed=0; \
	for design in $(STATUS_BENCH_DESIGNS); do \
	    name=$${design%%:*}; log=$(STATUS_BENCH_DIR)/$$name.log; \
	    if [ ! -s $(STATUS_BENCH_DIR)/$$name.status ] || [ ! -s $$log ]; then \
	        echo "status-bench $$name: FAIL, no log"; failed=1; continue; \
	    fi; \
	    read status seconds < $(STATUS_BENCH_DIR)/$$name.status; \
	    verdict=$$(tail -n 1 $$log); \
	    grep -E '^(calibration|clear|fill): [0-9a-z]' $$log | grep -v '^fill: S' | sed "s/^/    $$name: /"; \
	    if [ "$$status" = 124 ]; then \
	        echo "status-bench $$name: FAIL, timed out after $(STATUS_BENCH_TIMEOUT) s"; failed=1; \
	    elif [ $$name = release ]; then \
	        missing=0; \
	        for line in $(STATUS_BENCH_RELEASE_LINES); do \
	            if match=$$(grep -m 1 -- "$$line" $$log); then echo "    $$name: $$match"; \
	            else echo "    $$name: no line $$line"; missing=1; fi; \
	        done; \
	        if [ "$$status" != 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ $$missing = 0 ]; then \
	            echo "status-bench $$name: fails as expected, $$(grep -c '^FAIL ' $$log) failure lines (exit $$status, $$seconds s)"; \
	        else \
	            echo "status-bench $$name: FAIL, the bench did not fail as expected (exit $$status, last line $$verdict)"; \
	            tail -n 5 $$log $(STATUS_BENCH_DIR)/$$name.messages; failed=1; \
	        fi; \
	    elif [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e '^FAIL ' -e 'BENCH FAIL' $$log; then \
	        echo "status-bench $$name: PASS ($$seconds s)"; \
	    else \
	        echo "status-bench $$name: FAIL (exit $$status, last line $$verdict)"; \
	        grep '^FAIL ' $$log | head -n 10; tail -n 5 $(STATUS_BENCH_DIR)/$$name.messages; failed=1; \
	    fi; \
	done; \
	test $$failed = 0
