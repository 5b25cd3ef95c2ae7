read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# names as the layout keeps them, brackets escaped
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# nets that carry a net's signal on through buffers and inverter pairs, with their parity
proc same_signal {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    lappend found $net $parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set step [expr {[is_buffer $inst] ? 0 : [is_inverter $inst] ? 1 : -1}]
      if {$step < 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_state {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# the scan input that follows a flop's output: an iterm, or the scan_out port
proc next_in_chain {net} {
  set found {}
  foreach {carrier parity} [same_signal $net] {
    foreach bterm [$carrier getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$carrier getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $iterm $parity]
      }
    }
  }
  if {[llength $found] != 1 || [lindex $found 0 1] != 0} {
    utl::error FLW 960 "ECO: [$net getName] leads to scan inputs {$found}, not one of even parity"
  }
  return [lindex $found 0 0]
}

proc chain_lengths {block} {
  set lengths {}
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set length 0
    set next [next_in_chain [$port getNet]]
    while {[string match *dbITerm $next]} {
      incr length
      set next [next_in_chain [[[$next getInst] findITerm Q] getNet]]
    }
    lappend lengths $length
  }
  return $lengths
}

# the scan enable tree is dont_touch, which bars connecting and disconnecting; it stays so
proc touch {net script} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $held
}

proc connect_to {object net} {
  set old [$object getNet]
  if {$old ne "NULL"} {
    touch $old {$object disconnect}
  }
  touch $net {$object connect $net}
}

set nets_before [net_state $block]
set lengths_before [chain_lengths $block]
puts "eco: chains before, lengths {$lengths_before}"

# the change list: new cells and nets first, ends that wait for a place noted
set labels [dict create]
proc label_net {label} {
  global labels block
  if {![dict exists $labels $label]} {
    set name [db_name $label]
    if {[$block findNet $name] ne "NULL"} {
      set name "$::env(ECO_NAME)_$name"
    }
    dict set labels $label [odb::dbNet_create $block $name]
  }
  return [dict get $labels $label]
}

set created {}
set new_flops {}
set changed_flops [dict create]
set removed {}
set waiting {}
set outputs {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  set words [lassign $line action]
  switch $action {
    remove {
      lappend removed [$block findInst [lindex $words 0]]
    }
    flop -
    cell {
      lassign $words name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 961 "ECO: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [db_name $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "ECO: $name exists already"
      }
      lappend created $inst
      if {$action eq "flop"} {
        lappend new_flops $inst
      }
    }
    drive {
      lassign $words name pin label
      [[$block findInst $name] findITerm $pin] connect [label_net $label]
    }
    connect {
      set words [lassign $words name pin kind]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "ECO: no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$pin eq "D"} {
        dict set changed_flops $inst 1
      }
      if {$kind eq "net"} {
        connect_to $iterm [label_net [lindex $words 0]]
      } else {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        lappend waiting [list $iterm $kind {*}$words]
      }
    }
    output {
      set words [lassign $words port kind]
      lappend outputs [list [$block findBTerm $port] $kind {*}$words]
    }
    default {
      utl::error FLW 964 "ECO: unknown change '$action'"
    }
  }
}
close $changes
puts "eco: [llength $created] cells created, [llength $new_flops] of them flops, [llength $removed] registers to remove"

# an output port gets its new source at the input of its output buffer
foreach item $outputs {
  set rest [lassign $item bterm kind]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set driver [[$iterm getInst] findITerm A]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 965 "ECO: output [$bterm getName] has no output buffer"
  }
  $driver disconnect
  lappend waiting [list $driver $kind {*}$rest]
}

# every net that carries a driver's signal on
proc buffer_tree {net} {
  set tree {}
  foreach {carrier parity} [same_signal $net] {
    if {$parity == 0} {
      lappend tree $carrier
    }
  }
  return $tree
}

proc source_net {kind words} {
  global block
  switch $kind {
    driver {
      lassign $words name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 966 "ECO: no driver $name in the layout"
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      return [[$block findBTerm [lindex $words 0]] getNet]
    }
  }
}

