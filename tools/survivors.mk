# mutants of release 1.4 that the twelve runs leave alive, and the same draw's on release 1.5, each
# caught by a review case of its own: the case must pass on the design and fail with the mutant's bit
# held from the testbench
SURVIVOR_CASES ?= eco/cases_1_4
SURVIVOR_RUNS ?= review_outer_turned:held_turned_sum review_fifth_slot:held_far_distance

# a run counts only when it ends with a verdict after its summary: a crash or time-out is no catch
define survivor_run
timeout 900 $(call sim_command,$(SURVIVORS_DIR)/$(2)/cache,$(SURVIVORS_TOP),$(IHP_SIM_MODELS),-f $(SURVIVORS_DIR)/files.f $(3)) \
    +test=$(1) +cases=$(SURVIVOR_CASES) +period_ns=$(REVIEW_RUNS_PERIOD) > $(SURVIVORS_DIR)/$(2)/run.log 2>&1 < /dev/null; \
grep -q "^summary: test $(1)," $(SURVIVORS_DIR)/$(2)/run.log \
    && grep -v '^[[:space:]]*$$' $(SURVIVORS_DIR)/$(2)/run.log | tail -n 1
endef
SURVIVORS_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(SURVIVORS_DESIGN))

define survivors_recipe
rm -rf $(SURVIVORS_DIR)
mkdir -p $(SURVIVORS_DIR)
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
    print(*["+incdir+" + i for i in d["inc"] + b["inc"]], *d["files"], *b["files"], sep="\n")' \
    $(SURVIVORS_DESIGN) > $(SURVIVORS_DIR)/files.f
@failed=0; \
for run in $(SURVIVOR_RUNS); do \
    name=$${run%%:*}; hold=$${run#*:}; \
    for file in $(SURVIVOR_CASES)/$$name.txt $(SURVIVOR_CASES)/$$hold.sv; do \
        [ -f $$file ] || { echo "survivors: $$file is missing"; exit 1; }; \
    done; \
    mkdir -p $(SURVIVORS_DIR)/$$name $(SURVIVORS_DIR)/$$name-$$hold; \
    design=$$($(call survivor_run,$$name,$$name,)) || design="no verdict"; \
    held=$$($(call survivor_run,$$name,$$name-$$hold,$(SURVIVOR_CASES)/$$hold.sv)) || held="no verdict"; \
    mismatches=$$(grep -h -o '[0-9]* core mismatches' $(SURVIVORS_DIR)/$$name-$$hold/run.log || echo "no summary"); \
    if [ "$$design" = "BENCH PASS" ] && [ "$$held" = "BENCH FAIL" ]; then \
        echo "$$name: passes on the design, fails with $$hold ($$mismatches)"; \
    else \
        failed=$$((failed + 1)); \
        echo "$$name: FAILED, design '$$design', with $$hold '$$held', see $(SURVIVORS_DIR)"; \
    fi; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: eco4-survivors eco5-survivors
eco4-survivors: SURVIVORS_DIR := $(ECO4_DIR)/survivors
eco4-survivors: SURVIVORS_DESIGN := $(ECO4_DESIGN)
eco4-survivors: eco4-tree
	$(survivors_recipe)

eco5-survivors: SURVIVORS_DIR := $(ECO5_DIR)/survivors
eco5-survivors: SURVIVORS_DESIGN := $(ECO5_DESIGN)
eco5-survivors: eco5-tree
	$(survivors_recipe)

# the review cases of eco/cases_1_4 on the tree of release 1.4 or later, beside the tree's own cases,
# which some of them read (the continual pilots of a channel of pilots alone): $(1) is the release's
# target prefix and $(2) its variable prefix
define review_cases_rule
$(2)_REVIEW_CASES_DIR := $$($(2)_DIR)/review_cases

.PHONY: $(1)-review-cases
$(1)-review-cases: $(1)-tree
	rm -rf $$($(2)_REVIEW_CASES_DIR)
	mkdir -p $$($(2)_REVIEW_CASES_DIR)/cases
	cp $$($(2)_TREE)/tests/cases/* $$(SURVIVOR_CASES)/*.txt $$($(2)_REVIEW_CASES_DIR)/cases/
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	    print(*["+incdir+" + i for i in d["inc"] + b["inc"]], *d["files"], *b["files"], sep="\n")' \
	    $$($(2)_DESIGN) > $$($(2)_REVIEW_CASES_DIR)/files.f
	@cases=$$$$(ls $$(SURVIVOR_CASES)/review_*.txt 2>/dev/null); \
	[ -n "$$$$cases" ] || { echo "review cases: no review_*.txt in $$(SURVIVOR_CASES)"; exit 1; }; \
	top=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$($(2)_DESIGN)); \
	failed=0; \
	for file in $$$$cases; do \
	    name=$$$$(basename $$$$file .txt); \
	    log=$$($(2)_REVIEW_CASES_DIR)/$$$$name.log; \
	    start=$$$$SECONDS; \
	    timeout 900 $$(call sim_command,$$($(2)_REVIEW_CASES_DIR)/cache,$$$$top,$$(IHP_SIM_MODELS),-f $$($(2)_REVIEW_CASES_DIR)/files.f) \
	        +test=$$$$name +cases=$$($(2)_REVIEW_CASES_DIR)/cases +period_ns=$$(REVIEW_RUNS_PERIOD) > $$$$log 2>&1 < /dev/null; \
	    if grep -q "^summary: test $$$$name," $$$$log && [ "$$$$(grep -v '^[[:space:]]*$$$$' $$$$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "$$$$name: pass, $$$$((SECONDS - start)) s"; \
	    else \
	        failed=$$$$((failed + 1)); echo "$$$$name: FAIL, $$$$((SECONDS - start)) s, see $$$$log"; \
	        grep -h -e 'FAIL' $$$$log | head -n 8; \
	    fi; \
	done; \
	echo "review cases: $$$$(echo $$$$cases | wc -w) run, $$$$failed failed"; \
	[ $$$$failed -eq 0 ]
endef
$(eval $(call review_cases_rule,eco4,ECO4))
$(eval $(call review_cases_rule,eco5,ECO5))
