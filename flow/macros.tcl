set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# srams by unit
set pilot_rams {}
set csi_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(SRAM_MASTER)} continue
  set name [$inst getName]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[string match $::env(PILOT_RAM_PATTERN) $name]} {
    lappend pilot_rams $name
  } elseif {[string match $::env(CSI_RAM_PATTERN) $name]} {
    lappend csi_rams $name
  } else {
    utl::error FLW 910 "sram $name belongs to neither the pilot-error nor the weight unit"
  }
}
if {[llength $pilot_rams] != 4 || [llength $csi_rams] != 8} {
  utl::error FLW 911 "expected 4 pilot-error and 8 csi srams, found [llength $pilot_rams] and [llength $csi_rams]"
}
set pilot_rams [lsort -dictionary $pilot_rams]
set csi_rams [lsort -dictionary $csi_rams]

# columns: west and east beside a routing lane along the core edge, middle centred
# the lane carries the nets that leave a channel by its outer mouth, which the die margin alone
# was too narrow for; it holds no rows worth keeping, so it is blocked to cells
proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}
set lane $::env(SRAM_EDGE_LANE)
set gap [expr {($core_ux - $core_lx - 3.0 * $width - 2.0 * $lane) / 2.0}]
if {$gap < 2.0 * $::env(SRAM_HALO)} {
  utl::error FLW 912 "core too narrow for three sram columns: gap [format %.1f $gap] um"
}
set column_x [list [on_grid [expr {$core_lx + $lane}]] [on_grid [expr {$core_lx + $lane + $width + $gap}]] \
  [on_grid [expr {$core_ux - $lane - $width}]]]

# rows: outer ones flush with the core, pins of each pair face their channel
set channel $::env(SRAM_CHANNEL)
set row_y [list \
  [on_grid [expr {$core_uy - $height}]] \
  [on_grid [expr {$core_uy - 2.0 * $height - $channel}]] \
  [on_grid [expr {$core_ly + $height + $channel}]] \
  [on_grid $core_ly]]
set row_orient {R0 MX R0 MX}

set columns [list $pilot_rams [lrange $csi_rams 0 3] [lrange $csi_rams 4 7]]
foreach rams $columns x $column_x {
  foreach name $rams y $row_y orient $row_orient {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "sram: %s at (%.3f, %.3f) %s" $name $x $y $orient]
  }
}

# partial blockages over the channels and the gaps
set density $::env(CHANNEL_MAX_DENSITY)
set north_low [expr {$core_uy - 2.0 * $height - $channel}]
set south_high [expr {$core_ly + 2.0 * $height + $channel}]
set areas {}
foreach x $column_x {
  lappend areas [list $x [expr {$core_uy - $height - $channel}] [expr {$x + $width}] [expr {$core_uy - $height}]]
  lappend areas [list $x [expr {$core_ly + $height}] [expr {$x + $width}] [expr {$core_ly + $height + $channel}]]
}
foreach left [lrange $column_x 0 1] right [lrange $column_x 1 2] {
  lappend areas [list [expr {$left + $width}] $north_low $right $core_uy]
  lappend areas [list [expr {$left + $width}] $core_ly $right $south_high]
}
foreach area $areas {
  lassign $area x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
  puts "sram: blockage at $density% over ([format %.1f $x1] [format %.1f $y1]) ([format %.1f $x2] [format %.1f $y2])"
}

# lanes along the west and east core edges, routing only
if {$lane > 0} {
  foreach x1 [list $core_lx [expr {$core_ux - $lane}]] {
    set x2 [expr {$x1 + $lane}]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($core_ly * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($core_uy * $dbu)}]
    puts "sram: routing lane blocked to cells over ([format %.1f $x1] [format %.1f $core_ly]) ([format %.1f $x2] [format %.1f $core_uy])"
  }
}
