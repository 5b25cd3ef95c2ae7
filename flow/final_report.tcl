# the stock report reads one extraction at every corner, so the final figures are
# reported again from the same extraction with each corner's capacitance scaled
source $::env(FLOW_DIR)corner_spef.tcl
foreach corner $::env(CORNERS) {
  set corner_file $::env(RESULTS_DIR)/6_final_$corner.spef
  corner_spef $::env(RESULTS_DIR)/6_final.spef [dict get $::env(CORNER_CAP_SCALE) $corner] $corner_file
  read_spef -corner $corner $corner_file
}
report_metrics 6 "finish"
