set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_map $::env(SCAN_FLOP_MAP)
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net == "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) drives no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# new cell beside the old one, same nets, then the old one goes
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  if {[$inst isPlaced]} {
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}

# utilization right after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "scan: [llength $flops] flops swapped to scan flops"
puts "scan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"
puts "scan: utilization after the swap [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
