proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting INTEGRATION_CORNER slow]
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "INTEGRATION_CORNER is '$corner', not one of [dict keys $libraries]"
}
lassign [dict get $libraries $corner] cell_corner sram_corner
set results [setting INTEGRATION_RESULTS build/flow/results/ihp-sg13g2/pyrite_aci/eco]
set def [setting INTEGRATION_DEF $results/6_final.def]
set sdc [setting INTEGRATION_SDC $root/constraints/pyrite_aci.sdc]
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
puts "constraints $sdc"
report_parasitic_annotation -report_unannotated

# insertion delay of every sink at its active edge
# early and late arrivals differ only by the symmetric derates, so their midpoint is the delay without them
puts ""
puts [format "%-9s %-9s %6s %8s %8s %8s %8s %8s %8s" clock sinks count min mean max skew early late]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  if {[llength [all_registers -fall_clock $clock]] > 0} {
    error "$clock has falling-edge registers, which this report does not measure"
  }
  set registers {}
  set srams {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e10} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    set delay [list [expr {($early + $late) / 2.0}] $early $late]
    if {[get_property [$pin instance] ref_name] eq $sram} {
      lappend srams $delay
    } else {
      lappend registers $delay
    }
  }
  if {[llength $registers] == 0} {
    error "$clock reaches no register"
  }
  set all [concat $registers $srams]
  foreach {label delays} [list registers $registers SRAMs $srams all $all] {
    if {[llength $delays] == 0} {
      puts [format "%-9s %-9s %6d" $clock $label 0]
      continue
    }
    set middles [lsort -real [lmap delay $delays {lindex $delay 0}]]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set early [tcl::mathfunc::min {*}[lmap delay $delays {lindex $delay 1}]]
    set late [tcl::mathfunc::max {*}[lmap delay $delays {lindex $delay 2}]]
    puts [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $delays] \
      [lindex $middles 0] $mean [lindex $middles end] [expr {[lindex $middles end] - [lindex $middles 0]}] $early $late]
  }

  # the port budgets count from this, the mean over the registers alone
  puts [format "%-9s reference %15.3f" $clock [mean_clock_arrival $clock]]
}

