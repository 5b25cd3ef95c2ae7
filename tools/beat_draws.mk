# review_beat over several noise draws on the trees of releases 1.3 to 1.5, an investigation (run
# records Release 1.4 and Release 1.5 cases): each weak tone's cancellation over symbols 69 to 75 and its slot's flags at
# the end, a line each. It passes when every run reached its summary, whatever the figures.
BEAT_DRAWS_DIR := build/beat_draws
BEAT_DRAWS_SEEDS ?= 1 2 3 4 5 6 7 8 9
BEAT_DRAWS_TONES := 2283.450 2601.450
BEAT_DRAWS_RELEASES ?= 1.3:$(ECO3_DESIGN) 1.4:$(ECO4_DESIGN) 1.5:$(ECO5_DESIGN)

.PHONY: beat-draws
beat-draws: SIM_THREADS := 2
beat-draws: eco3-tree eco4-tree eco5-tree
	rm -rf $(BEAT_DRAWS_DIR)
	mkdir -p $(BEAT_DRAWS_DIR)
	@for release in $(BEAT_DRAWS_RELEASES); do \
	    name=$${release%%:*}; design=$${release#*:}; dir=$(BEAT_DRAWS_DIR)/$$name; \
	    mkdir -p $$dir; \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	        print(*["+incdir+" + i for i in d["inc"] + b["inc"]], *d["files"], *b["files"], sep="\n")' $$design > $$dir/files.f; \
	    top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$design); \
	    for seed in $(BEAT_DRAWS_SEEDS); do \
	        log=$$dir/seed$$seed.log; \
	        timeout 900 $(call sim_command,$$dir/cache,$$top,$(IHP_SIM_MODELS),-f $$dir/files.f) \
	            +test=review_beat +seed=$$seed +cases=$(ECO4_TREE)/tests/cases +period_ns=$(REVIEW_RUNS_PERIOD) \
	            > $$log 2>&1 < /dev/null; \
	        grep -q '^summary: test review_beat,' $$log || { echo "beat-draws: no summary in $$log"; exit 1; }; \
	        verdict=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	        for tone in $(BEAT_DRAWS_TONES); do \
	            down=$$(grep -h "^cancellation channel [0-9] tone at $$tone, " $$log | grep -o '[-0-9.]* dB down' | head -n 1); \
	            flags=$$(grep -h "^tone channel [0-9] at $$tone, " $$log | grep -o 'tracking [01], cancelling [01]' | head -n 1); \
	            [ -n "$$down" ] && [ -n "$$flags" ] || { echo "beat-draws: no figures for $$tone in $$log"; exit 1; }; \
	            echo "release $$name seed $$seed tone $$tone: $$down, $$flags ($$verdict)"; \
	        done; \
	    done; \
	done | tee $(BEAT_DRAWS_DIR)/summary.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ]