# constants from a tie cell of their own
set ties 0
set still_waiting {}
foreach item $waiting {
  set words [lassign $item iterm kind]
  if {$kind ne "const"} {
    lappend still_waiting $item
    continue
  }
  set master [$db findMaster [expr {[lindex $words 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create $block $master "$::env(ECO_NAME)_tie_[incr ties]"]
  set net [odb::dbNet_create $block "$::env(ECO_NAME)_tie_net_$ties"]
  [$tie findITerm [expr {[lindex $words 0] ? "L_HI" : "L_LO"}]] connect $net
  $iterm connect $net
  lappend created $tie
}
set waiting $still_waiting

# places of the new cells: the mean of what they connect to, repeated until it settles
set place [dict create]
foreach inst $created {
  dict set place [$inst getName] {}
}
set anchors [dict create]
foreach item $waiting {
  lassign $item iterm kind
  set inst [$iterm getInst]
  if {$kind ne "driver" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
    continue
  }
  set driver [[source_net $kind [lrange $item 2 end]] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $place [$inst getName]]} {
    dict lappend anchors [$inst getName] [centre [$driver getInst]]
  }
}
# a deep cone can hold cells that 30 rounds do not reach from a placed cell, or that reach one only
# through a net of high fanout, so the rounds go on, with such nets taken in too, until every new
# cell has a place
set unplaced [llength $created]
set fanout_limit [expr {4 * $max_fanout}]
for {set round 0} {$round < 30 || ($unplaced > 0 && $round < 1000)} {incr round} {
  if {$round >= 30} {
    set fanout_limit 1000000
  }
  set unplaced 0
  foreach inst $created {
    set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place [$other_inst getName]]} {
          set point [dict get $place [$other_inst getName]]
          if {$point ne ""} {
            lappend points $point
          }
        } else {
          lappend points [centre $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set place [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    } else {
      incr unplaced
    }
  }
}
foreach inst $created {
  set point [dict get $place [$inst getName]]
  if {$point eq ""} {
    utl::error FLW 967 "ECO: [$inst getName] connects to nothing placed"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# spread by the placer from there, then legal places before clock, reset and scan nets are chosen
# by distance; the rest stays locked
remove_fillers
set is_created [dict create]
foreach inst $created {
  dict set is_created $inst 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_created $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[llength $created] > 0} {
  global_placement -incremental -skip_io -density $::env(ECO_PLACE_DENSITY)
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# high fanout sources: the net of the driver's buffer tree nearest the load, among those that
# feed the same pin kind. A clock pin takes a leaf of the tree (clock pins alone) with room under
# the fanout limit, one that clocks cells of the same module where there is one, since leaves
# differ by up to a nanosecond of latency across the die; another full net counts as 100 um
# further off, since the new logic's repair buffers it
set full_net_distance [expr {100 * $dbu}]
proc module_of {inst} {
  return [join [lrange [split [string map {"\\" ""} [$inst getName]] .] 0 end-1] .]
}

proc nearest_net {tree iterm} {
  set pin [[$iterm getMTerm] getName]
  set module [module_of [$iterm getInst]]
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_score ""
  foreach net $tree {
    set loads 0
    set same 0
    set other 0
    set kin 0
    set distance ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      if {[[$load getMTerm] getName] eq $pin} {
        set same 1
      } else {
        set other 1
      }
      if {[module_of [$load getInst]] eq $module} {
        set kin 1
      }
      lassign [centre [$load getInst]] load_x load_y
      set d [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      continue
    }
    # a port's own net keeps its input buffer as its only load
    if {[llength [$net getBTerms]] > 0 && [llength $tree] > 1} {
      continue
    }
    if {$distance eq ""} {
      set distance 0
      if {$driver ne "NULL"} {
        lassign [centre [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      }
    }
    if {$pin eq "CLK" && $other} {
      continue
    }
    set score [expr {$distance + ($same ? 0 : 1e9) + ($loads < $::max_fanout ? 0 : $pin eq "CLK" ? 1e8 : $::full_net_distance)
                     + ($pin eq "CLK" && !$kin ? 1e7 : 0)}]
    if {$best_score eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

# ends that wait for a net of a driver's tree, chosen by place; clock pins of added flops wait for
# leaves of their own
set trees [dict create]
set new_clock_pins {}
foreach item $waiting {
  set words [lassign $item iterm kind]
  set root [source_net $kind $words]
  set key [$root getName]
  if {![dict exists $trees $key]} {
    dict set trees $key [buffer_tree $root]
  }
  if {[[$iterm getMTerm] getName] eq "CLK" && [lsearch -exact $created [$iterm getInst]] >= 0} {
    lappend new_clock_pins [list $iterm $key]
    continue
  }
  set net [nearest_net [dict get $trees $key] $iterm]
  set driver [$net getFirstOutput]
  if {[$net isDoNotTouch] || ($driver ne "NULL" && [[$driver getInst] isDoNotTouch])} {
    utl::warn FLW 968 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins dont_touch net [$net getName]"
  }
  connect_to $iterm $net
}

# added flops are clocked in groups of up to the fanout limit by new leaf buffers, each a copy of
# the nearest leaf whose branch has room and fed from that branch, so that they sit at a leaf's
# depth. Leaves borrowed from the tree reached them over long wires, with up to 277 ps of clock
# slew at the typical corner against a limit of 150.
proc distance_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves 0
while {[llength $new_clock_pins] > 0} {
  set pending [lsort -command {apply {{a b} {
    expr {[lindex [centre [[lindex $a 0] getInst]] 0] - [lindex [centre [[lindex $b 0] getInst]] 0]}
  }}} $new_clock_pins]
  set first [lindex $pending 0]
  set from [centre [[lindex $first 0] getInst]]
  # a group shares one leaf, so it takes flops of the first one's clock tree only
  set ranked {}
  set new_clock_pins {}
  foreach item $pending {
    if {[lindex $item 1] eq [lindex $first 1]} {
      lappend ranked [list [distance_between $from [centre [[lindex $item 0] getInst]]] $item]
    } else {
      lappend new_clock_pins $item
    }
  }
  set ranked [lsort -integer -index 0 $ranked]
  # with ECO_LEAF_RADIUS (um), a group takes only flops within that distance of its first, so that
  # no leaf net spans the die: one of release 1.2's spanned 926 by 813 um, with 233 ps of clock slew
  if {[info exists ::env(ECO_LEAF_RADIUS)]} {
    set reach [expr {round($::env(ECO_LEAF_RADIUS) * $dbu)}]
    set near {}
    foreach entry $ranked {
      if {[lindex $entry 0] <= $reach} {
        lappend near $entry
      } else {
        lappend new_clock_pins [lindex $entry 1]
      }
    }
    set ranked $near
  }
  set group {}
  foreach entry [lrange $ranked 0 [expr {$max_fanout - 1}]] {
    lappend group [lindex $entry 1]
  }
  foreach entry [lrange $ranked $max_fanout end] {
    lappend new_clock_pins [lindex $entry 1]
  }
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign [centre [[lindex $item 0] getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set best ""
  set best_distance ""
  # buffer leaves first; the trees of clock gates are built of inverters, so where no buffer leaf
  # has room, a copy of an inverter leaf fed from that leaf's own branch keeps the clock's sense and depth
  foreach leaf_kind {buffer inverter} {
  if {$best ne ""} {
    break
  }
  foreach net [dict get $trees [lindex $first 1]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set leaf 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
        set leaf 0
      }
    }
    set leaf_cell [$driver getInst]
    if {!$leaf || !($leaf_kind eq "buffer" ? [is_buffer $leaf_cell] : [is_inverter $leaf_cell])} {
      continue
    }
    set branch "NULL"
    foreach term [$leaf_cell getITerms] {
      if {[$term isInputSignal]} {
        set branch [$term getNet]
      }
    }
    if {$branch eq "NULL"} {
      continue
    }
    set branch_loads 0
    foreach load [$branch getITerms] {
      if {[$load isInputSignal]} {
        incr branch_loads
      }
    }
    if {$branch_loads >= $max_fanout} {
      continue
    }
    set d [distance_between $middle [centre $leaf_cell]]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $leaf_cell
      set best_branch $branch
      set best_distance $d
    }
  }
  }
  # a gated clock whose leaves all sit on full branches takes the new flops on its nearest leaf net
  if {$best eq ""} {
    foreach item $group {
      set net [nearest_net [dict get $trees [lindex $item 1]] [lindex $item 0]]
      connect_to [lindex $item 0] $net
      puts "eco: [[[lindex $item 0] getInst] getName] clocked from leaf net [$net getName], no branch with room"
    }
    continue
  }
  incr leaves
  set buffer [odb::dbInst_create $block [$best getMaster] "$::env(ECO_NAME)_clock_leaf_$leaves"]
  $buffer setLocation {*}$middle
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  set leaf_net [odb::dbNet_create $block "$::env(ECO_NAME)_clock_leaf_net_$leaves"]
  $leaf_net setSigType CLOCK
  dict lappend trees [lindex $first 1] $leaf_net
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      touch $best_branch {$term connect $best_branch}
    } elseif {[$term isOutputSignal]} {
      $term connect $leaf_net
    }
  }
  foreach item $group {
    connect_to [lindex $item 0] $leaf_net
  }
  puts "eco: [$buffer getName], a copy of [$best getName], clocks [llength $group] new flops from [$best_branch getName]"
}

# removed registers leave their chains, which close over them
foreach inst $removed {
  set scan_in [[$inst findITerm SCD] getNet]
  set next [next_in_chain [[$inst findITerm Q] getNet]]
  connect_to $next $scan_in
  puts "eco: removed [$inst getName] from its chain"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet] {$iterm disconnect}
    }
  }
  odb::dbInst_destroy $inst
}

# added flops join the chain of the nearest flop of their clock, right after it: of the change's own
# flops (added, or old with a new D cone) where one shares the clock, so that no Q net of unchanged
# logic gets a new scan load, and the repair puts no buffer on its paths
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_tree [buffer_tree $scan_enable]
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
foreach inst $new_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_tree {}
  foreach key [dict keys $trees] {
    if {[lsearch -exact [dict get $trees $key] $clock_net] >= 0} {
      set clock_tree [dict get $trees $key]
    }
  }
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance ""
  foreach own {1 0} {
    foreach net $clock_tree {
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || [[$other getMaster] getName] ni $scan_masters || [$other findITerm SCD] eq "NULL"
            || [[$other findITerm SCD] getNet] eq "NULL"} {
          continue
        }
        if {$own && [lsearch -exact $new_flops $other] < 0 && ![dict exists $changed_flops $other]} {
          continue
        }
        lassign [centre $other] other_x other_y
        set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $d < $nearest_distance} {
          set nearest $other
          set nearest_distance $d
        }
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 969 "ECO: no chained flop shares the clock of [$inst getName]"
  }
  set previous_q [[$nearest findITerm Q] getNet]
  set next [next_in_chain $previous_q]
  [$inst findITerm SCD] connect $previous_q
  connect_to $next [[$inst findITerm Q] getNet]
  connect_to [$inst findITerm SCE] [nearest_net $enable_tree [$inst findITerm SCE]]
  puts "eco: [$inst getName] follows [$nearest getName] in its chain"
}

# logic left without loads goes, back to the registers, ports and kept cells
set candidates {}
dict for {name pins} $nets_before {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set now {}
  foreach iterm [$net getITerms] {
    lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend now [$bterm getName]
  }
  if {[lsort $now] ne $pins} {
    lappend candidates $net
  }
}
set swept 0
set gone [dict create]
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates net]
  if {[dict exists $gone $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [dict exists $is_created $inst]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
        lappend candidates $input
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict set gone $net 1
  }
}
puts "eco: $swept cells without loads removed"

# chains and new cells checked, nets whose pins changed listed for the router
set lengths [chain_lengths $block]
puts "eco: chains after, lengths {$lengths}"
puts "scan: [llength $lengths] chains, lengths {$lengths}"
foreach length $lengths {
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 970 "ECO: a chain holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  }
}
set touched {}
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
set new_names {}
foreach inst $created {
  lappend new_names [$inst getName]
}
set list_file [open $::env(ECO_TOUCHED) w]
puts $list_file [join $touched \n]
close $list_file
set list_file [open $::env(ECO_NEW_CELLS) w]
puts $list_file [join $new_names \n]
close $list_file
puts "eco: [llength $created] cells added, [llength $touched] nets with other pins"

write_db $::env(ECO_EDIT_DB)
