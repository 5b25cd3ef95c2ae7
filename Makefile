TOP := pyrite_aci
CONFIG := signoff/$(TOP).toml

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

comma := ,
empty :=
space := $(empty) $(empty)

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# kit views outside synthesis
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SLOW_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(IHP_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
IHP_SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIGNOFF := signoff
SIGNOFF_JOBS := 4
PYTHON_EXE ?= python3
CI_CHECKS := lock,design,bench,coverage,mutants
ECO_CI_CHECKS := lock,design,bench,coverage

include tools/tools.mk
include tools/checks_tools.mk
include tools/flow_tools.mk
include flow/flow.mk

# the routed layout, which the checks and sign-off read
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
# the layout that sign-off reads is the ECO stage's, with the detailed route's counts from the base run
FLOW_ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/eco
FLOW_LAST_TARGET := flow-eco
FLOW_LAST_STAGE := final
FLOW_PLACED_DEF := $(FLOW_RESULTS)/3_place.def
IHP_NETLIST ?= $(FLOW_ECO)/6_final.v
IHP_DEF ?= $(FLOW_ECO)/6_final.def
IHP_GDS ?= $(FLOW_FILL_GDS)

.PHONY: synth synth-sky130 bench early equiv ci signoff signoff-release clean FORCE
.PHONY: views views-1.0 gds lef liberty netlist spef sdc

# build/ is normally a link to a cache; a fresh checkout gets a plain folder
build:
	mkdir -p "$$(readlink -m $@)"

# content stamps: a stamp is rewritten only when the digest of its inputs changes,
# so file dates never trigger a stage
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# a result is replaced only when its content changes, so date-driven stages behind it stay put
define copy_if_changed
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

rtl_sources = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1) 2>/dev/null | tr -s ' \t' '\n\n' | grep -v -e '^+' -e '^$$')
rtl_headers = $(shell find rtl -name '*.svh' -o -name '*.vh' 2>/dev/null | sort)

# design.json names the same sources as the synthesis list, in the same order
check_file_list = python3 -c 'import json, re, sys; \
    listed = [w for line in open("rtl/files_ihp.f") for w in re.sub("(//|\#).*", "", line).split() if not w.startswith("+")]; \
    sys.exit(0 if listed == json.load(open("design.json"))["files"] else "design.json: files differ from rtl/files_ihp.f")'

# ihp synthesis
SYNTH_DIR := build/synth
SYNTH_INPUTS = rtl/files_ihp.f $(call rtl_sources,rtl/files_ihp.f) $(rtl_headers) \
    tools/synth.tcl constraints/$(TOP).sdc /opt/signoff/sdc.tcl

$(SYNTH_DIR)/inputs.stamp: FORCE | build
	@$(check_file_list)
	$(call write_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(call synth_command,ihp,run))

$(SYNTH_DIR)/run/done: $(SYNTH_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_command,ihp,$(@D)) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call synth_command,ihp,$(@D),count) > $(@D)/count.log 2>&1 || { tail -n 30 $(@D)/count.log; exit 1; }
	cat $(@D)/area.txt $(@D)/cells_by_unit.txt
	touch $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/run/done
	$(call copy_if_changed,$(SYNTH_DIR)/run/$(TOP).v,$@)

synth: $(SYNTH_DIR)/$(TOP).v

# sky130 reference synthesis
SYNTH_SKY130_DIR := build/synth_sky130
SYNTH_SKY130_INPUTS = rtl/files_sky130.f $(call rtl_sources,rtl/files_sky130.f) $(rtl_headers) \
    tools/synth.tcl constraints/$(TOP).sdc /opt/signoff/sdc.tcl

$(SYNTH_SKY130_DIR)/inputs.stamp: FORCE | build
	$(call write_stamp,$@,$(SYNTH_SKY130_INPUTS),$(SYNTH_VERSION) $(call synth_command,sky130,run))

