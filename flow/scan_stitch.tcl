set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set core_clock $::env(SCAN_CORE_CLOCK)
set ring_clock $::env(SCAN_RING_CLOCK)
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
set ::scan_clock_sources [dict create]
proc clock_source {net} {
  set key [$net getName]
  if {[dict exists $::scan_clock_sources $key]} {
    return [dict get $::scan_clock_sources $key]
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
  dict set ::scan_clock_sources $key $source
  return $source
}

# scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$source ni [list $core_clock $ring_clock]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$source', neither $core_clock nor $ring_clock"
  }
  lappend flops $inst
  dict set domain [$inst getName] $source
}

# synchronizer stages by name, checked against their wiring
set stages [dict create]
set last_stages [dict create]
foreach inst $flops {
  if {[regexp $::env(SCAN_SYNC_PATTERN) [$inst getName] -> prefix stage bit]} {
    dict set stages "$prefix|$bit" $stage $inst
  } elseif {[regexp $::env(SCAN_SYNC_LAST_PATTERN) [$inst getName] -> prefix bit]} {
    dict set last_stages "$prefix|$bit" $inst
  }
}
dict for {key inst} $last_stages {
  set count [expr {[dict exists $stages $key] ? [dict size [dict get $stages $key]] : 0}]
  dict set stages $key $count $inst
}
set in_sync [dict create]
set sync_units {}
dict for {key members} $stages {
  set order [lsort -integer [dict keys $members]]
  if {[llength $order] < 2 || [lindex $order 0] != 0 || [lindex $order end] != [llength $order] - 1} {
    utl::error FLW 931 "synchronizer $key has stages {$order}"
  }
  set unit {}
  foreach stage $order {
    set inst [dict get $members $stage]
    if {[llength $unit] > 0} {
      set previous [lindex $unit end]
      if {[[$previous findITerm Q] getNet] ne [[$inst findITerm D] getNet]} {
        utl::error FLW 932 "synchronizer stage [$inst getName] is not fed by [$previous getName]"
      }
      if {[dict get $domain [$inst getName]] ne [dict get $domain [$previous getName]]} {
        utl::error FLW 933 "synchronizer $key spans two clocks"
      }
    }
    lappend unit $inst
    dict set in_sync [$inst getName] 1
  }
  lappend sync_units $unit
}

# units to order: single flops and whole synchronizers
set units [dict create $core_clock {} $ring_clock {}]
foreach inst $flops {
  if {![dict exists $in_sync [$inst getName]]} {
    dict lappend units [dict get $domain [$inst getName]] [list $inst]
  }
}
foreach unit $sync_units {
  dict lappend units [dict get $domain [[lindex $unit 0] getName]] $unit
}

# up the west half of a strip in serpentine bands, down the east half
proc order_units {units} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs {}
  foreach unit $units {
    lappend xs [lindex [centre [lindex $unit 0]] 0]
  }
  set split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    if {$x < $split} {
      lappend west [list $row $across $unit]
    } else {
      lappend east [list $row [expr {-$across}] $unit]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
    lappend ordered [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a synchronizer neither opens nor closes a chain
proc plain_units {units} {
  set plain {}
  foreach unit $units {
    lappend plain [expr {[llength $unit] == 1}]
  }
  return [lsearch -all -exact $plain 1]
}
proc keep_ends_plain {units} {
  set plain [plain_units $units]
  if {[llength $plain] < 2} {
    utl::error FLW 934 "a chain needs two flops outside synchronizers"
  }
  if {[llength [lindex $units end]] > 1} {
    set index [lindex $plain end]
    set units [linsert [lreplace $units $index $index] end [lindex $units $index]]
    set plain [plain_units $units]
  }
  if {[llength [lindex $units 0]] > 1} {
    set index [lindex $plain 0]
    set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
  }
  return $units
}

# core flops in strips of equal length from west to east
set core_units [lsort -integer -index 0 [lmap unit [dict get $units $core_clock] {
  list [lindex [centre [lindex $unit 0]] 0] $unit
}]]
set core_flops 0
foreach item $core_units {
  incr core_flops [llength [lindex $item 1]]
}
set strips {}
set strip {}
set count 0
set chain 0
foreach item $core_units {
  lappend strip [lindex $item 1]
  incr count [llength [lindex $item 1]]
  if {$count >= ($chain + 1) * double($core_flops) / ($chains - 1) && $chain < $chains - 2} {
    lappend strips $strip
    set strip {}
    incr chain
  }
}
lappend strips $strip
lappend strips [dict get $units $ring_clock]

# net on a flop's Q, made where the flop had none
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::scan_new_nets]"]
    $iterm connect $net
  }
  return $net
}
set ::scan_new_nets 0

# stitch each chain from its scan_in port to its scan_out port
set lengths {}
for {set chain 0} {$chain < [llength $strips]} {incr chain} {
  set strip [lindex $strips $chain]
  set ordered [keep_ends_plain [order_units $strip]]
  set chain_flops [concat {*}$ordered]
  set length [llength $chain_flops]
  if {$length > $max_length} {
    utl::error FLW 935 "chain $chain holds $length flops, over $max_length"
  }
  lappend lengths $length

  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    utl::error FLW 936 "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }
  foreach inst $chain_flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # the constant that held scan_out goes, with its tie cell once unused
  set old [$port_out getNet]
  $port_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $port_out connect $net
}
puts "scan: [llength $strips] chains, lengths {$lengths}, [llength $sync_units] synchronizers kept whole"

# scan enable tree, at most eight loads a buffer, clusters by halving the longer side
proc split_points {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [split_points [lrange $sorted $first end] $limit]]
}

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [centre [$iterm getInst]] $iterm]
  }
}
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
set tree {}
while {[llength $sinks] > $fanout} {
  set master [$db findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) [expr {min($level, 1)}]]]
  set next {}
  set index 0
  foreach cluster [split_points $sinks $fanout] {
    # a cell and a net of one name clash in the written netlist
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink x y iterm
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $enable_net
  }
}
# kept whole through the placer's buffer removal
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan: enable tree of $buffers buffers in $level levels"
