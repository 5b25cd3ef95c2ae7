# release 1.1: the patched copy of the tree, its synthesis, and the change on the routed 1.0 layout
ECO_PATCHES ?= eco/patches
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_SOURCES := rtl model tb tests/cases constraints design.json
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCHES)/*.patch))

.PHONY: eco-tree eco-design eco-synth eco-diff eco-edit eco-place eco-route eco-timing eco-repair eco-layout eco-fill

# patched copy
$(ECO_DIR)/tree.stamp: FORCE | build
	$(call write_stamp,$@,$(shell find $(ECO_TREE_SOURCES) -type f | LC_ALL=C sort) $(ECO_PATCH_FILES),patches: $(ECO_PATCH_FILES))

$(ECO_TREE)/patched: $(ECO_DIR)/tree.stamp
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_TREE_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCH_FILES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

$(ECO_TREE)/done: $(ECO_TREE)/patched eco/design.json
	python3 scripts/eco_design.py --tree $(ECO_TREE) --check eco/design.json
	touch $@

eco-tree: $(ECO_TREE)/done

# the committed description of the patched copy, written again after a patch changes the file lists
eco-design: $(ECO_TREE)/patched
	python3 scripts/eco_design.py --tree $(ECO_TREE) --out eco/design.json

# synthesis of the copy with the release's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_TREE)/done FORCE
	$(call write_stamp,$@,$(shell find $(ECO_TREE) -type f ! -name done ! -name patched | LC_ALL=C sort) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(call eco_synth_command,ihp,tree,run))

$(ECO_SYNTH_DIR)/run/done: $(ECO_SYNTH_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	($(call eco_synth_command,ihp,$(ECO_TREE),$(@D))) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	($(call eco_synth_command,ihp,$(ECO_TREE),$(@D),count)) > $(@D)/count.log 2>&1 || { tail -n 30 $(@D)/count.log; exit 1; }
	cat $(@D)/area.txt $(@D)/cells_by_unit.txt
	touch $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/run/done
	$(call copy_if_changed,$(ECO_SYNTH_DIR)/run/$(TOP).v,$@)

eco-synth: $(ECO_NETLIST)

# logic that the patch changes: the points where the two netlists differ, registers of one side only,
# and the cones of both, against the cells that the routed layout still holds
ECO_DIFF_DIR := $(ECO_DIR)/diff
ECO_CHANGES := $(ECO_DIFF_DIR)/changes.tcl

$(ECO_CHANGES): $(SYNTH_DIR)/$(TOP).v $(ECO_NETLIST) $(FLOW_ECO)/6_final.v scripts/eco_cut.py scripts/eco_diff.py
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	python3 scripts/eco_cut.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO_NETLIST) \
	    --old-out $(ECO_DIFF_DIR)/in/old.v --new-out $(ECO_DIFF_DIR)/in/new.v
	echo "$$eco_diff_job" > $(ECO_DIFF_DIR)/job.yaml
	cd "$$(readlink -f $(ECO_DIFF_DIR))" && ($(call eco_diff_command,job.yaml)) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	mkdir -p $(ECO_DIFF_DIR).tmp
	python3 scripts/eco_diff.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO_NETLIST) --layout $(FLOW_ECO)/6_final.v \
	    $(addprefix --liberty ,$(IHP_SLOW_LIBS)) --equivalence $(ECO_DIFF_DIR)/report.json --out $(ECO_DIFF_DIR).tmp
	mv $(ECO_DIFF_DIR).tmp/* $(ECO_DIFF_DIR)/
	rmdir $(ECO_DIFF_DIR).tmp
	cat $(ECO_DIFF_DIR)/summary.txt

eco-diff: $(ECO_CHANGES)

# the change on the routed 1.0 layout, a database after each step
ECO_FLOW_WORK := $(FLOW_ROOT)/build/eco/flow
ECO_PATCH_RESULTS := $(ECO_FLOW_WORK)/results/ihp-sg13g2/$(TOP)/patch
ECO_RESULTS := $(ECO_FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS := $(ECO_FLOW_WORK)/logs/ihp-sg13g2/$(TOP)
ECO_REPORTS := $(ECO_FLOW_WORK)/reports/ihp-sg13g2/$(TOP)
ECO_SDC := $(abspath $(ECO_TREE))/constraints/$(TOP).sdc
ECO_SETUP_MARGIN ?= 0.05
ECO_PLACE_DENSITY := 0.9
ECO_FLOW_MAKE = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) \
	FLOW_NETLIST=$(abspath $(ECO_NETLIST)) FLOW_SDC=$(ECO_SDC) FLOW_LIBS=$(FLOW_LIBS) $(FLOW_TOOL_VARS) \
	CORNER_CAP_SCALE="$(FLOW_CAP_SCALE)"
ECO_STEP = $(ECO_FLOW_MAKE) FLOW_VARIANT=patch run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_$(1).tcl RUN_LOG_NAME_STEM=eco_$(2) \
	ECO_START=$(FLOW_ECO)/6_final.odb ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
	ECO_TOUCHED=$(ECO_PATCH_RESULTS)/eco_touched.txt ECO_NEW_CELLS=$(ECO_PATCH_RESULTS)/eco_new_cells.txt \
	ECO_PLACE_TOUCHED=$(ECO_PATCH_RESULTS)/eco_place_touched.txt ECO_PLACE_CELLS=$(ECO_PATCH_RESULTS)/eco_place_cells.txt \
	ECO_EDIT_DB=$(ECO_PATCH_RESULTS)/eco_1_edit.odb ECO_PLACE_DB=$(ECO_PATCH_RESULTS)/eco_2_place.odb \
	ECO_ROUTE_DB=$(ECO_PATCH_RESULTS)/eco_3_route.odb ECO_ROUTE_DRC=$(ECO_REPORTS)/patch/eco_route_drc.rpt \
	ECO_TIMING_DB=$(ECO_PATCH_RESULTS)/6_final.odb ECO_TIMING_DRC=$(ECO_REPORTS)/patch/5_route_drc.rpt \
	ECO_TIMING_METRICS=$(ECO_LOGS)/patch/5_2_route.json \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTED_REPAIR=$(ECO_ROUTED_REPAIR) \
	> /dev/null

$(ECO_PATCH_RESULTS)/eco_1_edit.odb: $(ECO_CHANGES) $(FLOW_ECO)/6_final.odb flow/eco_edit.tcl flow/config.mk
	rm -rf $(ECO_PATCH_RESULTS) $(ECO_LOGS)/patch $(ECO_REPORTS)/patch
	$(call ECO_STEP,edit,1_edit) || { tail -n 20 $(ECO_LOGS)/patch/eco_1_edit.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/patch/eco_1_edit.log

$(ECO_PATCH_RESULTS)/eco_2_place.odb: $(ECO_PATCH_RESULTS)/eco_1_edit.odb flow/eco_place.tcl
	$(call ECO_STEP,place,2_place) || { tail -n 20 $(ECO_LOGS)/patch/eco_2_place.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/patch/eco_2_place.log

$(ECO_PATCH_RESULTS)/eco_3_route.odb: $(ECO_PATCH_RESULTS)/eco_2_place.odb flow/eco_route.tcl
	mkdir -p $(ECO_REPORTS)/patch
	$(call ECO_STEP,route,3_route) || { tail -n 20 $(ECO_LOGS)/patch/eco_3_route.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/patch/eco_3_route.log

$(ECO_PATCH_RESULTS)/6_final.odb: $(ECO_PATCH_RESULTS)/eco_3_route.odb flow/eco_timing.tcl $(ECO_ROUTED_REPAIR)
	$(call ECO_STEP,timing,4_timing) || { tail -n 20 $(ECO_LOGS)/patch/eco_4_timing.log; exit 1; }
	grep -e '^eco:' $(ECO_TIMING_LINES) $(ECO_LOGS)/patch/eco_4_timing.log

eco-edit: $(ECO_PATCH_RESULTS)/eco_1_edit.odb
eco-place: $(ECO_PATCH_RESULTS)/eco_2_place.odb
eco-route: $(ECO_PATCH_RESULTS)/eco_3_route.odb
eco-timing: $(ECO_PATCH_RESULTS)/6_final.odb

# the release's repair stage and final report on the changed layout, as for 1.0
$(ECO_RESULTS)/6_final.gds: $(ECO_PATCH_RESULTS)/6_final.odb eco/repair.tcl flow/corner_spef.tcl flow/cut_resistance.tcl \
		flow/final_report.tcl flow/config.mk
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)/eco
	$(ECO_FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(ECO_PATCH_RESULTS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/repair.tcl \
	    RUN_LOG_NAME_STEM=7_eco > /dev/null || { tail -n 20 $(ECO_LOGS)/eco/7_eco.log; exit 1; }
	grep 'FLW-095' $(ECO_LOGS)/eco/7_eco.log
	if [ ! -e $(ECO_RESULTS)/6_1_fill.odb ]; then \
	    cp $(ECO_PATCH_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb; \
	    cp $(FLOW_ECO)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	fi
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_LOGS)/eco/final.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco/final.log; exit 1; }

eco-repair: $(ECO_RESULTS)/6_final.gds

# density fill, as for 1.0
ECO_FILL_GDS := $(ECO_RESULTS)/6_final_fill.gds

$(ECO_FILL_GDS): $(ECO_RESULTS)/6_final.gds flow/density_fill.py
	FILL_INPUT=$< FILL_OUTPUT=$(ECO_RESULTS)/6_final_fill.tmp.gds $(FLOW_KLAYOUT) -b -r flow/density_fill.py \
	    > $(ECO_RESULTS)/fill.log 2>&1 || (tail -20 $(ECO_RESULTS)/fill.log; exit 1)
	mv $(ECO_RESULTS)/6_final_fill.tmp.gds $@
	grep '^density_fill' $(ECO_RESULTS)/fill.log

eco-fill: $(ECO_FILL_GDS)
eco-layout: eco-fill

# the changed layout's netlist, chains stitched, against the patched rtl
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(call drop_scan_out,$(ECO_RESULTS)/6_final.v,$(ECO_EQUIV_DIR)/in/net.v)
	cp -r $(ECO_SYNTH_DIR)/run/stages $(ECO_EQUIV_DIR)/in/stages
	(cd $(ECO_TREE) && $(call synth_ref_command,$(abspath $(ECO_EQUIV_DIR))/in/ref.v,$(IHP_SLOW_LIBS),scan_out)) \
	    > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	echo "$$equiv_scan_job" > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(ECO_EQUIV_DIR))" && $(call equiv_command,job.yaml)

# sky130 reference of the patched rtl, for the cross-kit comparison
ECO_SYNTH_SKY130_DIR := $(ECO_DIR)/synth_sky130
ECO_SKY130_NETLIST := $(ECO_SYNTH_SKY130_DIR)/$(TOP).v

$(ECO_SYNTH_SKY130_DIR)/inputs.stamp: $(ECO_TREE)/done FORCE
	$(call write_stamp,$@,$(shell find $(ECO_TREE) -type f ! -name done ! -name patched | LC_ALL=C sort) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(call eco_synth_command,sky130,tree,run))

$(ECO_SYNTH_SKY130_DIR)/run/done: $(ECO_SYNTH_SKY130_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	($(call eco_synth_command,sky130,$(ECO_TREE),$(@D))) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/area.txt
	touch $@

$(ECO_SKY130_NETLIST): $(ECO_SYNTH_SKY130_DIR)/run/done
	$(call copy_if_changed,$(ECO_SYNTH_SKY130_DIR)/run/$(TOP).v,$@)

.PHONY: eco-synth-sky130
eco-synth-sky130: $(ECO_SKY130_NETLIST)

# the project's own checks on the changed layout, as for 1.0
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_VIEWS := $(ECO_DIR)/views
ECO_NETLIST_FINAL := $(ECO_RESULTS)/6_final.v
ECO_PROJECT_CHECKS := eco-flow-reports eco-flow-check eco-scan-sim eco-equiv eco-reset-sim eco-cross-kit \
    eco-cross-kit-reach eco-port-record eco-views eco-integration-figures

.PHONY: $(ECO_PROJECT_CHECKS) eco-checks
eco-flow-reports: | build
	python3 scripts/check_flow.py --stage final --results $(ECO_RESULTS) --reports $(ECO_REPORTS)/patch \
	    --logs $(ECO_LOGS)/eco --route-logs $(ECO_LOGS)/patch --sdc $(ECO_SDC) --openroad $(FLOW_OPENROAD) \
	    --pending-key eco-flow --out $(ECO_CHECKS_DIR)/flow_reports

eco-flow-check: $(ECO_FILL_GDS)
	FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(ECO_RESULTS)/6_final.def \
	    $(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_DEF=$(ECO_RESULTS)/6_final.def $(FLOW_OPENROAD) -exit -no_init scripts/check_tm2_spacing.tcl
	CHECK_GDS=$(ECO_FILL_GDS) $(FLOW_KLAYOUT) -b -r scripts/check_tm2_spacing_gds.py

# the chain lengths are those that the edit printed after restitching
eco-scan-sim: $(ECO_RESULTS)/6_final.gds | build
	python3 scripts/scan_sim/run.py --simulate '$(checks_simulate)' --out $(ECO_CHECKS_DIR)/scan_sim \
	    --netlist $(ECO_NETLIST_FINAL) --stitch-log $(ECO_LOGS)/patch/eco_1_edit.log

# the file lists of the copy name their sources from its root
eco-reset-sim: $(ECO_RESULTS)/6_final.gds | build
	failed=0; \
	(cd $(ECO_TREE) && python3 $(CURDIR)/scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp \
	    --rtl rtl/files_ihp.f --out $(abspath $(ECO_CHECKS_DIR))/reset_rtl) || failed=1; \
	python3 scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp --netlist $(ECO_NETLIST_FINAL) \
	    --out $(ECO_CHECKS_DIR)/reset_netlist || failed=1; \
	[ $$failed -eq 0 ]

# the workload with release 1.1's close-tone pairs, whose reach eco-cross-kit-reach measures
eco-cross-kit: $(ECO_SKY130_NETLIST) $(ECO_RESULTS)/6_final.gds | build
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(ECO_CHECKS_DIR)/cross_kit \
	    --close-tones --reference sky130=$(ECO_SKY130_NETLIST) --candidate ihp=$(ECO_NETLIST_FINAL)

# the same workload on a copy of the patched RTL that prints the matcher's decisions: it must
# reach a match where 1.1's rule and 1.0's differ (R29) and a carrier kept from a slot by one
# under 8 carriers away (R28)
ECO_REACH_DIR := $(ECO_DIR)/reach
.PHONY: eco-cross-kit-reach
eco-cross-kit-reach: eco-tree | build
	python3 scripts/eco_reach.py prepare $(ECO_TREE) $(ECO_REACH_DIR)/rtl_copy
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(ECO_REACH_DIR)/cross_kit \
	    --close-tones --reference ihp=$(ECO_REACH_DIR)/rtl_copy/files_ihp.f --candidate ihp=$(ECO_REACH_DIR)/rtl_copy/files_ihp.f
	python3 scripts/eco_reach.py report $(ECO_REACH_DIR)/cross_kit/reference/simulation.log

eco-port-record: $(ECO_SKY130_NETLIST) $(ECO_FILL_GDS)
	mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/port_record.py --sky130-netlist $(ECO_SKY130_NETLIST) --ihp-netlist $(ECO_NETLIST_FINAL) \
	    --ihp-def $(ECO_RESULTS)/6_final.def --ihp-gds $(ECO_FILL_GDS) --out $(ECO_CHECKS_DIR)/port_record.rst

eco-integration-figures: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory integration-figures INTEGRATION_RESULTS=$(ECO_RESULTS) \
	    INTEGRATION_OUT=$(abspath $(ECO_DIR))/integration

eco-checks: | build
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call steps,$(ECO_CHECKS_DIR)); \
	for check in $(ECO_PROJECT_CHECKS); do step $$check $(MAKE) --no-print-directory $$check; done; \
	$(call close_steps,$(ECO_CHECKS_DIR))

# hand-off views of the changed layout, each in a session of its own, with the same scripts as 1.0's
eco_view = FLOW_DB=$(ECO_RESULTS)/6_final.odb DESIGN_NAME=$(TOP) SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	VIEW_SPEF=$(ECO_RESULTS)/6_final.spef $(2) $(FLOW_PNR) -exit -no_init flow/$(1) \
	> $(ECO_VIEWS)/$(3).log 2>&1 || (tail -20 $(ECO_VIEWS)/$(3).log; exit 1)

eco-views: $(ECO_FILL_GDS)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_FILL_GDS) $(ECO_VIEWS)/$(TOP).gds
	$(call eco_view,view_lef.tcl,VIEW_OUT=$(abspath $(ECO_VIEWS))/$(TOP).lef,lef)
	sed -e '/^set_driving_cell/d' $(ECO_SDC) > $(ECO_VIEWS)/model.sdc
	$(foreach corner,$(FLOW_CORNERS),$(call eco_view,view_liberty.tcl,VIEW_CORNER=$(corner) \
	    VIEW_SPEF=$(ECO_RESULTS)/6_final$(if $(filter typ,$(corner)),,_$(corner)).spef VIEW_SDC=$(abspath $(ECO_VIEWS))/model.sdc \
	    VIEW_OUT=$(abspath $(ECO_VIEWS))/$(TOP)_$(corner).lib,liberty_$(corner)) && ) true
	cp $(ECO_NETLIST_FINAL) $(ECO_VIEWS)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/$(TOP)_typ.spef
	cp $(ECO_RESULTS)/6_final_slow.spef $(ECO_VIEWS)/$(TOP)_slow.spef
	cp $(ECO_RESULTS)/6_final_fast.spef $(ECO_VIEWS)/$(TOP)_fast.spef
	$(foreach mode,$(FLOW_MODES),$(call eco_view,view_sdc.tcl,VIEW_SDC=$(ECO_TREE)/constraints/$(notdir $(FLOW_MODE_SDC_$(mode))) \
	    VIEW_OUT=$(abspath $(ECO_VIEWS))/$(TOP)_$(mode).sdc,sdc_$(mode)) && ) true
	VIEWS_DIR=$(abspath $(ECO_VIEWS)) openroad -exit -no_init -threads 4 scripts/views_readback.tcl > $(ECO_VIEWS)/readback.log 2>&1 \
	    || { grep '^views' $(ECO_VIEWS)/readback.log; exit 1; }
	grep '^views' $(ECO_VIEWS)/readback.log
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(ECO_VIEWS)/$(TOP).gds"); \
	    top = layout.top_cell(); print("views: GDS top cell", top.name, "of", layout.cells(), "cells,", top.bbox().width() * layout.dbu, "x", top.bbox().height() * layout.dbu, "um")' \
	    | tee -a $(ECO_VIEWS)/readback.log

# sign-off of the changed layout, and its release bars when nothing is open
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR = $(SIGNOFF_DIR)/$(TOP)_eco

.PHONY: eco-signoff eco-signoff-release
eco-signoff: | build
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)

eco-signoff-release: | build
	@verdict=$$(python3 -c 'import json; print(json.load(open("$(ECO_SIGNOFF_DIR)/report.json"))["verdict"])'); \
	if [ "$$verdict" = "PASS" ]; then \
	    $(SIGNOFF) run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release_eco; \
	else \
	    echo "release not run: the whole sign-off of the change ended $$verdict"; exit 1; \
	fi

# the except list of [frozen] in the sign-off configuration, from the start and final DEF
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_frozen.py --start $(FLOW_ECO)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	    --out $(ECO_DIR)/frozen_except.toml
	@echo "copy $(ECO_DIR)/frozen_except.toml into [frozen] of $(ECO_CONFIG)"

# picture of the change on the 1.0 layout (runs/eco_change.png is this target's output, copied by hand)
eco-image: $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen START_DEF=$(FLOW_ECO)/6_final.def FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	    CELL_LEF=$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef SRAM_LEF=$(IHP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    IMAGE=$(ECO_DIR)/eco_change.png $(FLOW_KLAYOUT) -zz -r scripts/eco_image.py
.PHONY: eco-image
