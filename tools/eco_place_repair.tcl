# Release 1.2: setup repair of the new logic at the placement step, in laypnr, as the base flow's
# placement-stage repair runs it (repair_timing_helper -setup, TNS_END_PERCENT 100), but with
# -skip_placing_again so that a crowded die is not placed again around the held cells.
# Sourced by flow/eco_place.tcl when ECO_PLACE_REPAIR names this file.
proc eco_place_repair {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_placing_again -verbose
}
