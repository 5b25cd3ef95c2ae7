set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_map $::env(SCAN_FLOP_MAP)
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

# netlist area by kind, with a tie cell for every tied pin as the floorplan makes them
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set tie_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {$name in $ties && !$::env(SKIP_REPAIR_TIE_FANOUT)} {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      set tie_extra [expr {$tie_extra + $area * max(0, [llength [$net getITerms]] - 2)}]
    }
  }
  if {[dict exists $scan_map $name]} {
    set twin [$db findMaster [dict get $scan_map $name]]
    set scan_extra [expr {$scan_extra + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}

# core for the target utilization after the swap
set utilization [expr {$::env(DIE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(DIE_MARGIN)
set total [expr {$cell_area + $tie_extra + $scan_extra + $macro_area}]
set core_target [expr {$total / $utilization}]

# die height h from (aspect*h - 2m)(h - 2m) = core
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height_raw [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round(($die_height_raw - 2.0 * $margin) / $row_height)}]

# the outline is frozen once the rtl is: the row count then comes from the settings
if {[info exists ::env(DIE_ROWS)] && $::env(DIE_ROWS) ne ""} {
  puts "die: outline frozen at $::env(DIE_ROWS) rows, the netlist would take $rows"
  set rows $::env(DIE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {$core_width * $core_height}]

puts "die: standard cells [format %.0f $cell_area] um2, tie cells split [format %+.0f $tie_extra] um2, scan swap of $flops flops [format %+.0f $scan_extra] um2, macros [format %.0f $macro_area] um2"
puts "die: [format %.0f $total] um2 at [format %.1f $::env(DIE_UTILIZATION)]% needs a core of [format %.0f $core_target] um2"
puts "die: height [format %.2f $die_height_raw] um for $aspect:1 with margins of $margin um, rounded to $rows rows of $row_height um"
puts "die: [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites, $rows rows)"
puts "die: utilization after the swap [format %.2f [expr {100.0 * $total / $core_area}]]%"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
