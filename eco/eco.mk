# a functional change on a routed layout, as a template instantiated once a release at the end:
# @eco@ stands for the release's target prefix and @ECO@ for its variable prefix, and each release
# sets its patch folders, base layout and netlist, build folder and name prefix before its instance
ECO_TREE_SOURCES := rtl model tb tests/cases constraints design.json
ECO_THREADS ?= 8

define change_release
@ECO@_PATCH_FILES = $(foreach folder,$(@ECO@_PATCHES),$(sort $(wildcard $(folder)/*.patch)))
@ECO@_TREE := $(@ECO@_DIR)/tree

.PHONY: @eco@-tree @eco@-design @eco@-synth @eco@-diff @eco@-edit @eco@-place @eco@-route @eco@-timing @eco@-repair @eco@-layout @eco@-fill

# patched copy
$(@ECO@_DIR)/tree.stamp: FORCE | build
	$(call write_stamp,$@,$(shell find $(ECO_TREE_SOURCES) -type f | LC_ALL=C sort) $(@ECO@_PATCH_FILES),patches: $(@ECO@_PATCH_FILES))

$(@ECO@_TREE)/patched: $(@ECO@_DIR)/tree.stamp
	rm -rf $(@ECO@_TREE)
	mkdir -p $(@ECO@_TREE)
	cp -r --parents $(ECO_TREE_SOURCES) $(@ECO@_TREE)/
	for patch in $(@ECO@_PATCH_FILES); do \
	    echo "applying $$patch"; \
	    patch -d $(@ECO@_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

$(@ECO@_TREE)/done: $(@ECO@_TREE)/patched $(@ECO@_DESIGN)
	python3 scripts/eco_design.py --tree $(@ECO@_TREE) --check $(@ECO@_DESIGN)
	touch $@

@eco@-tree: $(@ECO@_TREE)/done

# the committed description of the patched copy, written again after a patch changes the file lists
@eco@-design: $(@ECO@_TREE)/patched
	python3 scripts/eco_design.py --tree $(@ECO@_TREE) --out $(@ECO@_DESIGN)

# synthesis of the copy with the release's script and settings
@ECO@_SYNTH_DIR := $(@ECO@_DIR)/synth
@ECO@_NETLIST := $(@ECO@_SYNTH_DIR)/$(TOP).v

$(@ECO@_SYNTH_DIR)/inputs.stamp: $(@ECO@_TREE)/done FORCE
	$(call write_stamp,$@,$(shell find $(@ECO@_TREE) -type f ! -name done ! -name patched | LC_ALL=C sort) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(call eco_synth_command,ihp,tree,run))

$(@ECO@_SYNTH_DIR)/run/done: $(@ECO@_SYNTH_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	($(call eco_synth_command,ihp,$(@ECO@_TREE),$(@D))) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	($(call eco_synth_command,ihp,$(@ECO@_TREE),$(@D),count)) > $(@D)/count.log 2>&1 || { tail -n 30 $(@D)/count.log; exit 1; }
	cat $(@D)/area.txt $(@D)/cells_by_unit.txt
	touch $@

$(@ECO@_NETLIST): $(@ECO@_SYNTH_DIR)/run/done
	$(call copy_if_changed,$(@ECO@_SYNTH_DIR)/run/$(TOP).v,$@)

@eco@-synth: $(@ECO@_NETLIST)

# logic that the patches change: the points where the base and patched netlists differ, registers
# of one side only, and the cones of both, against the cells that the routed layout still holds
@ECO@_DIFF_DIR := $(@ECO@_DIR)/diff
@ECO@_CHANGES := $(@ECO@_DIFF_DIR)/changes.tcl

$(@ECO@_CHANGES): $(@ECO@_OLD_NETLIST) $(@ECO@_NETLIST) $(@ECO@_BASE_TARGET) scripts/eco_cut.py scripts/eco_diff.py
	rm -rf $(@ECO@_DIFF_DIR)
	mkdir -p $(@ECO@_DIFF_DIR)/in
	python3 scripts/eco_cut.py --old $(@ECO@_OLD_NETLIST) --new $(@ECO@_NETLIST) \
	    --old-out $(@ECO@_DIFF_DIR)/in/old.v --new-out $(@ECO@_DIFF_DIR)/in/new.v
	echo "$$eco_diff_job" > $(@ECO@_DIFF_DIR)/job.yaml
	cd "$$(readlink -f $(@ECO@_DIFF_DIR))" && ($(call eco_diff_command,job.yaml)) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	mkdir -p $(@ECO@_DIFF_DIR).tmp
	python3 scripts/eco_diff.py --old $(@ECO@_OLD_NETLIST) --new $(@ECO@_NETLIST) --layout $(@ECO@_BASE)/6_final.v \
	    $(addprefix --liberty ,$(IHP_SLOW_LIBS)) --equivalence $(@ECO@_DIFF_DIR)/report.json --prefix $(@ECO@_NAME) \
	    --out $(@ECO@_DIFF_DIR).tmp
	mv $(@ECO@_DIFF_DIR).tmp/* $(@ECO@_DIFF_DIR)/
	rmdir $(@ECO@_DIFF_DIR).tmp
	cat $(@ECO@_DIFF_DIR)/summary.txt

@eco@-diff: $(@ECO@_CHANGES)

# the change on the routed base layout, a database after each step
@ECO@_FLOW_WORK := $(FLOW_ROOT)/$(@ECO@_DIR)/flow
@ECO@_PATCH_RESULTS := $(@ECO@_FLOW_WORK)/results/ihp-sg13g2/$(TOP)/patch
@ECO@_RESULTS := $(@ECO@_FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
@ECO@_LOGS := $(@ECO@_FLOW_WORK)/logs/ihp-sg13g2/$(TOP)
@ECO@_REPORTS := $(@ECO@_FLOW_WORK)/reports/ihp-sg13g2/$(TOP)
@ECO@_SDC := $(abspath $(@ECO@_TREE))/constraints/$(TOP).sdc
@ECO@_SETUP_MARGIN ?= 0.05
@ECO@_PLACE_DENSITY := 0.9
@ECO@_FLOW_MAKE = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(@ECO@_FLOW_WORK) NUM_CORES=$(ECO_THREADS) \
	FLOW_NETLIST=$(abspath $(@ECO@_NETLIST)) FLOW_SDC=$(@ECO@_SDC) FLOW_LIBS=$(FLOW_LIBS) $(FLOW_TOOL_VARS) \
	CORNER_CAP_SCALE="$(FLOW_CAP_SCALE)"
@ECO@_STEP = $(@ECO@_FLOW_MAKE) FLOW_VARIANT=patch run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_$(1).tcl RUN_LOG_NAME_STEM=eco_$(2) \
	ECO_START=$(@ECO@_BASE)/6_final.odb ECO_CHANGES=$(abspath $(@ECO@_CHANGES)) ECO_PLACE_DENSITY=$(@ECO@_PLACE_DENSITY) \
	ECO_NAME=$(@ECO@_NAME) $(@ECO@_FLOW_OPTIONS) \
	ECO_TOUCHED=$(@ECO@_PATCH_RESULTS)/eco_touched.txt ECO_NEW_CELLS=$(@ECO@_PATCH_RESULTS)/eco_new_cells.txt \
	ECO_PLACE_TOUCHED=$(@ECO@_PATCH_RESULTS)/eco_place_touched.txt ECO_PLACE_CELLS=$(@ECO@_PATCH_RESULTS)/eco_place_cells.txt \
	ECO_EDIT_DB=$(@ECO@_PATCH_RESULTS)/eco_1_edit.odb ECO_PLACE_DB=$(@ECO@_PATCH_RESULTS)/eco_2_place.odb \
	ECO_ROUTE_DB=$(@ECO@_PATCH_RESULTS)/eco_3_route.odb ECO_ROUTE_DRC=$(@ECO@_REPORTS)/patch/eco_route_drc.rpt \
	ECO_TIMING_DB=$(@ECO@_PATCH_RESULTS)/6_final.odb ECO_TIMING_DRC=$(@ECO@_REPORTS)/patch/5_route_drc.rpt \
	ECO_TIMING_METRICS=$(@ECO@_LOGS)/patch/5_2_route.json \
	ECO_SETUP_MARGIN=$(@ECO@_SETUP_MARGIN) ECO_ROUTED_REPAIR=$(ECO_ROUTED_REPAIR) \
	> /dev/null

$(@ECO@_PATCH_RESULTS)/eco_1_edit.odb: $(@ECO@_CHANGES) $(@ECO@_BASE_TARGET) flow/eco_edit.tcl flow/config.mk
	rm -rf $(@ECO@_PATCH_RESULTS) $(@ECO@_LOGS)/patch $(@ECO@_REPORTS)/patch
	$(call @ECO@_STEP,edit,1_edit) || { tail -n 20 $(@ECO@_LOGS)/patch/eco_1_edit.log; exit 1; }
	grep '^eco:' $(@ECO@_LOGS)/patch/eco_1_edit.log

# the constraints that placement, repair and the final report read, by content: an exception that
# synthesis leaves out of its reading changes no netlist, but must place and repair the change again
$(@ECO@_DIR)/sdc.stamp: $(@ECO@_TREE)/done FORCE
	$(call write_stamp,$@,$(@ECO@_SDC),constraints)

$(@ECO@_PATCH_RESULTS)/eco_2_place.odb: $(@ECO@_PATCH_RESULTS)/eco_1_edit.odb flow/eco_place.tcl flow/eco_clock.tcl $(ECO_PLACE_REPAIR) \
		$(@ECO@_DIR)/sdc.stamp
	$(call @ECO@_STEP,place,2_place) || { tail -n 20 $(@ECO@_LOGS)/patch/eco_2_place.log; exit 1; }
	grep '^eco:' $(@ECO@_LOGS)/patch/eco_2_place.log

$(@ECO@_PATCH_RESULTS)/eco_3_route.odb: $(@ECO@_PATCH_RESULTS)/eco_2_place.odb flow/eco_route.tcl
	mkdir -p $(@ECO@_REPORTS)/patch
	$(call @ECO@_STEP,route,3_route) || { tail -n 20 $(@ECO@_LOGS)/patch/eco_3_route.log; exit 1; }
	grep '^eco:' $(@ECO@_LOGS)/patch/eco_3_route.log

$(@ECO@_PATCH_RESULTS)/6_final.odb: $(@ECO@_PATCH_RESULTS)/eco_3_route.odb flow/eco_timing.tcl $(ECO_ROUTED_REPAIR)
	$(call @ECO@_STEP,timing,4_timing) || { tail -n 20 $(@ECO@_LOGS)/patch/eco_4_timing.log; exit 1; }
	grep -e '^eco:' $(ECO_TIMING_LINES) $(@ECO@_LOGS)/patch/eco_4_timing.log

@eco@-edit: $(@ECO@_PATCH_RESULTS)/eco_1_edit.odb
@eco@-place: $(@ECO@_PATCH_RESULTS)/eco_2_place.odb
@eco@-route: $(@ECO@_PATCH_RESULTS)/eco_3_route.odb
@eco@-timing: $(@ECO@_PATCH_RESULTS)/6_final.odb

# the base release's repair stage and final report on the changed layout
$(@ECO@_RESULTS)/6_final.gds: $(@ECO@_PATCH_RESULTS)/6_final.odb eco/repair.tcl flow/corner_spef.tcl flow/cut_resistance.tcl \
		flow/final_report.tcl flow/config.mk $(if $(@ECO@_REPAIR_OPTIONS),$(ECO_SETUP_REPAIR_HOOK)) $(@ECO@_REPAIR_FILES)
	rm -rf $(@ECO@_RESULTS) $(@ECO@_LOGS)/eco
	$(@ECO@_FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(@ECO@_PATCH_RESULTS) $(@ECO@_REPAIR_OPTIONS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/repair.tcl \
	    RUN_LOG_NAME_STEM=7_eco > /dev/null || { tail -n 20 $(@ECO@_LOGS)/eco/7_eco.log; exit 1; }
	grep -e 'FLW-095' -e '^eco:' $(@ECO@_LOGS)/eco/7_eco.log
	if [ ! -e $(@ECO@_RESULTS)/6_1_fill.odb ]; then \
	    cp $(@ECO@_PATCH_RESULTS)/6_final.odb $(@ECO@_RESULTS)/6_1_fill.odb; \
	    cp $(@ECO@_BASE)/6_final.sdc $(@ECO@_RESULTS)/6_1_fill.sdc; \
	fi
	cp $(@ECO@_RESULTS)/6_1_fill.sdc $(@ECO@_RESULTS)/6_final.sdc
	$(@ECO@_FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds > $(@ECO@_LOGS)/eco/final.log 2>&1 || { tail -n 20 $(@ECO@_LOGS)/eco/final.log; exit 1; }

@eco@-repair: $(@ECO@_RESULTS)/6_final.gds

# density fill
@ECO@_FILL_GDS := $(@ECO@_RESULTS)/6_final_fill.gds

$(@ECO@_FILL_GDS): $(@ECO@_RESULTS)/6_final.gds flow/density_fill.py
	FILL_INPUT=$< FILL_OUTPUT=$(@ECO@_RESULTS)/6_final_fill.tmp.gds $(FLOW_KLAYOUT) -b -r flow/density_fill.py \
	    > $(@ECO@_RESULTS)/fill.log 2>&1 || (tail -20 $(@ECO@_RESULTS)/fill.log; exit 1)
	mv $(@ECO@_RESULTS)/6_final_fill.tmp.gds $@
	grep '^density_fill' $(@ECO@_RESULTS)/fill.log

@eco@-fill: $(@ECO@_FILL_GDS)
@eco@-layout: @eco@-fill

# the changed layout's netlist, chains stitched, against the patched rtl
@ECO@_EQUIV_DIR := $(@ECO@_DIR)/equiv

.PHONY: @eco@-equiv
@eco@-equiv: $(@ECO@_RESULTS)/6_final.gds $(@ECO@_NETLIST)
	rm -rf $(@ECO@_EQUIV_DIR)
	mkdir -p $(@ECO@_EQUIV_DIR)/in
	$(call drop_scan_out,$(@ECO@_RESULTS)/6_final.v,$(@ECO@_EQUIV_DIR)/in/net.v)
	cp -r $(@ECO@_SYNTH_DIR)/run/stages $(@ECO@_EQUIV_DIR)/in/stages
	(cd $(@ECO@_TREE) && $(call synth_ref_command,$(abspath $(@ECO@_EQUIV_DIR))/in/ref.v,$(IHP_SLOW_LIBS),scan_out)) \
	    > $(@ECO@_EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(@ECO@_EQUIV_DIR)/ref.log; exit 1; }
	echo "$$equiv_scan_job" > $(@ECO@_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(@ECO@_EQUIV_DIR))" && $(call equiv_command,job.yaml)

# sky130 reference of the patched rtl, for the cross-kit comparison
@ECO@_SYNTH_SKY130_DIR := $(@ECO@_DIR)/synth_sky130
@ECO@_SKY130_NETLIST := $(@ECO@_SYNTH_SKY130_DIR)/$(TOP).v

$(@ECO@_SYNTH_SKY130_DIR)/inputs.stamp: $(@ECO@_TREE)/done FORCE
	$(call write_stamp,$@,$(shell find $(@ECO@_TREE) -type f ! -name done ! -name patched | LC_ALL=C sort) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(call eco_synth_command,sky130,tree,run))

$(@ECO@_SYNTH_SKY130_DIR)/run/done: $(@ECO@_SYNTH_SKY130_DIR)/inputs.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	($(call eco_synth_command,sky130,$(@ECO@_TREE),$(@D))) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/area.txt
	touch $@

$(@ECO@_SKY130_NETLIST): $(@ECO@_SYNTH_SKY130_DIR)/run/done
	$(call copy_if_changed,$(@ECO@_SYNTH_SKY130_DIR)/run/$(TOP).v,$@)

.PHONY: @eco@-synth-sky130
@eco@-synth-sky130: $(@ECO@_SKY130_NETLIST)

# the project's own checks on the changed layout, as for 1.0
@ECO@_CHECKS_DIR := $(@ECO@_DIR)/checks
@ECO@_VIEWS := $(@ECO@_DIR)/views
@ECO@_NETLIST_FINAL := $(@ECO@_RESULTS)/6_final.v
@ECO@_PROJECT_CHECKS := @eco@-flow-reports @eco@-flow-check @eco@-scan-sim @eco@-equiv @eco@-reset-sim @eco@-cross-kit \
    @eco@-cross-kit-reach @eco@-port-record @eco@-views @eco@-integration-figures

.PHONY: $(@ECO@_PROJECT_CHECKS) @eco@-checks
@eco@-flow-reports: | build
	python3 scripts/check_flow.py --stage final --results $(@ECO@_RESULTS) --reports $(@ECO@_REPORTS)/patch \
	    --logs $(@ECO@_LOGS)/eco --route-logs $(@ECO@_LOGS)/patch --sdc $(@ECO@_SDC) --openroad $(FLOW_OPENROAD) \
	    --pending-key @eco@-flow --out $(@ECO@_CHECKS_DIR)/flow_reports

@eco@-flow-check: $(@ECO@_FILL_GDS)
	FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(@ECO@_RESULTS)/6_final.def \
	    $(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_DEF=$(@ECO@_RESULTS)/6_final.def $(FLOW_OPENROAD) -exit -no_init scripts/check_tm2_spacing.tcl
	CHECK_GDS=$(@ECO@_FILL_GDS) $(FLOW_KLAYOUT) -b -r scripts/check_tm2_spacing_gds.py

# the chain lengths are those that the edit printed after restitching
@eco@-scan-sim: $(@ECO@_RESULTS)/6_final.gds | build
	python3 scripts/scan_sim/run.py --simulate '$(checks_simulate)' --out $(@ECO@_CHECKS_DIR)/scan_sim \
	    --netlist $(@ECO@_NETLIST_FINAL) --stitch-log $(@ECO@_LOGS)/patch/eco_1_edit.log

# the file lists of the copy name their sources from its root
@eco@-reset-sim: $(@ECO@_RESULTS)/6_final.gds | build
	failed=0; \
	(cd $(@ECO@_TREE) && python3 $(CURDIR)/scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp \
	    --rtl rtl/files_ihp.f --out $(abspath $(@ECO@_CHECKS_DIR))/reset_rtl) || failed=1; \
	python3 scripts/reset_sim/run.py --simulate '$(checks_simulate)' --kit ihp --netlist $(@ECO@_NETLIST_FINAL) \
	    --out $(@ECO@_CHECKS_DIR)/reset_netlist || failed=1; \
	[ $$failed -eq 0 ]

# the workload with the cases of the release (1.1's close-tone pairs, and 1.2's guard, matching and
# frame cases), whose reach @eco@-cross-kit-reach measures
@eco@-cross-kit: $(@ECO@_SKY130_NETLIST) $(@ECO@_RESULTS)/6_final.gds | build
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(@ECO@_CHECKS_DIR)/cross_kit \
	    $(@ECO@_CROSS_KIT_OPTIONS) --reference sky130=$(@ECO@_SKY130_NETLIST) --candidate ihp=$(@ECO@_NETLIST_FINAL)

# the same workload on a copy of the patched RTL that prints the changed logic's decisions: for 1.1
# it must reach a match where 1.1's rule and 1.0's differ (R29) and a carrier kept from a slot by
# one under 8 carriers away (R28); for 1.2 a guard stop and restart, a replacement or match in
# place, and a frame aligned after a dense closing symbol
@ECO@_REACH_DIR := $(@ECO@_DIR)/reach
.PHONY: @eco@-cross-kit-reach
@eco@-cross-kit-reach: @eco@-tree | build
	python3 $(@ECO@_REACH_SCRIPT) prepare $(@ECO@_TREE) $(@ECO@_REACH_DIR)/rtl_copy
	python3 scripts/cross_kit/run.py --simulate '$(checks_simulate)' --out $(@ECO@_REACH_DIR)/cross_kit \
	    $(@ECO@_CROSS_KIT_OPTIONS) --reference ihp=$(@ECO@_REACH_DIR)/rtl_copy/files_ihp.f --candidate ihp=$(@ECO@_REACH_DIR)/rtl_copy/files_ihp.f
	python3 $(@ECO@_REACH_SCRIPT) report $(@ECO@_REACH_DIR)/cross_kit/reference/simulation.log

@eco@-port-record: $(@ECO@_SKY130_NETLIST) $(@ECO@_FILL_GDS)
	mkdir -p $(@ECO@_CHECKS_DIR)
	python3 scripts/port_record.py --sky130-netlist $(@ECO@_SKY130_NETLIST) --ihp-netlist $(@ECO@_NETLIST_FINAL) \
	    --ihp-def $(@ECO@_RESULTS)/6_final.def --ihp-gds $(@ECO@_FILL_GDS) --out $(@ECO@_CHECKS_DIR)/port_record.rst

@eco@-integration-figures: $(@ECO@_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory integration-figures INTEGRATION_RESULTS=$(@ECO@_RESULTS) \
	    INTEGRATION_OUT=$(abspath $(@ECO@_DIR))/integration

@eco@-checks: | build
	@mkdir -p $(@ECO@_CHECKS_DIR)
	@$(call steps,$(@ECO@_CHECKS_DIR)); \
	for check in $(@ECO@_PROJECT_CHECKS); do step $$check $(MAKE) --no-print-directory $$check; done; \
	$(call close_steps,$(@ECO@_CHECKS_DIR))

# hand-off views of the changed layout, each in a session of its own, with the same scripts as 1.0's
@eco@_view = FLOW_DB=$(@ECO@_RESULTS)/6_final.odb DESIGN_NAME=$(TOP) SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	VIEW_SPEF=$(@ECO@_RESULTS)/6_final.spef $(2) $(FLOW_PNR) -exit -no_init flow/$(1) \
	> $(@ECO@_VIEWS)/$(3).log 2>&1 || (tail -20 $(@ECO@_VIEWS)/$(3).log; exit 1)

@eco@-views: $(@ECO@_FILL_GDS)
	mkdir -p $(@ECO@_VIEWS)
	cp $(@ECO@_FILL_GDS) $(@ECO@_VIEWS)/$(TOP).gds
	$(call @eco@_view,view_lef.tcl,VIEW_OUT=$(abspath $(@ECO@_VIEWS))/$(TOP).lef,lef)
	sed -e '/^set_driving_cell/d' $(@ECO@_SDC) > $(@ECO@_VIEWS)/model.sdc
	$(foreach corner,$(FLOW_CORNERS),$(call @eco@_view,view_liberty.tcl,VIEW_CORNER=$(corner) \
	    VIEW_SPEF=$(@ECO@_RESULTS)/6_final$(if $(filter typ,$(corner)),,_$(corner)).spef VIEW_SDC=$(abspath $(@ECO@_VIEWS))/model.sdc \
	    VIEW_OUT=$(abspath $(@ECO@_VIEWS))/$(TOP)_$(corner).lib,liberty_$(corner)) && ) true
	cp $(@ECO@_NETLIST_FINAL) $(@ECO@_VIEWS)/$(TOP).v
	cp $(@ECO@_RESULTS)/6_final.spef $(@ECO@_VIEWS)/$(TOP)_typ.spef
	cp $(@ECO@_RESULTS)/6_final_slow.spef $(@ECO@_VIEWS)/$(TOP)_slow.spef
	cp $(@ECO@_RESULTS)/6_final_fast.spef $(@ECO@_VIEWS)/$(TOP)_fast.spef
	$(foreach mode,$(FLOW_MODES),$(call @eco@_view,view_sdc.tcl,VIEW_SDC=$(@ECO@_TREE)/constraints/$(notdir $(FLOW_MODE_SDC_$(mode))) \
	    VIEW_OUT=$(abspath $(@ECO@_VIEWS))/$(TOP)_$(mode).sdc,sdc_$(mode)) && ) true
	VIEWS_DIR=$(abspath $(@ECO@_VIEWS)) openroad -exit -no_init -threads 4 scripts/views_readback.tcl > $(@ECO@_VIEWS)/readback.log 2>&1 \
	    || { grep '^views' $(@ECO@_VIEWS)/readback.log; exit 1; }
	grep '^views' $(@ECO@_VIEWS)/readback.log
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(@ECO@_VIEWS)/$(TOP).gds"); \
	    top = layout.top_cell(); print("views: GDS top cell", top.name, "of", layout.cells(), "cells,", top.bbox().width() * layout.dbu, "x", top.bbox().height() * layout.dbu, "um")' \
	    | tee -a $(@ECO@_VIEWS)/readback.log

# sign-off of the changed layout, and its release bars when nothing is open
@ECO@_SIGNOFF_DIR = $(SIGNOFF_DIR)/$(TOP)_@eco@

.PHONY: @eco@-signoff @eco@-signoff-release
@eco@-signoff: | build
	$(SIGNOFF) run $(@ECO@_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(@ECO@_SIGNOFF_DIR)

@eco@-signoff-release: | build
	@verdict=$$(python3 -c 'import json; print(json.load(open("$(@ECO@_SIGNOFF_DIR)/report.json"))["verdict"])'); \
	if [ "$$verdict" = "PASS" ]; then \
	    $(SIGNOFF) run $(@ECO@_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release_@eco@; \
	else \
	    echo "release not run: the whole sign-off of the change ended $$verdict"; exit 1; \
	fi

# the except list of [frozen] in the sign-off configuration, from the start and final DEF
.PHONY: @eco@-frozen
@eco@-frozen: $(@ECO@_RESULTS)/6_final.gds
	python3 scripts/eco_frozen.py --start $(@ECO@_BASE)/6_final.def --final $(@ECO@_RESULTS)/6_final.def \
	    --out $(@ECO@_DIR)/frozen_except.toml
	@echo "copy $(@ECO@_DIR)/frozen_except.toml into [frozen] of $(@ECO@_CONFIG)"

# picture of the change on the base layout
.PHONY: @eco@-image
@eco@-image: $(@ECO@_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen START_DEF=$(@ECO@_BASE)/6_final.def FINAL_DEF=$(@ECO@_RESULTS)/6_final.def \
	    CELL_LEF=$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef SRAM_LEF=$(IHP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    IMAGE=$(@ECO@_DIR)/eco_change.png $(FLOW_KLAYOUT) -zz -r scripts/eco_image.py
endef

# the template is taken as written, so that its recipes read as plain make
change_release_rules = $(eval $(subst @ECO@,$(2),$(subst @eco@,$(1),$(value change_release))))

# release 1.1: eco/patches on the routed 1.0 layout after its repair stage
# (runs/eco_change.png is eco-image's output, copied by hand)
ECO_PATCHES ?= eco/patches
ECO_DIR := build/eco
ECO_DESIGN := eco/design.json
ECO_BASE := $(FLOW_ECO)
ECO_BASE_TARGET := $(FLOW_ECO)/6_final.odb
ECO_OLD_NETLIST := $(SYNTH_DIR)/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_CROSS_KIT_OPTIONS := --close-tones
ECO_REACH_SCRIPT := scripts/eco_reach.py
ECO_NAME := eco
ECO_FLOW_OPTIONS :=
$(call change_release_rules,eco,ECO)

# release 1.2: 1.1's patches and then its own on the routed 1.1 layout after its repair stage
ECO2_PATCHES ?= eco/patches eco/patches_1_2
ECO2_DIR := build/eco2
ECO2_DESIGN := eco/design_1_2.json
ECO2_BASE := $(ECO_RESULTS)
ECO2_BASE_TARGET := $(ECO_RESULTS)/6_final.gds
ECO2_OLD_NETLIST := $(ECO_NETLIST)
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_CROSS_KIT_OPTIONS := --close-tones --guard-cases
ECO2_REACH_SCRIPT := scripts/eco2_reach.py
# the new nets' extracted wire capacitance over the placement's estimate, on the first 1.2 route
ECO2_WIRE_CAP_SCALE := 1.29
ECO2_NAME := eco2
# a new leaf's flops lie within this distance (um) of the group's first
ECO2_LEAF_RADIUS := 250
# the repair stage repairs setup to this margin (ns), against all exceptions of the constraints
ECO2_REPAIR_OPTIONS := ECO_SETUP_REPAIR=0.02 ECO_SETUP_REPAIR_HOOK=$(ECO_SETUP_REPAIR_HOOK) ECO_GATE_BUFFER=sg13g2_buf_2
ECO2_FLOW_OPTIONS := ECO_CLOCK_LEAVES="$(ECO_NAME)_clock_leaf_* $(ECO2_NAME)_clock_leaf_*" \
    ECO_WIRE_CAP_SCALE=$(ECO2_WIRE_CAP_SCALE) ECO_PLACE_REPAIR=$(ECO_PLACE_REPAIR) ECO_PLACE_TIMING_DRIVEN=1 \
    ECO_LEAF_RADIUS=$(ECO2_LEAF_RADIUS)
$(call change_release_rules,eco2,ECO2)

# release 1.3: the patches of 1.1 and 1.2 and then its own on the routed 1.2 layout after its repair stage
ECO3_PATCHES ?= eco/patches eco/patches_1_2 eco/patches_1_3
ECO3_DIR := build/eco3
ECO3_DESIGN := eco/design_1_3.json
ECO3_BASE := $(ECO2_RESULTS)
ECO3_BASE_TARGET := $(ECO2_RESULTS)/6_final.gds
ECO3_OLD_NETLIST := $(ECO2_NETLIST)
ECO3_CONFIG := signoff/$(TOP)_eco3.toml
ECO3_CROSS_KIT_OPTIONS := --close-tones --guard-cases
ECO3_REACH_SCRIPT := scripts/eco2_reach.py
ECO3_NAME := eco3
# the repair stage aims further above 0 than 1.2's, since the final report reads its clock gates about 0.05 ns worse,
# and sizes up the buffers of the raw resets' paths through the scan bypass, which only the shift mode times
ECO3_REPAIR_OPTIONS := ECO_SETUP_REPAIR=0.06 ECO_SETUP_REPAIR_HOOK=$(ECO_SETUP_REPAIR_HOOK) ECO_GATE_BUFFER=sg13g2_buf_2 \
    ECO_RESET_REPAIR=0.05 ECO_RESET_BUFFER=sg13g2_buf_2
ECO3_FLOW_OPTIONS := ECO_CLOCK_LEAVES="$(ECO_NAME)_clock_leaf_* $(ECO2_NAME)_clock_leaf_* $(ECO3_NAME)_clock_leaf_*" \
    ECO_WIRE_CAP_SCALE=$(ECO2_WIRE_CAP_SCALE) ECO_PLACE_REPAIR=$(ECO_PLACE_REPAIR) ECO_PLACE_TIMING_DRIVEN=1 \
    ECO_LEAF_RADIUS=$(ECO2_LEAF_RADIUS)
$(call change_release_rules,eco3,ECO3)

# release 1.4: the patches of 1.1 to 1.3 and then its own on the routed 1.3 layout after its repair stage
ECO4_PATCHES ?= eco/patches eco/patches_1_2 eco/patches_1_3 eco/patches_1_4
ECO4_DIR := build/eco4
ECO4_DESIGN := eco/design_1_4.json
ECO4_BASE := $(ECO3_RESULTS)
ECO4_BASE_TARGET := $(ECO3_RESULTS)/6_final.gds
ECO4_OLD_NETLIST := $(ECO3_NETLIST)
ECO4_CONFIG := signoff/$(TOP)_eco4.toml
ECO4_CROSS_KIT_OPTIONS := --close-tones --guard-cases --fine-cases
ECO4_REACH_SCRIPT := scripts/eco4_reach.py
ECO4_NAME := eco4
ECO4_REPAIR_OPTIONS := $(ECO3_REPAIR_OPTIONS)
ECO4_FLOW_OPTIONS := ECO_CLOCK_LEAVES="$(ECO_NAME)_clock_leaf_* $(ECO2_NAME)_clock_leaf_* $(ECO3_NAME)_clock_leaf_* $(ECO4_NAME)_clock_leaf_*" \
    ECO_WIRE_CAP_SCALE=$(ECO2_WIRE_CAP_SCALE) ECO_PLACE_REPAIR=$(ECO_PLACE_REPAIR) ECO_PLACE_TIMING_DRIVEN=1 \
    ECO_LEAF_RADIUS=$(ECO2_LEAF_RADIUS)
$(call change_release_rules,eco4,ECO4)

# release 1.5: the patches of 1.1 to 1.4 and then its own on the routed 1.4 layout after its repair stage
ECO5_PATCHES ?= eco/patches eco/patches_1_2 eco/patches_1_3 eco/patches_1_4 eco/patches_1_5
ECO5_DIR := build/eco5
ECO5_DESIGN := eco/design_1_5.json
ECO5_BASE := $(ECO4_RESULTS)
ECO5_BASE_TARGET := $(ECO4_RESULTS)/6_final.gds
ECO5_OLD_NETLIST := $(ECO4_NETLIST)
ECO5_CONFIG := signoff/$(TOP)_eco5.toml
ECO5_CROSS_KIT_OPTIONS := --close-tones --guard-cases --fine-cases --resume-cases
ECO5_REACH_SCRIPT := scripts/eco5_reach.py
ECO5_NAME := eco5
# the repair stage of 1.3, and a buffer at the driver of the wire on the last setup miss of the first
# 1.5 layout (tools/eco5_setup_repair.tcl)
ECO5_REPAIR_FILES := $(ECO5_SETUP_REPAIR_HOOK)
ECO5_REPAIR_OPTIONS := ECO_SETUP_REPAIR=0.06 ECO_SETUP_REPAIR_HOOK=$(ECO5_SETUP_REPAIR_HOOK) ECO_GATE_BUFFER=sg13g2_buf_2 \
    ECO_RESET_REPAIR=0.05 ECO_RESET_BUFFER=sg13g2_buf_2 ECO_SPLIT="eco2_151280 eco2_181489/B1" ECO_SPLIT_BUFFER=sg13g2_buf_4
ECO5_FLOW_OPTIONS := ECO_CLOCK_LEAVES="$(ECO_NAME)_clock_leaf_* $(ECO2_NAME)_clock_leaf_* $(ECO3_NAME)_clock_leaf_* $(ECO4_NAME)_clock_leaf_* $(ECO5_NAME)_clock_leaf_*" \
    ECO_WIRE_CAP_SCALE=$(ECO2_WIRE_CAP_SCALE) ECO_PLACE_REPAIR=$(ECO_PLACE_REPAIR) ECO_PLACE_TIMING_DRIVEN=1 \
    ECO_LEAF_RADIUS=$(ECO2_LEAF_RADIUS)
$(call change_release_rules,eco5,ECO5)
