# Mutant 12 of the 1.1 draw: processing time of every window end of the twelve runs, with and
# without the mutant, in the four-state simulator, and the matcher's unit testbench on both
# copies. An investigation of a survivor (run record Mutant survivors), not a check: it
# passes when every step ran and its logs were read.
MUTANT_TIMING_DIR := build/mutant_timing
MUTANT_TIMING_JOBS := 4
MUTANT_TIMING_UNIT_CASES := 7 5 8

.PHONY: mutant-timing
mutant-timing: SIM_THREADS := 1
mutant-timing: eco-tree
	rm -rf $(MUTANT_TIMING_DIR)
	python3 scripts/mutant_timing.py prepare $(ECO_TREE) $(MUTANT_TIMING_DIR)
	@for copy in design mutant; do \
	    mkdir -p $(MUTANT_TIMING_DIR)/$$copy/runs; \
	    python3 -c 'import json, sys; d = json.load(open("eco/design.json")); b = d["bench"]; \
	        print(*[f.replace("$(ECO_TREE)/", sys.argv[1] + "/") for f in d["files"] + b["files"]], sep="\n")' \
	        $(MUTANT_TIMING_DIR)/$$copy > $(MUTANT_TIMING_DIR)/$$copy/files.f; \
	done
	@bench_top=$$(python3 -c 'import json; print(json.load(open("eco/design.json"))["bench"]["top"])'); \
	period=$$(python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])'); \
	python3 -c 'import json; print(*json.load(open("eco/design.json"))["bench"]["plusargs"], sep="\n")' > $(MUTANT_TIMING_DIR)/runs.txt; \
	for copy in design mutant; do \
	    root=$$(readlink -f $(MUTANT_TIMING_DIR)/$$copy); \
	    first=$$(head -n 1 $(MUTANT_TIMING_DIR)/runs.txt); \
	    timeout 600 $(call sim_command,$$root/cache,$$bench_top,$(IHP_SIM_MODELS),-f $$root/files.f) \
	        $$first +period_ns=$$period > $$root/build.log 2>&1 < /dev/null || true; \
	    running=0; \
	    while IFS= read -r args; do \
	        if [ $$running -ge $(MUTANT_TIMING_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	        name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +cases=.*//' -e 's/ +/,/g'); \
	        timeout 600 $(call sim_command,$$root/cache,$$bench_top,$(IHP_SIM_MODELS),-f $$root/files.f) \
	            $$args +period_ns=$$period > $$root/runs/$$name.log 2>&1 < /dev/null & \
	        running=$$((running + 1)); \
	    done < $(MUTANT_TIMING_DIR)/runs.txt; \
	    wait; \
	done
	@for copy in design mutant; do \
	    $(MAKE) --no-print-directory eco-match-unit MATCH_UNIT_TREE=$(MUTANT_TIMING_DIR)/$$copy \
	        MATCH_UNIT_DIR=$(MUTANT_TIMING_DIR)/$$copy/unit MATCH_UNIT_CASES="$(MUTANT_TIMING_UNIT_CASES)" \
	        > $(MUTANT_TIMING_DIR)/$$copy/unit.log 2>&1 || true; \
	    for run in $(MUTANT_TIMING_UNIT_CASES); do \
	        verdict=$$(grep -h '^MATCH UNIT' $(MUTANT_TIMING_DIR)/$$copy/unit/$$run.log || true); \
	        [ -n "$$verdict" ] || { echo "mutant-timing: no verdict in $(MUTANT_TIMING_DIR)/$$copy/unit/$$run.log"; exit 1; }; \
	        echo "$$copy unit: $$verdict"; \
	    done; \
	done
	python3 scripts/mutant_timing.py report $(MUTANT_TIMING_DIR)
