# unit testbench of the slot matching, on a patched tree's rtl (release 1.1's unless told otherwise)
MATCH_UNIT_TREE ?= build/eco/tree
MATCH_UNIT_DIR ?= build/eco/match_unit
MATCH_UNIT_TOP := aci_locator_match_tb
MATCH_UNIT_BENCH = $(MATCH_UNIT_TREE)/tb/aci_locator_match_tb.sv
MATCH_UNIT_RUNS := 20000
MATCH_UNIT_SEED := 1
MATCH_UNIT_JOBS := 4

# the slowest sizes go first; the longest case is a run of its own at eight slots
MATCH_UNIT_CASES := 7 6 5 4 3 8 longest

match_unit_sources = $(MATCH_UNIT_TREE)/rtl/ihp/aci_clock_gate.sv $(MATCH_UNIT_TREE)/rtl/aci_locator_match.sv $(MATCH_UNIT_BENCH)
match_unit_command = timeout 600 $(call sim_command,$(MATCH_UNIT_DIR)/cache_$(1),$(MATCH_UNIT_TOP),$(IHP_SIM_MODELS),--build-threads 1 -GNUM_SLOTS=$(2) $(match_unit_sources)) \
    +seed=$(MATCH_UNIT_SEED) $(3)

.PHONY: eco-match-unit
eco-match-unit: SIM_THREADS := 1
eco-match-unit: | build
	@for file in $(match_unit_sources) $(IHP_SIM_MODELS); do \
	    [ -f $$file ] || { echo "eco-match-unit: $$file is missing"; exit 1; }; \
	done
	rm -rf $(MATCH_UNIT_DIR)
	mkdir -p $(MATCH_UNIT_DIR)
	@start=$$SECONDS; \
	running=0; \
	for run in $(MATCH_UNIT_CASES); do \
	    if [ $$running -ge $(MATCH_UNIT_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	    log=$(MATCH_UNIT_DIR)/$$run.log; \
	    if [ $$run = longest ]; then \
	        { $(call match_unit_command,$$run,8,+runs=20 +worst=1) > $$log 2>&1 < /dev/null || echo "simulator exit $$?" >> $$log; } & \
	    else \
	        { $(call match_unit_command,$$run,$$run,+runs=$(MATCH_UNIT_RUNS)) > $$log 2>&1 < /dev/null || echo "simulator exit $$?" >> $$log; } & \
	    fi; \
	    running=$$((running + 1)); \
	done; \
	wait; \
	failed=0; \
	for run in $(MATCH_UNIT_CASES); do \
	    log=$(MATCH_UNIT_DIR)/$$run.log; \
	    verdict=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1 || true); \
	    echo "$$verdict"; \
	    case "$$verdict" in \
	        "MATCH UNIT PASS "*) ;; \
	        *) failed=1; echo "eco-match-unit: $$log failed"; grep -m 10 -e '^MISMATCH' -e '^TIMEOUT' -e '^OVER LIMIT' -e 'slot writes' $$log || true ;; \
	    esac; \
	done; \
	grep -h '^most cycles' $(MATCH_UNIT_DIR)/longest.log || failed=1; \
	echo "eco-match-unit: $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]
