set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(SRAM_MASTER)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# routed wires, one extraction for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set reports $::env(FLOW_REPORT)
set stage $::env(FLOW_STAGE)

# setup and hold by corner
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/${stage}_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/${stage}_hold_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew
report_design_area
