read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

# routed timing at both corners, with the via resistance that sign-off takes
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
# constraints that mark exceptions found after this step was settled leave them out here
set ::eco_layout_reading 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)cut_resistance.tcl

# cells outside the new logic stay locked, but for the old drivers of new loads, which the repair
# may size and move; nets without a new pin are dont_touch meanwhile
remove_fillers
set list_file [open $::env(ECO_PLACE_CELLS)]
set new_cells [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set new_cells $name 1
}
close $list_file
set drivers [dict create]
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $new_cells [[$driver getInst] getName]]} {
      dict set drivers [$driver getInst] 1
    }
  }
}
set held [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $drivers $inst] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    lappend free $inst
    continue
  }
  dict set held $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set new_pins 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      incr new_pins
    }
  }
  if {$new_pins == 0} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "eco: [llength $free] old drivers of new loads free to size and move, [dict size $held] cells and [llength $kept] nets held"

# setup on the extracted wires of the changed layout: the router moves neighbours of the new nets,
# and the placement's estimate reads the new paths short. The routed repair (ECO_ROUTED_REPAIR, the
# router's own command) counts the slow corner's capacitance as the final report scales it, and
# aims ECO_SETUP_MARGIN past zero; hold is left to the release's repair stage, and with nothing new
# the routed layout passes through
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1]
if {[dict size $new_cells] > 0} {
  source $::env(ECO_ROUTED_REPAIR)
  eco_routed_repair $::env(ECO_SETUP_MARGIN) [list -ext_model_file $::env(RCX_RULES) -exact] $route_args
  report_checks -path_delay max -group_path_count 5 -format end
}
foreach net $kept {
  $net setDoNotTouch 0
}

set moved 0
dict for {inst state} $held {
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved > 0} {
  utl::error FLW 972 "ECO: the repair changed $moved held cells"
}

# fill and supplies as the flow left them, and the route checked
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(ECO_TIMING_DRC) {*}[lrange $route_args 0 3]
set markers 0
set report [open $::env(ECO_TIMING_DRC)]
while {[gets $report line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
set metrics [open $::env(ECO_TIMING_METRICS) w]
puts $metrics "{\"detailedroute__route__drc_errors\": $markers}"
close $metrics
if {$markers > 0} {
  error "ECO: the router left $markers violations, see $::env(ECO_TIMING_DRC)"
}

write_db $::env(ECO_TIMING_DB)
