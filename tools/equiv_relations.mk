# equivalence with release 1.0 from proved relations, unit pair by unit pair, then the block's ports with every
# unit's relations taken as proved. The checker's hint files could not be made to name a register, so the model
# checker stands in for it at the block too (Equivalence with release 1.0, second attempt).
RELATIONS_CHECK := $(BUILD)/equiv-relations
RELATIONS := tests/cases/equiv/relations
RELATION_UNITS := host_if seq vrf norm xform fbuf coefmem stream_in stream_out vq ring_node core_regs bist_ctrl \
	reset_sync
RELATIONS_WALL ?= 1800

# $(1) the specs, $(2) the model's path without suffix, $(3) more options
relations_build = yosys -q -y $(RELATIONS)/build_pair.py -- $(1) $(3) --release $(RELATIONS_CHECK)/release/rtl \
	--gated $(RELATIONS_CHECK)/gated/rtl --boxes $(RELATIONS)/boxes.v --model tb/model/sg13g2_mux2_1.v \
	--harness $(2).sv --out $(2).il > $(2).build.log 2>&1 || { tail -n 5 $(2).build.log; exit 1; }

# $(1) the model's path without suffix; the status file holds the exit code and the seconds
relations_prove = start=$$SECONDS; \
	( cd "$$(dirname $(1))" && timeout $(RELATIONS_WALL) sby -f "$$(basename $(1)).sby" \
	    > "$$(basename $(1)).log" 2>&1 ); \
	echo "$$? $$((SECONDS - start))" > $(1).status

relations_failed = grep -o 'failed assertion pair\.[A-Za-z0-9_]*' $(1).log | sort -u | sed 's/.*pair\.//' | tr '\n' ' '
relations_passed = read status seconds < $(1).status; [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(1).log

.PHONY: equiv-release-relations
equiv-release-relations:
	rm -rf $(RELATIONS_CHECK)
	mkdir -p $(RELATIONS_CHECK)/release $(RELATIONS_CHECK)/gated $(RELATIONS_CHECK)/pairs \
	    $(RELATIONS_CHECK)/block $(RELATIONS_CHECK)/bad
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELATIONS_CHECK)/release
	sed -i -f tb/lockstep/release_names.sed $(RELATIONS_CHECK)/release/rtl/*.sv
	! grep -E '^\s*(module|package)\s+acx' $(RELATIONS_CHECK)/release/rtl/*.sv
	cp -r rtl $(RELATIONS_CHECK)/gated/
	sed -i -f $(RELATIONS)/onehot.sed $(RELATIONS_CHECK)/release/rtl/*.sv $(RELATIONS_CHECK)/gated/rtl/*.sv
	! grep -l 'onehot0' $(RELATIONS_CHECK)/release/rtl/*.sv $(RELATIONS_CHECK)/gated/rtl/*.sv
	@failed=0; \
	for unit in $(RELATION_UNITS); do \
	    model=$(RELATIONS_CHECK)/pairs/$$unit; \
	    $(call relations_build,--spec $(RELATIONS)/$$unit.rel,$$model); \
	    $(call relations_prove,$$model); \
	    engine=$$(sed -n 's/^engine //p' $(RELATIONS)/$$unit.rel); \
	    summary=$$(grep -o 'build_pair: .*' $$model.build.log); \
	    if $(call relations_passed,$$model); then \
	        echo "relations $$unit: PROVED in $$seconds s by $${engine:-k-induction} ($${summary#*units, })"; \
	        cat $(RELATIONS)/$$unit.rel >> $(RELATIONS_CHECK)/proved.rel; \
	    else \
	        echo "relations $$unit: NOT PROVED (exit $$status after $$seconds s)" \
	            "$$(grep -o 'DONE.*' $$model.log) $$($(call relations_failed,$$model))"; \
	        failed=1; \
	    fi; \
	done; \
	model=$(RELATIONS_CHECK)/bad/bist_ctrl; \
	sed -f $(RELATIONS)/bad/same_cycle_enable.sed $(RELATIONS)/bist_ctrl.rel > $$model.rel; \
	! cmp -s $(RELATIONS)/bist_ctrl.rel $$model.rel || exit 1; \
	$(call relations_build,--spec $$model.rel,$$model); \
	$(call relations_prove,$$model); \
	if grep -q 'DONE (FAIL' $$model.log && grep -q 'failed assertion pair.relation_bist_bus ' $$model.log \
	    && ! grep -q 'u_gated.bus_enable |' $(RELATIONS_CHECK)/proved.rel; then \
	    echo "relations planted: bist_bus under the same-cycle enable refused" \
	        "($$(grep -o 'failed assertion.*step [0-9]*' $$model.log | head -n 1))"; \
	else \
	    echo "relations planted: FAIL, the same-cycle bist_bus relation was not refused"; failed=1; \
	fi; \
	model=$(RELATIONS_CHECK)/bad/acx; \
	sed -f $(RELATIONS)/bad/plain_operand.sed $(RELATIONS)/seq.rel > $(RELATIONS_CHECK)/bad/seq.rel; \
	! cmp -s $(RELATIONS)/seq.rel $(RELATIONS_CHECK)/bad/seq.rel || exit 1; \
	specs="--spec $(RELATIONS)/block.rel $$(for unit in $(RELATION_UNITS); do \
	    if [ $$unit = seq ]; then echo "--spec $(RELATIONS_CHECK)/bad/seq.rel"; \
	    else echo "--spec $(RELATIONS)/$$unit.rel"; fi; done)"; \
	$(call relations_build,$$specs,$$model,--block acx); \
	$(call relations_prove,$$model); \
	if grep -q 'DONE (\(FAIL\|UNKNOWN\)' $$model.log && grep -q 'failed assertion pair.input_u_seq_op_a ' $$model.log; then \
	    echo "relations planted: the sequencer's unqualified read of op_a refused at the block"; \
	else \
	    echo "relations planted: FAIL, the block took an unqualified read of op_a"; failed=1; \
	fi; \
	if [ $$failed = 1 ]; then \
	    echo "equiv-release-relations: UNDECIDED, the block is not compared while a unit's relations are unproved"; \
	    exit 1; \
	fi; \
	model=$(RELATIONS_CHECK)/block/acx; \
	$(call relations_build,--spec $(RELATIONS)/block.rel $(RELATION_UNITS:%=--spec $(RELATIONS)/%.rel),$$model,--block acx); \
	$(call relations_prove,$$model); \
	if $(call relations_passed,$$model); then \
	    echo "equiv-release-relations: EQUIVALENT at the ports in $$seconds s" \
	        "($$(grep -o 'build_pair: .*' $$model.build.log))"; \
	else \
	    echo "equiv-release-relations: UNDECIDED at the block (exit $$status after $$seconds s)" \
	        "$$(grep -o 'DONE.*' $$model.log) $$($(call relations_failed,$$model))"; \
	    exit 1; \
	fi
