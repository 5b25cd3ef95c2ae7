set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc note {message} {
  puts "      $message"
}

# flow settings as written in the flow's configuration
set settings [dict create]
set config [open flow/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
foreach line [split $text "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} [string trim $value] " "]
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  return [dict get $::settings $name]
}

# targets of the specification
set target_utilization 66.0
set utilization_tolerance 0.5
set target_aspect 1.5
set max_chain_length 2000
set chain_count 16
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set band_limit 70.0
set placed_limit 70.0

if {[setting DIE_UTILIZATION] != $target_utilization} {
  fail "DIE_UTILIZATION is [setting DIE_UTILIZATION], the target is $target_utilization"
}
if {[setting DIE_ASPECT_RATIO] != $target_aspect} {
  fail "DIE_ASPECT_RATIO is [setting DIE_ASPECT_RATIO], the target is $target_aspect"
}
if {[setting SCAN_CHAINS] != $chain_count} {
  fail "SCAN_CHAINS is [setting SCAN_CHAINS], the target is $chain_count"
}
if {[setting SCAN_MAX_LENGTH] > $max_chain_length} {
  fail "SCAN_MAX_LENGTH is [setting SCAN_MAX_LENGTH], over $max_chain_length"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[setting $name] ni $signal_layers} {
    fail "$name is [setting $name], outside Metal1 to Metal5"
  }
}

# libraries and the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/[setting SRAM_MASTER].lef
puts "placed design: $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]
set scan_masters [dict values [setting SCAN_FLOP_MAP]]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::um / $::um}]
}

