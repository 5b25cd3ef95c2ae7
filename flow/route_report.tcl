source $::env(FLOW_ROOT)/flow/corner_spef.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(FLOW_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set rams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_$rams.lib
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the final extraction with this corner's capacitance
set reports $::env(FLOW_REPORT)
set stage ${::env(FLOW_STAGE)}_$corner
corner_spef $::env(FLOW_SPEF) [dict get $::env(CORNER_CAP_SCALE) $corner] $reports/$stage.spef
read_spef $reports/$stage.spef
file delete $reports/$stage.spef

# setup, hold and electrical limits
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/${stage}_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/${stage}_hold_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew
report_design_area