$(SYNTH_SKY130_DIR)/run/done: $(SYNTH_SKY130_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_command,sky130,$(@D)) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/area.txt
	touch $@

$(SYNTH_SKY130_DIR)/$(TOP).v: $(SYNTH_SKY130_DIR)/run/done
	$(call copy_if_changed,$(SYNTH_SKY130_DIR)/run/$(TOP).v,$@)

synth-sky130: $(SYNTH_SKY130_DIR)/$(TOP).v

# testbench: every run in Verilator as sign-off builds it, then every run in the four-state simulator
design_json = python3 -c 'import json; d = json.load(open("design.json")); $(1)'
BENCH_DIR := build/bench

bench: | build
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)/fourstate
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_DIR)/verilator || true
	python3 -c 'import json; r = json.load(open("$(BENCH_DIR)/verilator/report.json")); print(*[c for c in ("design", "bench") if r["checks"][c]["status"] != "pass"])' \
	    > $(BENCH_DIR)/verilator/failed.txt
	$(call design_json,b = d["bench"]; print(*["+incdir+" + i for i in d["inc"] + b["inc"]]$(comma) *d["files"]$(comma) *b["files"]$(comma) sep="\n")) \
	    > $(BENCH_DIR)/fourstate/files.f
	$(call design_json,print(*d["bench"]["plusargs"]$(comma) sep="\n")) > $(BENCH_DIR)/fourstate/runs.txt
	@bench_top=$$($(call design_json,print(d["bench"]["top"]))); \
	period=$$($(call design_json,print(d["clocks"][0]["period_ns"]))); \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(BENCH_DIR)/fourstate/$$name.log; \
	    if timeout 600 $(call sim_command,$(BENCH_DIR)/fourstate/cache,$$bench_top,$(IHP_SIM_MODELS),-f $(BENCH_DIR)/fourstate/files.f) \
	            $$args +period_ns=$$period > $$log 2>&1 < /dev/null \
	        && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); echo "four-state $$name: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "four-state $$name: FAIL, see $$log"; \
	    fi; \
	done < $(BENCH_DIR)/fourstate/runs.txt; \
	echo "four-state: $$passed passed, $$failed failed"; \
	verilator_failed=$$(cat $(BENCH_DIR)/verilator/failed.txt); \
	if [ -n "$$verilator_failed" ]; then echo "verilator: $$verilator_failed failed, see $(BENCH_DIR)/verilator"; \
	else echo "verilator: design and bench passed"; fi; \
	[ $$failed -eq 0 ] && [ -z "$$verilator_failed" ]

# constraints and taps before routing, on the placed layout once the flow gives one
EARLY_INPUT ?= $(if $(wildcard $(FLOW_PLACED_DEF)),$(FLOW_PLACED_DEF),$(SYNTH_DIR)/$(TOP).v)
EARLY_OUT ?= build/signoff/early

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(EARLY_OUT)

# equivalence of a netlist with the rtl, guided by the synthesis stages
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := build/equiv

equiv: $(NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_DIR)/in/stages
	$(call synth_ref_command,$(EQUIV_DIR)/in/ref.v,$(IHP_SLOW_LIBS),) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	echo "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(call equiv_command,job.yaml)

# the routed netlist with its scan chains against the rtl
EQUIV_SCAN_NETLIST := $(IHP_NETLIST)
include tools/equiv_scan.mk
include scripts/integration.mk

# release 1.1, a change on the routed 1.0 layout
include tools/eco_tools.mk
include tools/match_unit.mk
include tools/unit_1_2.mk
include eco/eco.mk
include tools/survivors.mk
include tools/beat_draws.mk
include scripts/mutant_timing.mk
include scripts/release_layouts.mk

# the project's own checks
CHECKS_DIR := build/checks
SKY130_NETLIST := $(SYNTH_SKY130_DIR)/$(TOP).v