# utilization right after the scan swap and the placement blockages, from the floorplan
puts "floorplan after the scan swap: $::env(FLOOR_DEF)"
set cells 0.0
set macros 0.0
set swap_flops 0
set floor_blockages {}
set floor [open $::env(FLOOR_DEF)]
set in_components 0
while {[gets $floor line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1 }
  if {[regexp {^END COMPONENTS} $line]} { set in_components 0 }
  if {[regexp {PLACEMENT \+ PARTIAL ([0-9.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> density x1 y1 x2 y2]} {
    lappend floor_blockages [list $density $x1 $y1 $x2 $y2]
  }
  if {!$in_components || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "floorplan component $name has the unknown master $master_name"
    continue
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + [master_area $master]}]
  } else {
    set cells [expr {$cells + [master_area $master]}]
  }
  if {$master_name in $scan_masters} {
    incr swap_flops
  } elseif {[dict exists [setting SCAN_FLOP_MAP] $master_name]} {
    fail "flop $name was not swapped to a scan flop"
  }
}
close $floor
set swap_utilization [expr {100.0 * ($cells + $macros) / $core_area}]
note [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%, %d scan flops" \
  $cells $macros $core_area $swap_utilization $swap_flops]
if {abs($swap_utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization after the swap is %.2f%%, not %.1f%% within %.1f" $swap_utilization $target_utilization $utilization_tolerance]
}

proc area_of {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *fill* [$master getName]]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return $cells
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
note [format "die %.3f x %.3f um, aspect %.4f" [expr {[$die dx] / $um}] [expr {[$die dy] / $um}] $aspect]
if {abs($aspect - $target_aspect) > 0.001} {
  fail [format "die aspect is %.4f, not %.1f" $aspect $target_aspect]
}
set cells [area_of $block]
set placed_utilization [expr {100.0 * ($cells + $macros) / $core_area}]
note [format "placed: cells %.0f um2, utilization %.2f%%" $cells $placed_utilization]
if {$placed_utilization > $placed_limit} {
  fail [format "placed utilization is %.2f%%, over %.1f%%" $placed_utilization $placed_limit]
}

# srams: units, columns, rows, orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting SRAM_MASTER]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 12} {
  fail "[llength $srams] srams, not 12"
}
set columns [dict create]
foreach inst $srams {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 3} {
  fail "srams stand in [llength $column_x] columns, not three"
  set column_x [lrange [concat $column_x 0 0 0] 0 2]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach x $column_x unit {pilot csi csi} side {west middle east} {
  set rams [expr {[dict exists $columns $x] ? [dict get $columns $x] : {}}]
  set pattern [setting [expr {$unit eq "pilot" ? "PILOT_RAM_PATTERN" : "CSI_RAM_PATTERN"}]]
  foreach inst $rams {
    if {![string match $pattern [$inst getName]]} {
      fail "[$inst getName] stands in the $side column, which holds the $unit srams"
    }
  }
  set north [lsort -integer -decreasing -index 0 [lmap inst $rams {
    if {[[$inst getBBox] yMin] < $middle} continue
    list [[$inst getBBox] yMin] $inst
  }]]
  set south [lsort -integer -index 0 [lmap inst $rams {
    if {[[$inst getBBox] yMin] >= $middle} continue
    list [[$inst getBBox] yMin] $inst
  }]]
  if {[llength $north] != 2 || [llength $south] != 2} {
    fail "$side column has [llength $north] srams north and [llength $south] south, not two each"
    continue
  }

  # pins of the outer and inner sram face their shared channel
  foreach pair [list $north $south] half {north south} {
    lassign [lindex $pair 0] - outer
    lassign [lindex $pair 1] - inner
    foreach inst [list $outer $inner] role {outer inner} {
      set box [$inst getBBox]
      set pin [[$inst findITerm A_CLK] getBBox]
      set pins_low [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])}]
      set wanted [expr {($half eq "north") == ($role eq "outer")}]
      if {$pins_low != $wanted} {
        fail "[$inst getName] ($half $role, [$inst getOrient]) has its pins away from the channel"
      }
      foreach value [list [$box xMin] [$box yMin]] {
        if {$value % round($grid) != 0} {
          fail "[$inst getName] is off the manufacturing grid"
        }
      }
    }
    set outer_box [$outer getBBox]
    set inner_box [$inner getBBox]
    if {$half eq "north"} {
      if {[$core yMax] - [$outer_box yMax] > $um} {
        fail "[$outer getName] is not flush with the north core edge"
      }
      set band_high [expr {min($band_high, [$inner_box yMin])}]
      set channel [expr {([$outer_box yMin] - [$inner_box yMax]) / $um}]
    } else {
      if {[$outer_box yMin] - [$core yMin] > $um} {
        fail "[$outer getName] is not flush with the south core edge"
      }
      set band_low [expr {max($band_low, [$inner_box yMax])}]
      set channel [expr {([$inner_box yMin] - [$outer_box yMax]) / $um}]
    }
    note [format "%s column %s pair: channel %.1f um, %s %s and %s %s" $side $half $channel \
      [$outer getName] [$outer getOrient] [$inner getName] [$inner getOrient]]
  }
  set lane [expr {round([setting SRAM_EDGE_LANE] * $dbu)}]
  if {$side eq "west" && abs([lindex $column_x 0] - [$core xMin] - $lane) > $dbu} {
    fail "west sram column does not stand at the routing lane beside the core edge"
  }
  if {$side eq "east" && abs([$core xMax] - [[[lindex $rams 0] getBBox] xMax] - $lane) > $dbu} {
    fail "east sram column does not stand at the routing lane beside the core edge"
  }
}
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set west_gap [list [expr {[lindex $column_x 0] + $sram_width}] [lindex $column_x 1]]
set east_gap [list [expr {[lindex $column_x 1] + $sram_width}] [lindex $column_x 2]]

