FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/pyrite_aci.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/pyrite_aci.sdc
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pyrite_aci/base
FLOW_RUN ?= $(FLOW_WORK)/reports/run
FLOW_OPENROAD ?= openroad
FLOW_KLAYOUT ?= klayout

# sign-off extracts once and scales the wire capacitance by these at its corners
FLOW_CAP_SCALE := slow 1.12 typ 1.0 fast 0.88

# the synthesized netlist stands in for the flow's own synthesis
FLOW_MAKE = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_LIBS=$(FLOW_LIBS) $(FLOW_TOOL_VARS) \
	CORNER_CAP_SCALE="$(FLOW_CAP_SCALE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# the sram views give their outputs a max_capacitance of 6.4e-14 in a library counted in pF, which
# no wire meets; their load tables end at 0.064 pF, so the flow's copies take that as the limit
FLOW_LIBS := $(FLOW_WORK)/lib
FLOW_SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
	$(FLOW_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
$(FLOW_LIBS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# a stage's layout as DEF too, for the checks and pictures
flow_def = test $(FLOW_RESULTS)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb || \
	FLOW_DB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
	$(FLOW_PNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_WORK)/logs/$(1)_def.log

.PHONY: flow-floorplan flow-place flow-place-report flow-cts flow-cts-report flow-grt flow-route flow-final flow-eco flow-route-report flow-check flow-check-final flow-clean
flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SRAM_LIBS)
	$(FLOW_MAKE) floorplan
	$(call flow_def,2_floorplan)

flow-place: flow-floorplan
	$(FLOW_MAKE) place
	$(call flow_def,3_1_place_gp_skip_io)
	$(call flow_def,3_place)

flow-cts: flow-place
	$(FLOW_MAKE) cts
	$(call flow_def,4_cts)

flow-grt: flow-cts
	$(FLOW_MAKE) grt

flow-route: flow-grt
	$(FLOW_MAKE) route

# the flow's finish target merges the GDS again on every call, so the merge runs here only when
# the final DEF is newer, and readers of the GDS never meet a half-written file
flow-final: flow-route
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc
	test $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/6_final.def || $(FLOW_MAKE) do-gds

# eco on the routed layout, a variant of its own under the flow's final names, so that the
# flow's final report and merge serve it; with nothing to repair, the routed layout is copied through
FLOW_ECO := $(FLOW_WORK)/results/ihp-sg13g2/pyrite_aci/eco
FLOW_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(FLOW_RESULTS)

flow-eco: flow-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_ECO)/6_final.gds

$(FLOW_ECO)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/eco/repair.tcl $(FLOW_ROOT)/flow/corner_spef.tcl \
		$(FLOW_ROOT)/flow/cut_resistance.tcl $(FLOW_ROOT)/flow/final_report.tcl $(FLOW_ROOT)/flow/config.mk
	rm -rf $(FLOW_ECO)
	$(FLOW_ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=7_eco
	if [ -e $(FLOW_ECO)/6_1_fill.odb ]; then \
		cp $(FLOW_ECO)/6_1_fill.sdc $(FLOW_ECO)/6_final.sdc; \
		$(FLOW_ECO_MAKE) do-6_report do-gds; \
	else \
		cp $(addprefix $(FLOW_RESULTS)/6_final,.odb .def .v .sdc .spef .gds) $(FLOW_ECO)/; \
	fi

# fill for the kit's density rules, added to the final GDS alone, in its top cell
FLOW_FILL_GDS := $(FLOW_ECO)/6_final_fill.gds

.PHONY: flow-fill
flow-fill: flow-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_FILL_GDS)

$(FLOW_FILL_GDS): $(FLOW_ECO)/6_final.gds $(FLOW_ROOT)/flow/density_fill.py
	FILL_INPUT=$< FILL_OUTPUT=$(FLOW_ECO)/6_final_fill.tmp.gds $(FLOW_KLAYOUT) -b -r $(FLOW_ROOT)/flow/density_fill.py \
		> $(FLOW_ECO)/fill.log 2>&1 || (tail -20 $(FLOW_ECO)/fill.log; exit 1)
	mv $(FLOW_ECO)/6_final_fill.tmp.gds $@
	grep '^density_fill' $(FLOW_ECO)/fill.log

# hand-off views from the final layout, each in a session of its own
FLOW_VIEWS := $(FLOW_WORK)/views
FLOW_CORNERS := slow typ fast
FLOW_MODES := func shift
FLOW_MODE_SDC_func := $(FLOW_ROOT)/constraints/pyrite_aci.sdc
FLOW_MODE_SDC_shift := $(FLOW_ROOT)/constraints/pyrite_aci_shift.sdc
flow_view = FLOW_DB=$(FLOW_ECO)/6_final.odb DESIGN_NAME=pyrite_aci SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	VIEW_SPEF=$(FLOW_ECO)/6_final.spef $(2) $(FLOW_PNR) -exit -no_init $(FLOW_ROOT)/flow/$(1) \
	> $(FLOW_VIEWS)/$(3).log 2>&1 || (tail -20 $(FLOW_VIEWS)/$(3).log; exit 1)

.PHONY: flow-gds flow-lef flow-liberty flow-netlist flow-spef flow-sdc
flow-gds: flow-fill
	mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_FILL_GDS) $(FLOW_VIEWS)/pyrite_aci.gds

flow-lef: flow-eco
	mkdir -p $(FLOW_VIEWS)
	$(call flow_view,view_lef.tcl,VIEW_OUT=$(FLOW_VIEWS)/pyrite_aci.lef,lef)