.PHONY: reset-sim port-record cross-kit cross-kit-rtl scan-sim flow-reports
reset-sim: $(IHP_NETLIST) | build
	failed=0; \
	python3 scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp --rtl rtl/files_ihp.f --out $(CHECKS_DIR)/reset_rtl || failed=1; \
	python3 scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp --netlist $(IHP_NETLIST) --out $(CHECKS_DIR)/reset_netlist || failed=1; \
	[ $$failed -eq 0 ]

port-record: $(SKY130_NETLIST) $(IHP_NETLIST)
	python3 scripts/port_record.py --sky130-netlist $(SKY130_NETLIST) --ihp-netlist $(IHP_NETLIST) \
	    $(if $(IHP_DEF),--ihp-def $(IHP_DEF)) $(if $(IHP_GDS),--ihp-gds $(IHP_GDS)) --out doc/port_record.rst

cross-kit: $(SKY130_NETLIST) $(IHP_NETLIST) | build
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(CHECKS_DIR)/cross_kit \
	    --reference sky130=$(SKY130_NETLIST) --candidate ihp=$(IHP_NETLIST)

cross-kit-rtl: | build
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(CHECKS_DIR)/cross_kit_rtl \
	    --reference sky130=rtl/files_sky130.f --candidate ihp=rtl/files_ihp.f

# every chain shifted through, against the lengths that the stitch step printed
scan-sim: $(IHP_NETLIST) | build
	python3 scripts/scan_sim/run.py --simulate '$(checks_simulate)' --out $(CHECKS_DIR)/scan_sim \
	    --netlist $(IHP_NETLIST) --stitch-log $(FLOW_LOGS)/3_1_place_gp_skip_io.log

# the flow's last layout and reports: constraints, placement, macros, supplies, routing and slack
flow-reports: | build
	python3 scripts/check_flow.py --stage $(FLOW_LAST_STAGE) --results $(FLOW_ECO) --reports $(FLOW_REPORTS) \
	    --logs $(FLOW_ECO_LOGS) --route-logs $(FLOW_LOGS) --sdc $(FLOW_SDC) --openroad $(FLOW_OPENROAD) \
	    --out $(CHECKS_DIR)/flow_reports

# steps go on after a failure; one whose input step failed is counted as failed and not run
define steps
failures=$(1)/failed.txt; passed=0; failed=0; : > $$failures; \
step() { \
    local name=$$1 start=$$SECONDS; shift; \
    echo "== $$name"; \
    if "$$@"; then passed=$$((passed + 1)); echo "== $$name passed, $$((SECONDS - start)) s"; \
    else failed=$$((failed + 1)); echo "$$name" >> $$failures; echo "== $$name FAILED, $$((SECONDS - start)) s"; fi; \
}; \
after() { \
    if grep -qx "$$1" $$failures; then failed=$$((failed + 1)); echo "$$2" >> $$failures; echo "== $$2 FAILED, not run because $$1 failed"; \
    else shift; step "$$@"; fi; \
}; \
after_both() { \
    if grep -qx "$$1" $$failures; then local first=$$1; shift 2; after "$$first" "$$@"; \
    else shift; after "$$@"; fi; \
}
endef

define close_steps
echo "$$passed passed, $$failed failed" > $(1)/summary.txt; \
cat $(1)/summary.txt; \
[ $$failed -eq 0 ]
endef

# continuous integration
CI_DIR := build/ci

# a change in CI: $(1) is its target prefix, $(2) its variable prefix, $(3) the step of its base
# layout and $(4) its unit testbenches
define ci_change_steps
step $(1)-tree $(MAKE) --no-print-directory $(1)-tree; \
after $(1)-tree $(1)-units $(MAKE) --no-print-directory -j 3 $(4); \
after $(1)-tree $(1)-sign-off $(SIGNOFF) run $($(2)_CONFIG) --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_$(1); \
after $(1)-tree $(1)-synthesis $(MAKE) --no-print-directory $(1)-synth; \
after_both $(3) $(1)-synthesis $(1)-flow $(MAKE) --no-print-directory $(1)-repair; \
after $(1)-flow $(1)-flow-reports $(MAKE) --no-print-directory $(1)-flow-reports $(2)_CHECKS_DIR=$(CI_DIR)/$(1); \
after $(1)-flow $(1)-equivalence $(MAKE) --no-print-directory $(1)-equiv;
endef

