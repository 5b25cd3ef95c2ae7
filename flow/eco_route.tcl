read_db $::env(ECO_PLACE_DB)
set block [ord::get_db_block]

set touched [split [string trim [read [set list_file [open $::env(ECO_PLACE_TOUCHED)]]]] \n]
close $list_file

# old wires of the touched nets go; the incremental route takes up every net left without one
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# every touched net with two pins or more has its wire again
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "ECO: $unrouted touched nets have no wire after the route"
}

# fill and supplies as the flow left them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[file size $::env(ECO_ROUTE_DRC)] > 0} {
  error "ECO: the router left violations, see $::env(ECO_ROUTE_DRC)"
}

write_db $::env(ECO_ROUTE_DB)
