read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_list {path} {
  set list_file [open $path]
  set names [split [string trim [read $list_file]] \n]
  close $list_file
  return [lsearch -all -inline -not -exact $names ""]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set new_cells [dict create]
foreach name [read_list $::env(ECO_NEW_CELLS)] {
  dict set new_cells $name 1
}

# the clock leaves of earlier changes move with the new logic when this release balances them
set balanced [dict create]
if {[info exists ::env(ECO_CLOCK_LEAVES)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(ECO_CLOCK_LEAVES) {
      if {[string match $pattern [$inst getName]]} {
        dict set balanced [$inst getName] 1
      }
    }
  }
}

# the rest of the layout as the edit left it
set old_cells [dict create]
set old_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![dict exists $balanced $name] && ![[$inst getMaster] isFiller]} {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# only the new cells move: the rest is locked until the end of the step
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set start [dict create]
dict for {name state} $new_cells {
  dict set start $name [[$block findInst $name] getLocation]
}
remove_fillers
detailed_placement

# the new logic is sized and buffered against its own paths at both corners, from the placement;
# every other cell, and every net without a new pin, is dont_touch meanwhile, so that old cells keep
# their size and place, and old drivers of new loads get buffers (the scan enable tree too)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
# constraints that mark exceptions found after this step was settled leave them out here
set ::eco_layout_reading 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# where the release asks for it, the estimate takes the signal wires' capacitance as the new nets
# get it once routed and extracted, times each corner's scale in the final report. The values are
# read back in SI units and set again in the kit's pF and kohm per um
if {[info exists ::env(ECO_WIRE_CAP_SCALE)]} {
  foreach corner_name $::env(CORNERS) {
    set corner [sta::find_corner $corner_name]
    set scale [expr {$::env(ECO_WIRE_CAP_SCALE) * [dict get $::env(CORNER_CAP_SCALE) $corner_name]}]
    set_wire_rc -corner $corner_name -signal -resistance [expr {[est::wire_signal_resistance $corner] * 1e-9}] \
      -capacitance [expr {[est::wire_signal_capacitance $corner] * 1e6 * $scale}]
  }
}

# clock leaves of the changes, where the release asks for it
if {[info exists ::env(ECO_CLOCK_LEAVES)]} {
  source $::env(FLOW_DIR)eco_clock.tcl
}

set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set new_pins 0
  foreach iterm [$net getITerms] {
    if {![dict exists $old_cells [[$iterm getInst] getName]]} {
      incr new_pins
    }
  }
  if {$new_pins > 0 && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  } elseif {([llength [$net getBTerms]] > 0 || $new_pins == 0) && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}

# where the release asks for it, the new cells are placed again, timing-driven, around the held
# ones, as the base flow placed its logic; the clock leaves stay where the clock step put them
if {[dict size $new_cells] > 0 && [info exists ::env(ECO_PLACE_TIMING_DRIVEN)]} {
  set leaves {}
  foreach name [dict keys $balanced] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend leaves $inst
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  global_placement -incremental -timing_driven -density $::env(ECO_PLACE_DENSITY)
  detailed_placement
  foreach inst $leaves {
    $inst setPlacementStatus PLACED
  }
}

if {[dict size $new_cells] > 0} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 -format end
  repair_design
  if {[info exists ::env(ECO_PLACE_REPAIR)]} {
    source $::env(ECO_PLACE_REPAIR)
    eco_place_repair $::env(ECO_SETUP_MARGIN)
  } else {
    repair_timing -setup -setup_margin 1.0 -skip_cell_moves -skip_placing_again -skip_last_gasp
  }
  report_checks -path_delay max -group_path_count 1 -format end
}
foreach object $kept {
  $object setDoNotTouch 0
}
foreach net $released {
  $net setDoNotTouch 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nothing outside the new logic may have changed but the pins of nets that it reads
set changed 0
dict for {name state} $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    if {[incr changed] <= 10} {
      puts "eco: $name changed from {$state} to {[expr {$inst eq "NULL" ? "nothing" : [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]}"
    }
  }
}
if {$changed > 0} {
  utl::error FLW 971 "ECO: $changed cells outside the new logic changed"
}
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend placed [$inst getName]
  }
}

# distance from the place that the edit gave each new cell that remains
set total 0
set farthest 0
set count 0
dict for {name location} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $location x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  incr total $distance
  set farthest [expr {max($farthest, $distance)}]
  incr count
}
puts [format "eco: %d new cells after repair (%d of the edit's %d kept), %d held, moved %.1f um on average and %.1f um at most" \
  [llength $placed] $count [dict size $start] [llength $held] [expr {double($total) / $dbu / max(1, $count)}] [expr {double($farthest) / $dbu}]]

# nets for the router: those of the edit and those whose pins changed here
set touched [read_list $::env(ECO_TOUCHED)]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
set list_file [open $::env(ECO_PLACE_TOUCHED) w]
puts $list_file [join $touched \n]
close $list_file
set list_file [open $::env(ECO_PLACE_CELLS) w]
puts $list_file [join $placed \n]
close $list_file
puts "eco: [llength $touched] nets with other pins"

write_db $::env(ECO_PLACE_DB)
