# Clock leaves that the changes added (ECO_CLOCK_LEAVES, patterns of their names) are fed from the
# tree net that gives their flops the insertion delay of the flops around them. A leaf copied from
# the nearest leaf with room could sit a level or two higher in the tree, behind a clock gate's
# feed, or share one branch with two more new leaves, which spread release 1.1's insertion delays
# over 0.64 ns against 0.27 ns in release 1.0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set branch_radius [expr {600 * $dbu}]
set trials 12

proc clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [late_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# nets of a clock's buffer tree that carry its rising edge, up to the clock gates
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$parity == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_buffer $inst]} {
        continue
      }
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
        lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
      }
    }
  }
  return $found
}

# a leaf's input onto another net; dont_touch on either net bars it
proc move_leaf {leaf net} {
  set iterm [input_of $leaf]
  set held [dict create]
  foreach object [list [$iterm getNet] $net] {
    dict set held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  dict for {object state} $held {
    $object setDoNotTouch $state
  }
}

estimate_parasitics -placement

# the leaves of the changes and the flops that they clock
set leaves {}
foreach pattern $::env(ECO_CLOCK_LEAVES) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [clock_buffer $inst]} {
      # an inverter leaf of a clock gate's tree keeps its branch and size: a buffer in its place, or
      # a branch of the other depth, would invert its flops' clock
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        puts "eco: [$inst getName] is an inverter leaf and keeps its branch"
        continue
      }
      lappend leaves $inst
    }
  }
}
set leaves [lsort -unique $leaves]
set leaf_sinks [dict create]
foreach leaf $leaves {
  foreach iterm [[[output_of $leaf] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set leaf_sinks [$iterm getInst] 1
    }
  }
}

# every other register clock pin, by clock, with its place: the neighbours
set neighbours [dict create]
set roots [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $leaf_sinks $inst]} {
      dict set leaf_sinks $inst $name
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      lappend pins [list {*}[centre $inst] [get_property $pin arrival_max_rise]]
    }
  }
  dict set neighbours $name $pins
  foreach source [get_property $clock sources] {
    dict set roots $name [[$block findBTerm [get_full_name $source]] getNet]
  }
}

proc leaf_clock {leaf} {
  global leaf_sinks
  foreach iterm [[[output_of $leaf] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [dict get $leaf_sinks [$iterm getInst]]
    }
  }
}

# the median insertion of the registers within reach of a leaf's flops, the reach widened until it
# holds 24 of them
proc neighbour_target {leaf clock} {
  global neighbours dbu
  lassign [centre $leaf] x y
  for {set radius [expr {100 * $dbu}]} {$radius < 2000 * $dbu} {set radius [expr {$radius * 3 / 2}]} {
    set near {}
    foreach item [dict get $neighbours $clock] {
      lassign $item px py arrival
      if {abs($px - $x) + abs($py - $y) <= $radius} {
        lappend near $arrival
      }
    }
    if {[llength $near] >= 24} {
      break
    }
  }
  set near [lsort -real $near]
  return [list [lindex $near [expr {[llength $near] / 2}]] [llength $near] [expr {$radius / $dbu}]]
}

proc leaves_on {net} {
  global leaf_inputs
  set count 0
  foreach iterm [$net getITerms] {
    if {[dict exists $leaf_inputs [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

# a leaf: a clock buffer that drives registers, clock gates and macros only
proc is_leaf {inst} {
  if {![clock_buffer $inst]} {
    return 0
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
      return 0
    }
  }
  return 1
}

# branches: nets of the tree that feed leaves only, with room under the fanout limit and no other
# leaf of the changes. A leaf hung higher up, where the net feeds further branches, delays every
# leaf below it (one on the launch side of slot 4's write-back path moved its clock by 90 ps), and
# each new load slows the branch's other leaves.
proc branches {clock leaf} {
  global roots max_fanout branch_radius leaf_nets
  lassign [centre $leaf] x y
  set found {}
  foreach net [tree_nets [dict get $roots $clock]] {
    if {[dict exists $leaf_nets $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads 0
    set feeds_leaves 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![is_leaf [$iterm getInst]]} {
          set feeds_leaves 0
        }
      }
    }
    set own [expr {[[input_of $leaf] getNet] eq $net}]
    if {!$feeds_leaves || $loads - $own >= $max_fanout || [leaves_on $net] - $own > 0} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $branch_radius} {
      lappend found $net
    }
  }
  return $found
}

# leaf sizes: the masters of at least a tenth of the tree's own leaves
set leaf_masters [dict create]
set tree_leaves 0
dict for {clock root} $roots {
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getITerms] eq ""} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set registers_only 0
      }
    }
    if {$registers_only && [llength [$net getITerms]] > 1} {
      dict incr leaf_masters [[[$driver getInst] getMaster] getName]
      incr tree_leaves
    }
  }
}
set masters {}
dict for {name uses} $leaf_masters {
  if {$uses * 10 >= $tree_leaves} {
    lappend masters [[ord::get_db] findMaster $name]
  }
}
puts "eco: leaf sizes of the tree {$leaf_masters}, sizes tried [lmap master $masters {$master getName}]"