# the port drivers are the integrator's, so the timing models are written without them
flow-liberty: flow-eco
	mkdir -p $(FLOW_VIEWS)
	sed -e '/^set_driving_cell/d' $(FLOW_MODE_SDC_func) > $(FLOW_VIEWS)/model.sdc
	$(foreach corner,$(FLOW_CORNERS),$(call flow_view,view_liberty.tcl,VIEW_CORNER=$(corner) \
		VIEW_SPEF=$$(test -f $(FLOW_ECO)/6_final_$(corner).spef && echo $(FLOW_ECO)/6_final_$(corner).spef || echo $(FLOW_ECO)/6_final.spef) \
		VIEW_SDC=$(FLOW_VIEWS)/model.sdc VIEW_OUT=$(FLOW_VIEWS)/pyrite_aci_$(corner).lib,liberty_$(corner)) && ) true

flow-netlist: flow-eco
	mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_ECO)/6_final.v $(FLOW_VIEWS)/pyrite_aci.v

# the typical corner takes the nominal extraction, slow and fast their scaled ones
flow-spef: flow-eco
	mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_ECO)/6_final.spef $(FLOW_VIEWS)/pyrite_aci_typ.spef
	cp $(FLOW_ECO)/6_final_slow.spef $(FLOW_VIEWS)/pyrite_aci_slow.spef
	cp $(FLOW_ECO)/6_final_fast.spef $(FLOW_VIEWS)/pyrite_aci_fast.spef

flow-sdc: flow-eco
	mkdir -p $(FLOW_VIEWS)
	$(foreach mode,$(FLOW_MODES),$(call flow_view,view_sdc.tcl,VIEW_SDC=$(FLOW_MODE_SDC_$(mode)) \
		VIEW_OUT=$(FLOW_VIEWS)/pyrite_aci_$(mode).sdc,sdc_$(mode)) && ) true

# timing at the slow corner, congestion and picture of a stage
flow_report = FLOW_ROOT=$(FLOW_ROOT) FLOW_DB=$(FLOW_RESULTS)/$(1).odb FLOW_SDC=$(FLOW_SDC) FLOW_REPORT=$(FLOW_RUN) \
	FLOW_STAGE=$(2) FLOW_TREE=$(3) SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	$(FLOW_PNR) -exit -no_init -threads 8 $(FLOW_ROOT)/flow/report.tcl \
	> $(FLOW_RUN)/$(2)_report.log 2>&1 || (tail -20 $(FLOW_RUN)/$(2)_report.log; exit 1)

flow-place-report: flow-place
	mkdir -p $(FLOW_RUN)
	$(call flow_report,3_place,place,0)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_IMAGE=$(FLOW_RUN)/placed.png \
		$(FLOW_KLAYOUT) -zz -r $(FLOW_ROOT)/flow/image.py

flow-cts-report: flow-cts
	mkdir -p $(FLOW_RUN)
	$(call flow_report,4_cts,cts,1)

# final timing at each corner in a session of its own, as sign-off times it, pictures of the
# layout and of the global route's congestion
flow_route_report = FLOW_ROOT=$(FLOW_ROOT) FLOW_DB=$(FLOW_ECO)/6_final.odb FLOW_SPEF=$(FLOW_ECO)/6_final.spef \
	FLOW_SDC=$(FLOW_SDC) FLOW_REPORT=$(FLOW_RUN) FLOW_STAGE=final FLOW_CORNER=$(1) \
	CORNER_CAP_SCALE="$(FLOW_CAP_SCALE)" \
	SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	$(FLOW_PNR) -exit -no_init -threads 8 $(FLOW_ROOT)/flow/route_report.tcl \
	> $(FLOW_RUN)/final_$(1)_report.log 2>&1 || (tail -20 $(FLOW_RUN)/final_$(1)_report.log; exit 1)

flow-route-report: flow-eco
	mkdir -p $(FLOW_RUN)
	$(foreach corner,$(FLOW_CORNERS),$(call flow_route_report,$(corner)) && ) true
	QT_QPA_PLATFORM=offscreen FLOW_GDS=$(FLOW_ECO)/6_final.gds FLOW_IMAGE=$(FLOW_RUN)/routed.png \
		$(FLOW_KLAYOUT) -zz -r $(FLOW_ROOT)/flow/layout_image.py
	$(call flow_def,5_1_grt)
	QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) FLOW_DEF=$(FLOW_RESULTS)/5_1_grt.def FLOW_IMAGE=$(FLOW_RUN)/congestion.png \
		SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(FLOW_OPENROAD) -gui -no_init -threads 8 $(FLOW_ROOT)/flow/congestion_image.tcl \
		> $(FLOW_RUN)/congestion.log 2>&1 || (tail -20 $(FLOW_RUN)/congestion.log; exit 1)

# floorplan and scan targets on the placed design, TopMetal2 spacing of the grid
flow-check:
	cd $(FLOW_ROOT) && FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && CHECK_DEF=$(FLOW_RESULTS)/2_floorplan.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_tm2_spacing.tcl

# the same targets on the final layout, and the TopMetal2 spacing of its filled GDS
flow-check-final: flow-fill
	cd $(FLOW_ROOT) && FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(FLOW_ECO)/6_final.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && CHECK_DEF=$(FLOW_ECO)/6_final.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_tm2_spacing.tcl
	cd $(FLOW_ROOT) && CHECK_GDS=$(FLOW_FILL_GDS) \
		$(FLOW_KLAYOUT) -b -r scripts/check_tm2_spacing_gds.py

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_VIEWS) $(FLOW_LIBS)
