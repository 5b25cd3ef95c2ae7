# Release 1.1: setup repair of the changed layout on its routed wires, in laypnr.
# Sourced by flow/eco_timing.tcl, which calls eco_routed_repair with its margin and router options.
#
# laypnr's repair_routed_timing extracts with its own rules and scales no corner's capacitance,
# while the flow's final report and sign-off take the slow corner's wire capacitance 12% higher
# (CORNER_CAP_SCALE). On the changed layout that left the new matcher paths 0.3 to 0.5 ns better
# in the repair's reading than in the final report's. -fill_share 0.012 has it count 12% more wire
# capacitance near the target (and keep 0.012 of the period in hand), so it reads those paths as
# the final report does. The unchanged paths of 1.0 that the repair may not touch read under the
# target too; -all_gains lets a round stand for any gain on the new logic rather than only for one
# that closes the worst path.
proc eco_routed_repair {setup_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold -fill_share 0.012 -all_gains \
    -extract_args $extract_args -route_args $route_args
}