# halos: no cell within the halo of an sram
set halo [expr {round([setting SRAM_HALO] * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of [$sram getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie within sram halos"
}

# routing lanes along the west and east core edges hold no cells
set lane [expr {round([setting SRAM_EDGE_LANE] * $dbu)}]
set in_lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + $lane - 1 || [$box xMax] > [$core xMax] - $lane + 1} {
    incr in_lanes
  }
}
if {$in_lanes > 0} {
  fail "$in_lanes cells stand in the routing lanes along the core edges"
}

# partial blockages over the channels and gaps, as the floorplan left them for global placement
set regions [dict create]
foreach x $column_x {
  dict lappend regions channel [list $x [expr {[$core yMax] - $sram_height - round([setting SRAM_CHANNEL] * $dbu)}] \
    [expr {$x + $sram_width}] [expr {[$core yMax] - $sram_height}]]
  dict lappend regions channel [list $x [expr {[$core yMin] + $sram_height}] \
    [expr {$x + $sram_width}] [expr {[$core yMin] + $sram_height + round([setting SRAM_CHANNEL] * $dbu)}]]
}
foreach gap [list $west_gap $east_gap] {
  lassign $gap x1 x2
  dict lappend regions gap [list $x1 $band_high $x2 [$core yMax]]
  dict lappend regions gap [list $x1 [$core yMin] $x2 $band_low]
}
dict set regions band [list [list [$core xMin] $band_low [$core xMax] $band_high]]
foreach kind {channel gap} {
  foreach area [dict get $regions $kind] {
    lassign $area x1 y1 x2 y2
    set covered 0
    foreach blockage $floor_blockages {
      lassign $blockage density bx1 by1 bx2 by2
      if {$bx1 <= $x1 + $dbu && $bx2 >= $x2 - $dbu && $by1 <= $y1 + $dbu && $by2 >= $y2 - $dbu && $density > 0 && $density < 100} {
        set covered 1
      }
    }
    if {!$covered} {
      fail [format "$kind at (%.1f %.1f) (%.1f %.1f) has no partial placement blockage" \
        [expr {$x1 / $um}] [expr {$y1 / $um}] [expr {$x2 / $um}] [expr {$y2 / $um}]]
    }
  }
}

# utilization by region, cells clipped to each region
foreach kind {band channel gap} {
  set used 0.0
  set total 0.0
  foreach area [dict get $regions $kind] {
    lassign $area x1 y1 x2 y2
    set total [expr {$total + double($x2 - $x1) * ($y2 - $y1)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [string match *fill* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
      set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
  }
  set share($kind) [expr {100.0 * $used / $total}]
  note [format "%-8s %6.2f%% of %.0f um2" $kind $share($kind) [expr {$total / $um / $um}]]
}
if {$share(band) > $band_limit} {
  fail [format "centre band is %.2f%% full, over %.1f%%" $share(band) $band_limit]
}

# pins by side and layer
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list left $layer [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer [$box yMin]] }
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer [$box xMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer [$box xMin]] }
      return [list inside $layer 0]
    }
  }
  return [list none "" 0]
}
set pin_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_side $bterm] side layer where
  dict incr pin_counts $side
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer, outside Metal1 to Metal5"
  }
  switch -regexp -- $name {
    {^in_} {
      set wanted left
      if {$where < $band_low || $where > $band_high} {
        fail "pin $name lies beside an sram, outside the centre band"
      }
    }
    {^out_} {
      set wanted right
      if {$where < $band_low || $where > $band_high} {
        fail "pin $name lies beside an sram, outside the centre band"
      }
    }
    {^core_(clk|rst_n)$} {
      set wanted bottom
      if {$where < [lindex $west_gap 0] || $where > [lindex $west_gap 1]} {
        fail "pin $name is not in the south gap west of the middle column"
      }
    }
    {^(ring|scan)_} {
      set wanted bottom
      set in_gap 0
      foreach gap [list $west_gap $east_gap] {
        if {$where >= [lindex $gap 0] && $where <= [lindex $gap 1]} {
          set in_gap 1
        }
      }
      if {!$in_gap} {
        fail "pin $name lies under an sram column, not in a south gap"
      }
    }
    default {
      set wanted none
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side side, not $wanted"
  }
}
note "pins by side: $pin_counts"

# signal wires, once routed, stay on Metal1 to Metal5
set def [open $::env(PLACED_DEF)]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(ROUTED|NEW)\s+(TopMetal[12])} $line]} {
    incr high
  }
}
close $def
if {$high > 0} {
  fail "$high signal wire segments on TopMetal1 or TopMetal2"
}

# scan chains: from each scan_in through the scan data pins to its scan_out
# repair may put buffers and inverter pairs between a Q and the next scan data pin
proc next_in_chain {net} {
  set flops {}
  set ports {}
  set inverted 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
        if {[string match scan_out* [$bterm getName]]} {
          set inverted [expr {$inverted || $parity}]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $master in $::scan_masters} {
        lappend flops $inst
        set inverted [expr {$inverted || $parity}]
      } elseif {[regexp {_(buf|dlygate[0-9a-z]*|inv)_} $master -> kind]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind eq "inv" ? !$parity : $parity}]]
        }
      }
    }
  }
  return [list $flops $ports $inverted]
}
proc clock_source {net} {
  set key [$net getName]
  if {[info exists ::clock_sources($key)]} {
    return $::clock_sources($key)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} break
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  set ::clock_sources($key) $source
  return $source
}

