export DESIGN_NAME = pyrite_aci
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# netlist and constraints from synthesis, given by flow.mk
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# srams in every view
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(FLOW_LIBS)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FLOW_LIBS)/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(FLOW_LIBS)/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan: die sized from the netlist, scan swap after it
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export DIE_UTILIZATION = 66
export DIE_ASPECT_RATIO = 1.5
export DIE_MARGIN = 30.24
# outline frozen with the rtl at ab5885a: 530 rows of 3.78 um, 3,095.82 x 2,063.88 um
export DIE_ROWS = 530
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)layers.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = scan_en

# srams: pilot-error column west, csi columns middle and east
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export PILOT_RAM_PATTERN = *pilot_error*
export CSI_RAM_PATTERN = *weight*
export SRAM_CHANNEL = 120
export SRAM_EDGE_LANE = 40
export SRAM_HALO = 10
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export CHANNEL_MAX_DENSITY = 50
export ROW_MIN_WIDTH = 20
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)keepouts.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# pins and scan chains
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 2000
export SCAN_CORE_CLOCK = core_clk
export SCAN_RING_CLOCK = ring_clk
export SCAN_SYNC_PATTERN = ^(.*sync[^./]*[./])stage\\?\[([0-9]+)\\?\](\\?\[[0-9]+\\?\])?
# synthesis names a synchronizer's last stage after the output it drives
export SCAN_SYNC_LAST_PATTERN = ^(.*sync[^./]*[./])sync_out(\\?\[[0-9]+\\?\])?
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)release_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree, repaired against the constraints as read behind it
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export FLOW_SDC_PATH = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 0.1

# routing layers, signals on Metal1 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# global route
# the route step starts from the database, so the layer adjustments are set again
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)

# antenna repair after global and after detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill cells only, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)fill.tcl

# final report at each corner from one extraction, with the LEF's via resistance and each
# corner's capacitance scaled as sign-off scales it
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)cut_resistance.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl

# eco on the routed layout against that extraction, with margins for the nets that it routes again
export ECO_CAP_MARGIN = 5
export ECO_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN = 0.02

# a changed hook restarts its own stage
FLOW_STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(FLOW_STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(FLOW_STAGE_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(FLOW_STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(FLOW_STAGE_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(FLOW_STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(FLOW_STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(FLOW_STAGE_RESULTS)/4_1_cts.odb: $(POST_CTS_TCL)
$(FLOW_STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL) $(FLOW_DIR)corner_spef.tcl
