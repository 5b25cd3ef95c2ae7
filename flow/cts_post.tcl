# port budgets count from the mean clock arrival at the registers, which exists only
# behind the tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
