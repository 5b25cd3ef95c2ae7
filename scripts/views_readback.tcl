# reads every hand-off view back in OpenROAD and prints what it found
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
    return 0
  }
  return 1
}

# abstract against the kit's technology
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[need $views/pyrite_aci.lef]} {
  read_lef $views/pyrite_aci.lef
  set master [[ord::get_db] findMaster pyrite_aci]
  if {$master eq "NULL"} {
    fail "the LEF defines no macro pyrite_aci"
  } else {
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend supplies "[$mterm getName]:[[$box getTechLayer] getName]"
          }
        }
      } else {
        incr signals
      }
    }
    set supplies [lsort -unique $supplies]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    puts "views: LEF pyrite_aci ${width} x ${height} um, $signals signal pins, supply pins $supplies"
    if {$signals != 244} {
      fail "the LEF has $signals signal pins, the block has 244"
    }
    if {[lsearch $supplies VDD:TopMetal2] < 0 || [lsearch $supplies VSS:TopMetal2] < 0} {
      fail "the LEF has no TopMetal2 supply pins"
    }
  }
}

# timing models, one per corner
foreach corner {slow typ fast} {
  set lib $views/pyrite_aci_$corner.lib
  if {[need $lib]} {
    set before [llength [get_lib_cells -quiet */pyrite_aci]]
    read_liberty $lib
    if {[llength [get_lib_cells -quiet */pyrite_aci]] != $before + 1} {
      fail "$lib holds no cell pyrite_aci"
    } else {
      puts "views: Liberty $corner read, cell pyrite_aci"
    }
  }
}

# netlist, linked with the kit's cells, and its parasitics and constraints
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {[need $views/pyrite_aci.v]} {
  read_verilog $views/pyrite_aci.v
  link_design pyrite_aci
  puts "views: netlist [llength [get_cells *]] instances, [llength [get_ports *]] ports"
  foreach corner {slow typ fast} {
    if {[need $views/pyrite_aci_$corner.spef]} {
      read_spef $views/pyrite_aci_$corner.spef
      puts "views: SPEF $corner read"
    }
  }
  foreach mode {func shift} {
    set sdc $views/pyrite_aci_$mode.sdc
    if {[need $sdc]} {
      set text [read [open $sdc]]
      if {[regexp -line {^\s*(source|read_sdc)\s} $text]} {
        fail "$sdc sources another file"
      }
      read_sdc $sdc
      puts "views: SDC $mode, [llength [all_clocks]] clocks"
    }
  }
}

if {$failures > 0} {
  puts "views: $failures failures"
  exit 1
}
puts "views: pass"
