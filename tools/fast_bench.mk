# the 130 MHz grade's RTL against the unit testbenches, release 1.3 and mutants
# This file is read before level_fast.mk, so whatever names the grade's folders is expanded in recipes only.
FAST_BENCH_JOBS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
FAST_BENCH_TIMEOUT := 900
FAST_UNIT_DIR = $(FAST_BUILD)/bench
LOCKSTEP_FAST_DIR = $(FAST_BUILD)/lockstep
LOCKSTEP_FAST_BENCH = $(ECO_BUILD)/tb
LOCKSTEP_FAST_RUNS = $(LOCKSTEP_FAST_BENCH)/acx_tb_runs.txt
FAST_MUTANTS_DIR = $(FAST_BUILD)/mutants
FAST_MUTANT_CASES ?= tests/cases/fast_mutants
LOCKSTEP_FAST_BAD := tests/cases/lockstep_fast_bad/late_result.patch

# simulations of the job file $(1), FAST_BENCH_JOBS at a time. A job line gives the output prefix, the first file
# list, the top module and the simulator's other arguments, and the prefix gets .log, .messages and .status
# (exit code and seconds).
fast_sims = begin=$$SECONDS; running=0; \
	while read -r out list top arguments; do \
	    ( start=$$SECONDS; \
	      timeout $(FAST_BENCH_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads 1 -f $$list --top $$top $$arguments \
	          < /dev/null > $$out.log 2> $$out.messages; \
	      echo "$$? $$((SECONDS - start))" > $$out.status ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(FAST_BENCH_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	done < $(1); \
	wait; \
	echo "$$((SECONDS - begin))" > $(1).seconds

# unit testbenches whose file list names a file of the grade's patch, itself or through rtl/acx.f
fast_patch_files = sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(FAST_PATCH) | sort -u
fast_unit_benches = for list in tb/unit/*.f; do \
	    files=$$(sed 's/\#.*//' $$list; \
	        if grep -qx -- '-f rtl/acx.f' $$list; then echo rtl/acx.f; sed 's/\#.*//' rtl/acx.f; fi); \
	    for file in $$($(fast_patch_files)); do \
	        if grep -qxF -- "$$file" <<< "$$files"; then basename $$list .f; break; fi; \
	    done; \
	done

# the file list of unit testbench $$bench on the RTL folder $(2), written into $(1)
fast_unit_list = sed -e "s|^rtl/|$(2)/|" -e "s|^-f rtl/acx\.f\$$|-f $(2)/acx.f|" tb/unit/$$bench.f > $(1)/$$bench.f \
	&& ! grep -qE '^(-f )?rtl/' $(1)/$$bench.f

# a unit testbench passes on exit 0 with BENCH PASS as its last line
fast_unit_pass = [ "$$(cut -d ' ' -f 1 $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1).log)" = "BENCH PASS" ] \
	&& ! grep -q 'BENCH FAIL' $(1).log

# release 1.3 (the ECO's copy) under its own module names, and the top testbench's file list, in $(1)
define lockstep_fast_release
	mkdir -p $(1)/release13
	cp -r $(ECO_BUILD)/rtl $(1)/release13/rtl
	sed -i -f tb/lockstep_fast/release13_names.sed $(1)/release13/rtl/*.sv
	! grep -E '^\s*(module|package)\s+acx' $(1)/release13/rtl/*.sv
	sed 's|^$(ECO_BUILD)/rtl/|$(1)/release13/rtl/|' $(ECO_BUILD)/rtl/acx.f > $(1)/release13.f
	! grep -qF '$(ECO_BUILD)/' $(1)/release13.f
	sed 's|^tb/|$(LOCKSTEP_FAST_BENCH)/|' $(LOCKSTEP_FAST_BENCH)/acx_tb.f > $(1)/bench.f
endef

# the lockstep's file list $(1) with the grade's RTL list $(2)
lockstep_fast_list = sed "s|^-f rtl/acx\.f\$$|-f $(2)|" tb/lockstep_fast/lockstep_fast.f > $(1) \
	&& grep -qx -- "-f $(2)" $(1)

# a copy $(2) of the grade's RTL with the patch $(1), whose file list names the copy
fast_patched_copy = cp -r $(FAST_BUILD)/rtl $(2) \
	&& patch -p1 -s -f --no-backup-if-mismatch -r - -d $(dir $(2)) < $(1) \
	&& sed -i "s|^$(FAST_BUILD)/rtl/|$(2)/|" $(2)/acx.f \
	&& ! grep -qF '$(FAST_BUILD)/rtl/' $(2)/acx.f

# lockstep jobs into the job file $(1), one for each line of the runs file $(2), named by the prefix $(3) and the
# line's number, with the simulator's arguments $(4), at the grade's core_clk period. The lockstep list lies
# beside the prefix, and release 1.3 beside the job file.
lockstep_fast_jobs = period=$$(python3 -c 'import json, sys; \
	    print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"))' \
	    $(FAST_BUILD)/design.json) && [ -n "$$period" ] || exit 1; \
	run=0; \
	while read -r arguments || [ -n "$$arguments" ]; do \
	    [ -n "$$arguments" ] || continue; \
	    run=$$((run + 1)); \
	    echo "$(3)$$run $(dir $(3))lockstep.f acx_tb $(4) -f $(dir $(1))release13.f -f $(dir $(1))bench.f" \
	        "$$arguments +period_ns=$$period"; \
	done < $(2) >> $(1)

# a lockstep run's summary figures in $(1).log: edges, differences and rises of bist_en
lockstep_fast_summary = summary=$$(sed -n 's/^lockstep: \([0-9]* core_clk edges .*\)/\1/p' $(1).log); \
	differences=$$(sed -n 's/^lockstep: .* compared, \([0-9]*\) differences$$/\1/p' $(1).log); \
	rises=$$(sed -n 's/^lockstep: \([0-9]*\) rises of bist_en$$/\1/p' $(1).log)

.PHONY: fast-unit lockstep-fast fast-mutants

# every unit testbench of a changed unit on the grade's copy
fast-unit: fast-copy
	test -s $(FAST_PATCH)
	patch -R -p1 -s -f --dry-run -d $(FAST_BUILD) < $(FAST_PATCH)
	rm -rf $(FAST_UNIT_DIR)
	mkdir -p $(FAST_UNIT_DIR)
	@benches=$$($(fast_unit_benches)); \
	test -n "$$benches" || { echo "fast-unit: FAIL, no unit testbench lists a file of $(FAST_PATCH)"; exit 1; }; \
	for bench in $$benches; do \
	    $(call fast_unit_list,$(FAST_UNIT_DIR),$(FAST_BUILD)/rtl) || exit 1; \
	    echo "$(FAST_UNIT_DIR)/$$bench $(FAST_UNIT_DIR)/$$bench.f $$bench" >> $(FAST_UNIT_DIR)/jobs.txt; \
	done; \
	echo "fast-unit: $$(echo $$benches) on the grade's copy, whose patch changes $$($(fast_patch_files) | tr '\n' ' ')"
	@$(call fast_sims,$(FAST_UNIT_DIR)/jobs.txt)
	@failed=0; \
	while read -r out list bench; do \
	    status=none; seconds=0; read -r status seconds < $$out.status; \
	    if $(call fast_unit_pass,$$out); then \
	        echo "fast-unit $$bench: PASS, $$seconds s"; \
	    else \
	        echo "fast-unit $$bench: FAIL, exit $$status"; tail -n 5 $$out.log $$out.messages; failed=1; \
	    fi; \
	done < $(FAST_UNIT_DIR)/jobs.txt; \
	echo "fast-unit: $$(wc -l < $(FAST_UNIT_DIR)/jobs.txt) testbenches in $$(cat $(FAST_UNIT_DIR)/jobs.txt.seconds) s"; \
	test $$failed = 0

# the grade's RTL beside release 1.3's on every run of the ECO's top testbench, then a copy with the search
# result one cycle late on the first search run, which must differ
lockstep-fast: fast-copy
	test -s $(LOCKSTEP_FAST_RUNS)
	test -s $(LOCKSTEP_FAST_BENCH)/acx_tb.f
	test -s $(FAST_BUILD)/rtl/acx.f
	patch -R -p1 -s -f --dry-run -d $(ECO_BUILD) < eco/rtl.patch
	$(if $(wildcard $(FAST_PATCH)),patch -R -p1 -s -f --dry-run -d $(FAST_BUILD) < $(FAST_PATCH))
	rm -rf $(LOCKSTEP_FAST_DIR)
	mkdir -p $(LOCKSTEP_FAST_DIR)/bad
	$(call lockstep_fast_release,$(LOCKSTEP_FAST_DIR))
	$(call lockstep_fast_list,$(LOCKSTEP_FAST_DIR)/lockstep.f,$(FAST_BUILD)/rtl/acx.f)
	$(call fast_patched_copy,$(LOCKSTEP_FAST_BAD),$(LOCKSTEP_FAST_DIR)/bad/rtl)
	$(call lockstep_fast_list,$(LOCKSTEP_FAST_DIR)/bad/lockstep.f,$(LOCKSTEP_FAST_DIR)/bad/rtl/acx.f)
	grep -m 1 -E '(^|\s)\+test=search(\s|$$)' $(LOCKSTEP_FAST_RUNS) > $(LOCKSTEP_FAST_DIR)/bad/runs.txt
	@$(call lockstep_fast_jobs,$(LOCKSTEP_FAST_DIR)/jobs.txt,$(LOCKSTEP_FAST_RUNS),$(LOCKSTEP_FAST_DIR)/run,)
	@$(call lockstep_fast_jobs,$(LOCKSTEP_FAST_DIR)/jobs.txt,$(LOCKSTEP_FAST_DIR)/bad/runs.txt,$(LOCKSTEP_FAST_DIR)/bad/run,)
	@$(call fast_sims,$(LOCKSTEP_FAST_DIR)/jobs.txt)

# verdicts: every run equal throughout, and the bad copy different
	@failed=0; \
	while read -r out list top arguments; do \
	    shown=$$(echo $$(grep -oE '\+(test|seed|ring_ns)=[^ ]+' <<< "$$arguments")); \
	    status=none; seconds=0; read -r status seconds < $$out.status; \
	    $(call lockstep_fast_summary,$$out); \
	    if [[ $$out == */bad/* ]]; then \
	        if [ "$$status" != 0 ] && [ "$${differences:-0}" -gt 0 ] && grep -m 1 '^lockstep: difference' $$out.log; then \
	            echo "lockstep-fast bad ($$shown): the copy with a late search result differs, as expected," \
	                "$$summary, exit $$status, $$seconds s"; \
	        else \
	            echo "lockstep-fast bad: FAIL, the copy of $(LOCKSTEP_FAST_BAD) showed no difference (exit $$status)"; \
	            tail -n 5 $$out.log $$out.messages; failed=1; \
	        fi; \
	    elif [ "$$status" = 0 ] && [ "$$(grep -v '^lockstep:' $$out.log | tail -n 1)" = "BENCH PASS" ] \
	        && [ "$$differences" = 0 ] && [[ "$$summary" == *", 0 differences" ]] \
	        && ! grep -q '^lockstep: difference' $$out.log; then \
	        echo "lockstep-fast $$(basename $$out) ($$shown): PASS, $$summary, bist_en rises $$rises times," \
	            "$$seconds s"; \
	    else \
	        echo "lockstep-fast $$(basename $$out) ($$shown): FAIL, exit $$status, $${summary:-no summary}"; \
	        tail -n 5 $$out.log $$out.messages; failed=1; \
	    fi; \
	done < $(LOCKSTEP_FAST_DIR)/jobs.txt; \
	echo "lockstep-fast: $$(wc -l < $(LOCKSTEP_FAST_DIR)/jobs.txt) simulations in" \
	    "$$(cat $(LOCKSTEP_FAST_DIR)/jobs.txt.seconds) s, $(FAST_BENCH_JOBS) at a time"; \
	test $$failed = 0

# each patch of FAST_MUTANT_CASES on a copy of the grade's RTL: the changed units' testbenches with assertions and
# without them, and the lockstep without them. A mutant that none of these catches, or that does not apply or
# build, fails the rule.
fast-mutants: fast-copy
	test -s $(FAST_PATCH)
	test -s $(LOCKSTEP_FAST_RUNS)
	rm -rf $(FAST_MUTANTS_DIR)
	mkdir -p $(FAST_MUTANTS_DIR)
	$(call lockstep_fast_release,$(FAST_MUTANTS_DIR))
	@shopt -s nullglob; patches=($(FAST_MUTANT_CASES)/*.patch); \
	test $${#patches[@]} -gt 0 || { echo "fast-mutants: FAIL, no mutant in $(FAST_MUTANT_CASES)"; exit 1; }; \
	benches=$$($(fast_unit_benches)); \
	test -n "$$benches" || { echo "fast-mutants: FAIL, no unit testbench lists a file of $(FAST_PATCH)"; exit 1; }; \
	echo "$$benches" > $(FAST_MUTANTS_DIR)/benches.txt; \
	touch $(FAST_MUTANTS_DIR)/jobs.txt; \
	for patch in "$${patches[@]}"; do \
	    name=$$(basename $$patch .patch); \
	    dir=$(FAST_MUTANTS_DIR)/$$name; \
	    mkdir -p $$dir; \
	    if ! { $(call fast_patched_copy,$$patch,$$dir/rtl); } > $$dir/patch.log 2>&1; then \
	        echo "does not apply to the grade's copy" > $$dir/broken; continue; \
	    fi; \
	    if diff -rq -x acx.f $(FAST_BUILD)/rtl $$dir/rtl > /dev/null; then \
	        echo "changes no RTL file" > $$dir/broken; continue; \
	    fi; \
	    echo "fast-mutants $$name: $$(diff -rq -x acx.f $(FAST_BUILD)/rtl $$dir/rtl | grep -c .) files changed"; \
	    for bench in $$benches; do \
	        $(call fast_unit_list,$$dir,$$dir/rtl) || exit 1; \
	        echo "$$dir/$$bench.assertions $$dir/$$bench.f $$bench --stop-after-errors 20" >> $(FAST_MUTANTS_DIR)/jobs.txt; \
	        echo "$$dir/$$bench.checks $$dir/$$bench.f $$bench --no-assert" >> $(FAST_MUTANTS_DIR)/jobs.txt; \
	    done; \
	    $(call lockstep_fast_list,$$dir/lockstep.f,$$dir/rtl/acx.f) || exit 1; \
	    $(call lockstep_fast_jobs,$(FAST_MUTANTS_DIR)/jobs.txt,$(LOCKSTEP_FAST_RUNS),$$dir/run,--no-assert); \
	done
	@$(call fast_sims,$(FAST_MUTANTS_DIR)/jobs.txt)

# a table of what caught each mutant: the first assertion message, the testbenches whose own checks fail, and the
# lockstep's differences
	@failed=0; table=$(FAST_MUTANTS_DIR)/table.tsv; \
	benches=$$(cat $(FAST_MUTANTS_DIR)/benches.txt); \
	printf '%s\t%s\t%s\t%s\t%s\n' Mutant Assertions "Unit testbenches" "Lockstep with 1.3" Verdict > $$table; \
	shopt -s nullglob; \
	for patch in $(FAST_MUTANT_CASES)/*.patch; do \
	    name=$$(basename $$patch .patch); \
	    dir=$(FAST_MUTANTS_DIR)/$$name; \
	    if [ -f $$dir/broken ]; then \
	        printf '%s\t-\t-\t-\t%s\n' $$name "FAIL, $$(cat $$dir/broken)" >> $$table; \
	        cat $$dir/patch.log 2>/dev/null; failed=1; continue; \
	    fi; \
	    fired=; message=; failing=; unbuilt=; \
	    for bench in $$benches; do \
	        if [ ! -s $$dir/$$bench.assertions.log ] || [ ! -s $$dir/$$bench.checks.log ]; then \
	            unbuilt="$$unbuilt $$bench"; continue; \
	        fi; \
	        first=$$(grep -m 1 -E '^ERROR: [^ ]*rtl/[^/: ]+\.sv:[0-9]+: ' $$dir/$$bench.assertions.log \
	            | sed -E 's/^ERROR: [^ ]+: //'); \
	        if [ -n "$$first" ]; then fired="$$fired $$bench"; message=$${message:-$$first}; fi; \
	        if grep -q '^BENCH FAIL' $$dir/$$bench.checks.log; then failing="$$failing $$bench"; fi; \
	    done; \
	    runs=0; differing=0; total=0; missing=0; \
	    for status_file in $$dir/run*.status; do \
	        runs=$$((runs + 1)); \
	        $(call lockstep_fast_summary,$${status_file%.status}); \
	        if [ -z "$$differences" ]; then missing=$$((missing + 1)); \
	        elif [ "$$differences" -gt 0 ]; then differing=$$((differing + 1)); total=$$((total + differences)); fi; \
	    done; \
	    assertions=$${fired:+$$(echo $$fired | tr ' ' ','): $$message}; \
	    checks=$${failing:+$$(echo $$failing | tr ' ' ',') fail}; \
	    lockstep="$$total differences in $$differing of $$runs runs"; \
	    [ $$missing = 0 ] || lockstep="$$lockstep, $$missing without a summary"; \
	    if [ -n "$$unbuilt" ]; then \
	        verdict="FAIL, did not build or run:$$unbuilt"; failed=1; \
	    elif [ -n "$$fired$$failing" ] || [ $$differing -gt 0 ]; then \
	        verdict=caught; \
	    else \
	        verdict="FAIL, not caught"; failed=1; \
	    fi; \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$name "$${assertions:-none}" "$${checks:-pass}" "$$lockstep" "$$verdict" >> $$table; \
	done; \
	column -t -s "$$(printf '\t')" $$table; \
	echo "fast-mutants: $$(($$(wc -l < $$table) - 1)) mutants, $$(wc -l < $(FAST_MUTANTS_DIR)/jobs.txt) simulations in" \
	    "$$(cat $(FAST_MUTANTS_DIR)/jobs.txt.seconds) s, $(FAST_BENCH_JOBS) at a time"; \
	test $$failed = 0