set position [dict create]
set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr all_flops
  }
}
set chained 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set wanted_clock [expr {$chain == $chain_count - 1 ? [setting SCAN_RING_CLOCK] : [setting SCAN_CORE_CLOCK]}]
  set net [$port_in getNet]
  set length 0
  set clocks {}
  while {1} {
    lassign [next_in_chain $net] flops ports inverted
    if {$inverted} {
      fail "chain $chain inverts after $length flops"
    }
    if {[llength $flops] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain ends after $length flops at '$ports', not at scan_out\[$chain\]"
      }
      break
    }
    if {[llength $flops] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $flops 0]
    if {[dict exists $position [$inst getName]]} {
      fail "chain $chain loops back to [$inst getName]"
      break
    }
    dict set position [$inst getName] [list $chain $length]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {$clock ne $wanted_clock} {
      fail "chain $chain holds [$inst getName] on '$clock', not $wanted_clock"
    }
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName], whose Q is open"
      break
    }
  }
  lappend chain_lengths $length
  incr chained $length
  if {$length > $max_chain_length} {
    fail "chain $chain holds $length flops, over $max_chain_length"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
}
note "chains: lengths {$chain_lengths}, $chained of $all_flops scan flops"
if {$chained != $all_flops} {
  fail "[expr {$all_flops - $chained}] scan flops are in no chain"
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$scan_ports != $chain_count} {
  fail "$scan_ports scan_in ports, not $chain_count"
}

# scan enable reaches every scan flop through a buffer tree of bounded fanout; repair may put
# inverter pairs into it, and a flop behind an odd number of inverters gets the enable inverted
set fanout_limit [setting SCAN_ENABLE_FANOUT]
set enable [$block findBTerm [setting SCAN_ENABLE_PORT]]
set reached 0
set inverted 0
set widest 0
set nets [list [list [$enable getNet] 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
    }
  }
  set widest [expr {max($widest, $loads)}]
  if {$loads > $fanout_limit} {
    fail "scan enable net [$net getName] drives $loads loads, over $fanout_limit"
  }
}
note "scan enable: $reached scan flops reached, widest net $widest loads"
if {$inverted > 0} {
  fail "scan enable reaches $inverted scan flops through an odd number of inverters"
}
if {$reached != $all_flops} {
  fail "scan enable reaches $reached of $all_flops scan flops"
}

# synchronizers: stages consecutive, first to last, never at a chain end
set stages [dict create]
set last_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[regexp [setting SCAN_SYNC_PATTERN] [$inst getName] -> prefix stage bit]} {
    dict set stages "$prefix$bit" $stage $inst
  } elseif {[regexp [setting SCAN_SYNC_LAST_PATTERN] [$inst getName] -> prefix bit]} {
    dict set last_stages "$prefix$bit" $inst
  }
}
dict for {key inst} $last_stages {
  set count [expr {[dict exists $stages $key] ? [dict size [dict get $stages $key]] : 0}]
  dict set stages $key $count $inst
}
set synchronizers 0
dict for {key members} $stages {
  incr synchronizers
  set order [lsort -integer [dict keys $members]]
  set previous ""
  foreach stage $order {
    set name [[dict get $members $stage] getName]
    if {![dict exists $position $name]} {
      fail "synchronizer stage $name is in no chain"
      break
    }
    lassign [dict get $position $name] chain index
    set length [lindex $chain_lengths $chain]
    if {$index == 0 || $index == $length - 1} {
      fail "synchronizer stage $name is at an end of chain $chain"
    }
    if {$previous ne "" && ($chain != [lindex $previous 0] || $index != [lindex $previous 1] + 1)} {
      fail "synchronizer stage $name does not follow the stage before it"
    }
    set previous [list $chain $index]
  }
}
note "$synchronizers synchronizers checked"

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
