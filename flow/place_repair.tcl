# setup repair on the placed cells, since the placer's own repair fixes slew and load only,
# and the broadcast and residual nets cross the band with small gates at their far ends
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