set leaf_nets [dict create]
set leaf_inputs [dict create]
foreach leaf $leaves {
  dict set leaf_nets [[output_of $leaf] getNet] 1
  dict set leaf_inputs $leaf 1
}

# Each leaf tries its own branch and the branches whose insertion, with its own stage added, comes
# nearest its target, in each of the tree's leaf sizes. A branch's other leaves count their shift
# too, since a new load slows them. Two rounds, since a leaf moved later can shift the branch of
# one placed earlier.
set moves 0
foreach round {1 2} {
  foreach leaf $leaves {
    set clock [leaf_clock $leaf]
    lassign [neighbour_target $leaf $clock] target count radius
    set leaf_net [[output_of $leaf] getNet]
    set start_net [[input_of $leaf] getNet]
    set start_master [$leaf getMaster]
    set start_arrival [mean_arrival $leaf_net]
    set stage [expr {$start_arrival - [late_arrival [input_of $leaf]]}]
    set guesses {}
    foreach net [branches $clock $leaf] {
      set guess [expr {[late_arrival [$net getFirstOutput]] + $stage}]
      lappend guesses [list [expr {abs($guess - $target)}] $net]
    }
    set tried [list $start_net]
    foreach entry [lrange [lsort -real -index 0 $guesses] 0 [expr {$trials - 1}]] {
      if {[lindex $entry 1] ne $start_net} {
        lappend tried [lindex $entry 1]
      }
    }

    set best $start_net
    set best_master $start_master
    set best_score [expr {abs($start_arrival - $target)}]
    set best_shift 0.0
    foreach net $tried {
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend others [list $iterm [late_arrival $iterm]]
        }
      }
      move_leaf $leaf $net
      foreach master $masters {
        $leaf swapMaster $master
        set shift 0.0
        foreach item $others {
          lassign $item iterm before
          set shift [expr {max($shift, abs([late_arrival $iterm] - $before))}]
        }
        set score [expr {abs([mean_arrival $leaf_net] - $target) + $shift}]
        if {$score < $best_score} {
          set best $net
          set best_master $master
          set best_score $score
          set best_shift $shift
        }
      }
      $leaf swapMaster $start_master
      move_leaf $leaf $start_net
    }
    if {$best ne $start_net || $best_master ne $start_master} {
      move_leaf $leaf $best
      $leaf swapMaster $best_master
      incr moves
    }
    puts [format "eco: %s round %d, from %s to %s, %s: flops at %.3f ns, were %.3f ns, against %.3f ns of %d registers within %.0f um; branch shifted %.3f ns; %d branches" \
      [$leaf getName] $round [$start_net getName] [$best getName] [$best_master getName] [mean_arrival $leaf_net] $start_arrival $target \
      $count $radius $best_shift [llength $guesses]]
  }
}
puts "eco: $moves clock leaf moves over [llength $leaves] leaves"

# insertion of the changes' flops against the rest, at the placement's estimate
dict for {clock pins} $neighbours {
  set arrivals [lsort -real [lmap item $pins {lindex $item 2}]]
  set own {}
  foreach leaf $leaves {
    if {[leaf_clock $leaf] eq $clock} {
      foreach iterm [[[output_of $leaf] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend own [late_arrival $iterm]
        }
      }
    }
  }
  if {[llength $arrivals] == 0 || [llength $own] == 0} {
    continue
  }
  set own [lsort -real $own]
  puts [format "eco: %s insertion, other registers %.3f to %.3f ns (median %.3f), flops of the changes' leaves %.3f to %.3f ns" \
    $clock [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $own 0] [lindex $own end]]
}
