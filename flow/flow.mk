FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/pyrite_aci.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/pyrite_aci.sdc
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pyrite_aci/base
FLOW_RUN ?= $(FLOW_WORK)/reports/run
FLOW_OPENROAD ?= openroad
FLOW_KLAYOUT ?= klayout

# the synthesized netlist stands in for the flow's own synthesis
FLOW_MAKE = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) $(FLOW_TOOL_VARS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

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

.PHONY: flow-floorplan flow-place flow-place-report flow-cts flow-cts-report flow-check flow-clean
flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan
	$(call flow_def,2_floorplan)

flow-place: flow-floorplan
	$(FLOW_MAKE) place
	$(call flow_def,3_1_place_gp_skip_io)
	$(call flow_def,3_place)

flow-cts: flow-place
	$(FLOW_MAKE) cts
	$(call flow_def,4_cts)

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

# floorplan and scan targets on the placed design, TopMetal2 spacing of the grid
flow-check:
	cd $(FLOW_ROOT) && FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && CHECK_DEF=$(FLOW_RESULTS)/2_floorplan.def \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_tm2_spacing.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
