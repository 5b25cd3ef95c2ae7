# Release 1.5: the setup repair of release 1.2 (eco_setup_repair.tcl), then a buffer at the driver of
# each wire that ECO_SPLIT names (driver instance and load pin in pairs), so that a weak driver no
# longer drives a long wire. On the first 1.5 layout the repair's reading of the wires left slot 2's
# channel into acc_im 0.05 ns short in sign-off, through an AOI of strength 1 (no stronger one in the
# kit) whose 0.06 pF wire gave a slew of 1.15 ns. The stage's placement and detailed route then take
# the buffer and wire both nets again. Sourced by eco/repair.tcl when ECO_SETUP_REPAIR_HOOK names it.
source [file join [file dirname [info script]] eco_setup_repair.tcl]
rename eco_setup_repair eco_setup_repair_before

proc eco_setup_repair {setup_margin} {
  eco_setup_repair_before $setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)] eq "NULL"} {
    error "eco: no master $::env(ECO_SPLIT_BUFFER)"
  }
  set count 0
  foreach {driver load} $::env(ECO_SPLIT) {
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || [$block findITerm $load] eq "NULL"} {
      error "eco: no $driver or no $load to split"
    }
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [list $load] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco5_split_$count -net_name eco5_split_net_$count
    puts "eco: $driver drives $load through $::env(ECO_SPLIT_BUFFER) at the driver"
  }
}
