set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)

proc item {name count detail} {
  puts "check_flow: item $name $count $detail"
}

# constraints as the flow reads them behind the tree; the wrapper reads the warnings between the marks
set tree_built $::env(CHECK_TREE)
if {$tree_built} {
  set ::clock_tree_built 1
}
puts "check_flow: sdc begin"
read_sdc $::env(CHECK_SDC)
puts "check_flow: sdc end"
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.rpt

# legal placement of every cell
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  item placement 1 "[string map {\n " "} $message], see $out/placement.rpt"
} else {
  item placement 0 "every cell legal"
}

# macros placed inside the core, on the grid, upright or mirrored, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "$name at ($x $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macro in the layout"
}
item macros [llength $faults] [join [linsert [lrange $faults 0 4] 0 "[llength $macros] macros"] {, }]

# every supply pin on a net of its own kind
set open_supplies 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {[llength $examples] < 5} {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
item supply $open_supplies [join [linsert $examples 0 "$open_supplies supply pins off a net of their kind"] {, }]

# signal nets with two or more pins and no wire
set unrouted 0
set examples {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }
}
item unrouted $unrouted [join [linsert $examples 0 "$unrouted nets without wires"] {, }]
puts "check_flow: done"
