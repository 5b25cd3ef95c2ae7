set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# ports by prefix
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([a-z]+)_} $name -> prefix
  dict lappend ports $prefix $name
}

# band between the inner sram rows, gaps between the sram columns
set band_low [expr {[$core yMin]}]
set band_high [expr {[$core yMax]}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[$box yMin] > $middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
set starts [lsort -integer [dict keys $columns]]
if {[llength $starts] != 3} {
  utl::error FLW 920 "expected three sram columns, found [llength $starts]"
}
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
proc span {low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.2f-%.2f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
set west_gap [span [expr {[dict get $columns [lindex $starts 0]] + $halo}] [expr {[lindex $starts 1] - $halo}]]
set east_gap [span [expr {[dict get $columns [lindex $starts 1]] + $halo}] [expr {[lindex $starts 2] - $halo}]]
set band [span [expr {$band_low + $halo}] [expr {$band_high - $halo}]]

# cell path across, ring and clocks in the west gap, scan in the east gap
set_io_pin_constraint -pin_names [dict get $ports in] -region left:$band
set_io_pin_constraint -pin_names [dict get $ports out] -region right:$band
set clocks [lsearch -all -inline -regexp [dict get $ports core] {^core_(clk|rst_n)$}]
set_io_pin_constraint -pin_names [concat $clocks [dict get $ports ring]] -region bottom:$west_gap
set_io_pin_constraint -pin_names [dict get $ports scan] -region bottom:$east_gap
puts "pins: in_* left $band, out_* right $band, core and ring_* bottom $west_gap, scan_* bottom $east_gap"
