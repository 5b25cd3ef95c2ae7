proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting INTEGRATION_CORNER fast]
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "INTEGRATION_CORNER is '$corner', not one of [dict keys $libraries]"
}
lassign [dict get $libraries $corner] cell_corner sram_corner
set mode [setting INTEGRATION_MODE func]
set constraints [dict create func pyrite_aci.sdc shift pyrite_aci_shift.sdc]
if {![dict exists $constraints $mode]} {
  error "INTEGRATION_MODE is '$mode', not one of [dict keys $constraints]"
}
set sdc [setting INTEGRATION_SDC $root/constraints/[dict get $constraints $mode]]
set results [setting INTEGRATION_RESULTS build/flow/results/ihp-sg13g2/pyrite_aci/eco]
set def [setting INTEGRATION_DEF $results/6_final.def]
set platform [setting INTEGRATION_PLATFORM $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram [setting SRAM_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist]

# the flow writes a corner's own extraction only where it scales one
set spef [setting INTEGRATION_SPEF $results/6_final_$corner.spef]
set spef_note "the flow's extraction for this corner"
if {[info exists ::env(INTEGRATION_SPEF)]} {
  set spef_note "given by INTEGRATION_SPEF"
} elseif {![file exists $spef]} {
  set spef $results/6_final.spef
  set spef_note "the flow's nominal extraction, not scaled for this corner"
}

# layout and timing views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/${sram}_$sram_corner.lib
read_def $def
read_spef $spef

# the constraints place the port budgets on the built tree
cd $root
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "layout     $def"
puts "parasitics $spef ($spef_note)"
puts "corner     $corner (cells $cell_corner, SRAMs $sram_corner)"
puts "mode       $mode, $sdc"
report_parasitic_annotation -report_unannotated

# pin placement and the largest load behind a pin, buses together
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  set net [sta::find_net [[$bterm getNet] getName]]
  if {$net eq "NULL"} {
    error "no timing net for [$bterm getName]"
  }
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set gaps [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      set along [expr {($side in {west east} ? $y : $x) / $dbu}]
      dict lappend groups $base [list [$bterm getIoType] $side [[$box getTechLayer] getName] $along $load]
    }
  }
}
puts ""
puts [format "%-18s %-6s %5s %-6s %-8s %10s %10s %8s" pins dir count side layer from_um to_um load_ff]
foreach base [lsort [dict keys $groups]] {
  set shapes [dict get $groups $base]
  set along [lsort -real [lmap shape $shapes {lindex $shape 3}]]
  foreach field {0 1 2} {
    set values($field) [join [lsort -unique [lmap shape $shapes {lindex $shape $field}]] ,]
  }
  set load [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
  puts [format "%-18s %-6s %5d %-6s %-8s %10.2f %10.2f %8.1f" $base [string tolower $values(0)] [llength $shapes] \
    $values(1) $values(2) [lindex $along 0] [lindex $along end] $load]
}

# supply straps on the top layer and their distance to the die edge
puts ""
set edge [dict create west 1e9 east 1e9 south 1e9 north 1e9]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      puts [format "%-4s TopMetal2 %-6s width %5.2f  x %8.2f %8.2f  y %8.2f %8.2f" [$net getName] \
        [string tolower [$box getWireShapeType]] $width \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      dict set edge west [expr {min([dict get $edge west], [$box xMin] - [$die xMin])}]
      dict set edge east [expr {min([dict get $edge east], [$die xMax] - [$box xMax])}]
      dict set edge south [expr {min([dict get $edge south], [$box yMin] - [$die yMin])}]
      dict set edge north [expr {min([dict get $edge north], [$die yMax] - [$box yMax])}]
    }
  }
}
dict for {side gap} $edge {
  if {$gap >= 1e9} {
    error "no TopMetal2 supply shape found"
  }
  puts [format "TopMetal2 to the %-5s edge %6.2f um" $side [expr {$gap / double($dbu)}]]
}

# scan chains, followed through repair buffers from each scan_in to its scan_out
proc chain_step {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {_(buf|dlygate[0-9a-z]*|inv)_} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $flops $ports]
}
puts ""
set instances [llength [$block getInsts]]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL"} {
    lassign [chain_step $net] flops ports
    if {[llength $flops] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        error "chain $chain ends after $length flops at '$ports'"
      }
      break
    }
    if {[llength $flops] > 1 || $length > $instances} {
      error "chain $chain forks or loops after $length flops"
    }
    set flop [lindex $flops 0]
    lappend clocks {*}[lmap clock [get_property [sta::find_pin "[$flop getName]/CLK"] clocks] {get_name $clock}]
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    error "chain $chain stops at an open Q after $length flops"
  }
  puts [format "chain %2d  %5d flops  %s" $chain $length [lsort -unique $clocks]]
  incr chain
}
if {$chain == 0} {
  error "no scan_in port found"
}

# worst hold and setup slack of each port group and clock
proc port_slack {direction ports} {
  set found [dict create]
  foreach delay {min max} {
    set ends [find_timing_paths -path_delay $delay [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
      -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      set port [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      set slack [get_property $end slack]
      if {![dict exists $found $clock $delay] || $slack < [lindex [dict get $found $clock $delay] 0]} {
        dict set found $clock $delay [list $slack $port]
      }
    }
  }
  return $found
}
puts ""
puts [format "%-18s %-6s %-9s %8s %-18s %8s %-18s" ports dir clock hold port setup port]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach base [lsort [dict keys $groups]] {
  if {$base in $clock_ports} continue
  set direction [string tolower [lindex [dict get $groups $base] 0 0]]
  set ports [get_ports $base*]
  if {[llength $ports] != [llength [dict get $groups $base]]} {
    error "$base* names [llength $ports] ports, the layout has [llength [dict get $groups $base]] pins"
  }
  set found [port_slack $direction $ports]
  if {[dict size $found] == 0} {
    puts [format "%-18s %-6s %-9s %8s" $base $direction - "no timed path"]
  }
  dict for {clock delays} $found {
    set row [list $base $direction $clock]
    foreach delay {min max} {
      if {[dict exists $delays $delay]} {
        lassign [dict get $delays $delay] slack port
        lappend row [format %.3f $slack] $port
      } else {
        lappend row - -
      }
    }
    puts [format "%-18s %-6s %-9s %8s %-18s %8s %-18s" {*}$row]
  }
}

# worst hold path into and out of the block
puts ""
report_checks -path_delay min -from [all_inputs -no_clocks] -fields {slew cap} -digits 3
report_checks -path_delay min -to [all_outputs] -fields {slew cap} -digits 3
