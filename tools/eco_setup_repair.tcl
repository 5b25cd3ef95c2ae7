# Release 1.2: setup repair in the change's repair stage, in laypnr, against every exception of the
# constraints. At its default price of area it stopped with room to spare and misses left (RSZ-9933,
# RSZ-0062: -0.072 ns in its reading, 37 ends); -area_per_period 20 lets it size further.
# A clock gate whose enable still misses its setup check then takes its clock through one buffer
# (ECO_GATE_BUFFER), so that it opens later; its registers move with it, and the hold repair that
# follows in the stage pads what that costs. Sourced by eco/repair.tcl when ECO_SETUP_REPAIR_HOOK
# names this file.
proc eco_setup_repair {setup_margin} {
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin $setup_margin
  set gates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin_name [get_full_name [$path pin]]
    if {![string match */GATE $pin_name]} {
      continue
    }
    dict set gates [string range $pin_name 0 end-5] [$path slack]
  }
  set block [ord::get_db_block]
  set count 0
  dict for {gate slack} $gates {
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(ECO_GATE_BUFFER) -load_pins [list "$gate/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_gate_delay -net_name eco_gate_delay_net
    incr count
    puts [format "eco: clock gate %s, enable %.3f ns late, takes its clock through %s" $gate [expr {-$slack * 1e9}] $::env(ECO_GATE_BUFFER)]
  }
  puts "eco: $count clock gates take their clock through a buffer"
}
