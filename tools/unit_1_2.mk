# unit testbenches of release 1.2 on its patched tree: the update engine's subtraction guard and
# the frame counter; the matcher's is match_unit.mk run on the same tree
UNIT_1_2_TREE ?= build/eco2/tree
UNIT_1_2_DIR ?= build/eco2/unit
UNIT_1_2_SEED := 1

unit_update_sources = $(UNIT_1_2_TREE)/rtl/ihp/aci_clock_gate.sv $(UNIT_1_2_TREE)/rtl/aci_slot_multiply.sv \
    $(UNIT_1_2_TREE)/rtl/aci_slot_update.sv $(UNIT_1_2_TREE)/tb/aci_slot_update_tb.sv
unit_frame_sources = $(UNIT_1_2_TREE)/rtl/aci_pkg.sv $(UNIT_1_2_TREE)/rtl/ihp/aci_clock_gate.sv \
    $(UNIT_1_2_TREE)/rtl/aci_input.sv $(UNIT_1_2_TREE)/tb/aci_input_frame_tb.sv

# the simulator exits 0 on a failed check too, so only the verdict line counts
define unit_1_2_run
@for file in $(3) $(IHP_SIM_MODELS); do \
    [ -f $$file ] || { echo "$(1): $$file is missing"; exit 1; }; \
done
rm -rf $(UNIT_1_2_DIR)/$(1)
mkdir -p $(UNIT_1_2_DIR)/$(1)
@start=$$SECONDS; \
log=$(UNIT_1_2_DIR)/$(1)/run.log; \
timeout 600 $(call sim_command,$(UNIT_1_2_DIR)/$(1)/cache,$(2),$(IHP_SIM_MODELS),--build-threads 1 $(3)) \
    +seed=$(UNIT_1_2_SEED) > $$log 2>&1 < /dev/null || echo "simulator exit $$?" >> $$log; \
verdict=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1 || true); \
echo "$$verdict"; \
echo "$(1): $$((SECONDS - start)) s"; \
case "$$verdict" in \
    "$(4) PASS "*) ;; \
    *) echo "$(1): failed, see $$log"; exit 1 ;; \
esac
endef

.PHONY: unit-update unit-frame
unit-update: SIM_THREADS := 1
unit-update: | build
	$(call unit_1_2_run,update,aci_slot_update_tb,$(unit_update_sources),UPDATE UNIT)

unit-frame: SIM_THREADS := 1
unit-frame: | build
	$(call unit_1_2_run,frame,aci_input_frame_tb,$(unit_frame_sources),FRAME UNIT)

# the review's runs of the subtraction guard, longer than the twelve runs of the bench can hold: the whole
# testbench on the patched tree, one run a case file tests/cases/review_*.txt
REVIEW_RUNS_DESIGN ?= eco/design_1_2.json
REVIEW_RUNS_PERIOD := 7.8125

.PHONY: review-runs
review-runs: | build
	rm -rf $(UNIT_1_2_DIR)/review
	mkdir -p $(UNIT_1_2_DIR)/review
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	    print(*["+incdir+" + i for i in d["inc"] + b["inc"]], *d["files"], *b["files"], sep="\n")' \
	    $(REVIEW_RUNS_DESIGN) > $(UNIT_1_2_DIR)/review/files.f
	@cases=$$(ls $(UNIT_1_2_TREE)/tests/cases/review_*.txt 2>/dev/null); \
	[ -n "$$cases" ] || { echo "review-runs: no review_*.txt in $(UNIT_1_2_TREE)/tests/cases"; exit 1; }; \
	bench_top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(REVIEW_RUNS_DESIGN)); \
	passed=0; failed=0; \
	for file in $$cases; do \
	    name=$$(basename $$file .txt); \
	    log=$(UNIT_1_2_DIR)/review/$$name.log; \
	    start=$$SECONDS; \
	    if timeout 900 $(call sim_command,$(UNIT_1_2_DIR)/review/cache,$$bench_top,$(IHP_SIM_MODELS),-f $(UNIT_1_2_DIR)/review/files.f) \
	            +test=$$name +cases=$(UNIT_1_2_TREE)/tests/cases +period_ns=$(REVIEW_RUNS_PERIOD) > $$log 2>&1 < /dev/null \
	        && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); echo "$$name: pass, $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "$$name: FAIL, $$((SECONDS - start)) s, see $$log"; \
	        grep -h -e 'FAIL' -e '^restarts' $$log | head -n 8; \
	    fi; \
	done; \
	echo "review runs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