ci: | build
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(call steps,$(CI_DIR)); \
	step sign-off $(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff; \
	step synthesis $(MAKE) --no-print-directory synth; \
	after synthesis flow $(MAKE) --no-print-directory $(FLOW_LAST_TARGET); \
	after flow flow-reports $(MAKE) --no-print-directory flow-reports CHECKS_DIR=$(CI_DIR); \
	after flow early $(MAKE) --no-print-directory early EARLY_INPUT=$(FLOW_PLACED_DEF) EARLY_OUT=$(CI_DIR)/early; \
	after flow floorplan $(MAKE) --no-print-directory flow-check; \
	after flow equivalence $(MAKE) --no-print-directory equiv-scan IHP_NETLIST=$(FLOW_RESULTS)/6_final.v; \
	$(call ci_change_steps,eco,ECO,flow,eco-match-unit) \
	$(call ci_change_steps,eco2,ECO2,eco-flow,eco2-match-unit unit-update unit-frame) \
	$(call ci_change_steps,eco3,ECO3,eco2-flow,eco3-match-unit eco3-unit-update eco3-unit-frame) \
	$(call ci_change_steps,eco4,ECO4,eco3-flow,eco4-match-unit eco4-unit-update eco4-unit-frame) \
	$(call ci_change_steps,eco5,ECO5,eco4-flow,eco5-match-unit eco5-unit-update eco5-unit-frame) \
	$(call close_steps,$(CI_DIR))

# whole sign-off of the current release, 1.5: every build from a clean checkout, releases 1.0 to 1.4
# shown equal to their recorded layouts, then release 1.5's unit testbenches, review runs, sign-off,
# project checks, and its release bars when nothing is open. The whole sign-offs of the earlier
# releases are make signoff-1.0 to make signoff-1.4.
SIGNOFF_DIR := build/signoff
PROJECT_CHECKS := flow-reports flow-check scan-sim equiv-scan reset-sim cross-kit port-record views-1.0 integration-figures
ECO_UNITS := eco-match-unit
ECO2_UNITS := eco2-match-unit unit-update unit-frame review-runs
ECO3_UNITS := eco3-match-unit eco3-unit-update eco3-unit-frame eco3-review-runs
ECO4_UNITS := eco4-match-unit eco4-unit-update eco4-unit-frame eco4-review-runs eco4-survivors eco4-review-cases
ECO5_UNITS := eco5-match-unit eco5-unit-update eco5-unit-frame eco5-review-runs eco5-survivors eco5-review-cases
# a release run records its figures in runs/signoff.csv: make signoff SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=

# release 1.0 to its filled layout
define release_1_0_steps
step synthesis $(MAKE) --no-print-directory synth; \
after synthesis flow $(MAKE) --no-print-directory $(FLOW_LAST_TARGET); \
after flow eco $(MAKE) --no-print-directory flow-eco; \
after eco fill $(MAKE) --no-print-directory flow-fill;
endef

# a change built on the step $(2)'s layout: $(1) is its target prefix
define change_build_steps
step $(1)-tree $(MAKE) --no-print-directory $(1)-tree; \
after $(1)-tree $(1)-synthesis $(MAKE) --no-print-directory $(1)-synth; \
after_both $(2) $(1)-synthesis $(1)-layout $(MAKE) --no-print-directory $(1)-layout;
endef

# a change's unit testbenches, layout on the step $(3)'s, whole sign-off, project checks and release
# bars: $(1) is its target prefix and $(2) its variable prefix
define change_signoff_steps
step $(1)-tree $(MAKE) --no-print-directory $(1)-tree; \
for check in $($(2)_UNITS); do after $(1)-tree $$check $(MAKE) --no-print-directory $$check; done; \
after $(1)-tree $(1)-synthesis $(MAKE) --no-print-directory $(1)-synth; \
after $(1)-synthesis $(1)-sky130-synthesis $(MAKE) --no-print-directory $(1)-synth-sky130; \
after_both $(3) $(1)-synthesis $(1)-layout $(MAKE) --no-print-directory $(1)-layout; \
after $(1)-layout $(1)-sign-off $(SIGNOFF) run $($(2)_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $($(2)_SIGNOFF_DIR); \
for check in $($(2)_PROJECT_CHECKS); do after $(1)-layout $$check $(MAKE) --no-print-directory $$check; done; \
after $(1)-sign-off $(1)-release $(MAKE) --no-print-directory $(1)-signoff-release;
endef

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
signoff: | build
	@mkdir -p $(SIGNOFF_DIR)
	@$(call steps,$(SIGNOFF_DIR)); \
	$(release_1_0_steps) \
	$(call change_build_steps,eco,fill) \
	$(call change_build_steps,eco2,eco-layout) \
	$(call change_build_steps,eco3,eco2-layout) \
	$(call change_build_steps,eco4,eco3-layout) \
	after eco4-layout release-layouts $(MAKE) --no-print-directory release-layouts; \
	$(call change_signoff_steps,eco5,ECO5,eco4-layout) \
	$(call close_steps,$(SIGNOFF_DIR))

signoff-1.4: | build
	@mkdir -p $(SIGNOFF_DIR)/1.4
	@$(call steps,$(SIGNOFF_DIR)/1.4); \
	$(release_1_0_steps) \
	$(call change_build_steps,eco,fill) \
	$(call change_build_steps,eco2,eco-layout) \
	$(call change_build_steps,eco3,eco2-layout) \
	$(call change_signoff_steps,eco4,ECO4,eco3-layout) \
	$(call close_steps,$(SIGNOFF_DIR)/1.4)

signoff-1.3: | build
	@mkdir -p $(SIGNOFF_DIR)/1.3
	@$(call steps,$(SIGNOFF_DIR)/1.3); \
	$(release_1_0_steps) \
	$(call change_build_steps,eco,fill) \
	$(call change_build_steps,eco2,eco-layout) \
	$(call change_signoff_steps,eco3,ECO3,eco2-layout) \
	$(call close_steps,$(SIGNOFF_DIR)/1.3)

signoff-1.2: | build
	@mkdir -p $(SIGNOFF_DIR)/1.2
	@$(call steps,$(SIGNOFF_DIR)/1.2); \
	$(release_1_0_steps) \
	$(call change_build_steps,eco,fill) \
	$(call change_signoff_steps,eco2,ECO2,eco-layout) \
	$(call close_steps,$(SIGNOFF_DIR)/1.2)

signoff-1.1: | build
	@mkdir -p $(SIGNOFF_DIR)/1.1
	@$(call steps,$(SIGNOFF_DIR)/1.1); \
	$(release_1_0_steps) \
	$(call change_signoff_steps,eco,ECO,fill) \
	$(call close_steps,$(SIGNOFF_DIR)/1.1)

# release 1.0's whole sign-off and project checks, and its release bars when nothing is open
signoff-1.0: | build
	@mkdir -p $(SIGNOFF_DIR)/1.0
	@$(call steps,$(SIGNOFF_DIR)/1.0); \
	step sky130-synthesis $(MAKE) --no-print-directory synth-sky130; \
	$(release_1_0_steps) \
	after fill sign-off $(SIGNOFF) run $(CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP); \
	for check in $(PROJECT_CHECKS); do after fill $$check $(MAKE) --no-print-directory $$check; done; \
	step cross-kit-rtl $(MAKE) --no-print-directory cross-kit-rtl; \
	after sign-off release $(MAKE) --no-print-directory signoff-release; \
	$(call close_steps,$(SIGNOFF_DIR)/1.0)

# the matcher's unit testbench on release 1.2's tree
.PHONY: eco2-match-unit
eco2-match-unit: eco2-tree
	$(MAKE) --no-print-directory eco-match-unit MATCH_UNIT_TREE=$(ECO2_TREE) MATCH_UNIT_DIR=$(ECO2_DIR)/match_unit

# the unit testbenches and review runs on the tree of release 1.3 or later: $(1) is its target
# prefix and $(2) its variable prefix
define change_unit_targets
.PHONY: $(1)-match-unit $(1)-unit-update $(1)-unit-frame $(1)-review-runs
$(2)_UNIT_OPTIONS = UNIT_1_2_TREE=$$($(2)_TREE) UNIT_1_2_DIR=$$($(2)_DIR)/unit
$(1)-match-unit: $(1)-tree
	$$(MAKE) --no-print-directory eco-match-unit MATCH_UNIT_TREE=$$($(2)_TREE) MATCH_UNIT_DIR=$$($(2)_DIR)/match_unit
$(1)-unit-update: $(1)-tree
	$$(MAKE) --no-print-directory unit-update $$($(2)_UNIT_OPTIONS)
$(1)-unit-frame: $(1)-tree
	$$(MAKE) --no-print-directory unit-frame $$($(2)_UNIT_OPTIONS)
$(1)-review-runs: $(1)-tree
	$$(MAKE) --no-print-directory review-runs $$($(2)_UNIT_OPTIONS) REVIEW_RUNS_DESIGN=$$($(2)_DESIGN)
endef
$(eval $(call change_unit_targets,eco3,ECO3))
$(eval $(call change_unit_targets,eco4,ECO4))
$(eval $(call change_unit_targets,eco5,ECO5))

# the release bars, run only when the whole sign-off left nothing open
signoff-release: | build
	@verdict=$$(python3 -c 'import json; print(json.load(open("$(SIGNOFF_DIR)/$(TOP)/report.json"))["verdict"])'); \
	if [ "$$verdict" = "PASS" ]; then \
	    $(SIGNOFF) run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release; \
	else \
	    echo "release not run: the whole sign-off ended $$verdict"; exit 1; \
	fi

# hand-off views of release 1.5, from its layout; views-1.4 to views-1.0 build the earlier releases'
.PHONY: views-1.1 views-1.2 views-1.3 views-1.4
views: eco5-views
views-1.4: eco4-views
views-1.3: eco3-views
views-1.2: eco2-views
views-1.1: eco-views

# release 1.0's hand-off views, built by the flow, and read back by OpenROAD and KLayout
views-1.0: gds lef liberty netlist spef sdc
	VIEWS_DIR=$(FLOW_VIEWS) openroad -exit -no_init -threads 4 scripts/views_readback.tcl > $(FLOW_VIEWS)/readback.log 2>&1 \
		|| { grep '^views' $(FLOW_VIEWS)/readback.log; exit 1; }
	grep '^views' $(FLOW_VIEWS)/readback.log
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(FLOW_VIEWS)/pyrite_aci.gds"); \
		top = layout.top_cell(); print("views: GDS top cell", top.name, "of", layout.cells(), "cells,", top.bbox().width() * layout.dbu, "x", top.bbox().height() * layout.dbu, "um")' \
		| tee -a $(FLOW_VIEWS)/readback.log
gds: flow-gds
lef: flow-lef
liberty: flow-liberty
netlist: flow-netlist
spef: flow-spef
sdc: flow-sdc

clean:
	rm -rf $(SYNTH_DIR) $(SYNTH_SKY130_DIR) $(BENCH_DIR) $(EQUIV_DIR) $(EQUIV_SCAN_DIR) $(CHECKS_DIR) $(CI_DIR) $(SIGNOFF_DIR) $(ECO_DIR) $(ECO2_DIR) $(ECO3_DIR) $(ECO4_DIR) $(ECO5_DIR)
