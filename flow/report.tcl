set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)

# behind the tree the port budgets count from the registers' mean clock arrival
set tree_built [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $::env(FLOW_REPORT)
set stage $::env(FLOW_STAGE)

# timing at the slow corner
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/${stage}_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area

# congestion estimate from a global route of the cells as they stand, on the flow's layers
source $::env(FLOW_ROOT)/flow/layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_congestion.rpt
