# Unchanged paths that read under ECO_SPACED_SLACK after the change: the nets that couple most onto
# them, where those have slack to spare, are routed again under a rule of double spacing, so that
# they leave the tracks beside the path. Release 1.1's repair wires of the matcher ran beside slot
# 4's context logic, added 4 to 5 fF of coupling to its nets of 8 fF, and took 0.3 ns from a path
# that the change does not touch. Routing the path's own nets with double spacing instead lost a
# further 0.14 ns to detours in the full channels around it.
source $::env(FLOW_DIR)corner_spef.tcl
set block [ord::get_db_block]
set spacing_spef $::env(OBJECTS_DIR)/eco_spacing.spef
set aggressor_slack 0.3
set aggressor_coupling 1e-3
set aggressor_count 50

proc read_corner_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set corner_file $::env(OBJECTS_DIR)/eco_spacing_$corner.spef
    corner_spef $spef [dict get $::env(CORNER_CAP_SCALE) $corner] $corner_file
    read_spef -corner $corner $corner_file
    file delete $corner_file
  }
}

# nets of the unchanged paths under the limit
proc path_nets {slack_limit new_cells} {
  set found [dict create]
  set paths 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_limit] {
    set nets {}
    set changed 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      if {[dict exists $new_cells [$inst getName]]} {
        set changed 1
        break
      }
      if {[get_property $pin direction] eq "output"} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} {
          lappend nets [$net getName]
        }
      }
    }
    if {!$changed} {
      incr paths
      foreach name $nets {
        dict set found $name 1
      }
    }
  }
  return [list $paths $found]
}

# coupling onto the given nets, summed by the other net, from the written extraction
proc coupling_onto {spef victims} {
  global block
  set names [dict create]
  set couplings [dict create]
  set file [open $spef]
  set section ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "\\*NAME_MAP*" $line]} {
      set section map
    } elseif {[string match "\\*D_NET *" $line]} {
      set section net
      set id [string range [lindex $line 1] 1 end]
      set inside [expr {[dict exists $names $id] && [dict exists $victims [dict get $names $id]]}]
    } elseif {[string match "\\*CAP*" $line] || [string match "\\*CONN*" $line] || [string match "\\*RES*" $line]} {
      set section [string tolower [string range $line 1 3]]
    } elseif {$section eq "map" && [regexp {^\*(\d+) (.*)$} $line -> id name]} {
      dict set names $id $name
    } elseif {$inside && $section eq "cap" && [llength $line] == 4} {
      lassign $line index first second value
      if {[lindex [split [string range $second 1 end] :] 0] eq $id} {
        set second $first
      }
      set other [lindex [split [string range $second 1 end] :] 0]
      set pin [lindex [split $second :] 1]
      if {![dict exists $names $other]} {
        continue
      }
      set name [dict get $names $other]
      if {![string is integer $pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          continue
        }
        set name [[[$inst findITerm $pin] getNet] getName]
      }
      dict set couplings $name [expr {([dict exists $couplings $name] ? [dict get $couplings $name] : 0.0) + $value}]
    } elseif {$line eq "*END"} {
      set inside 0
    }
  }
  close $file
  return $couplings
}

define_process_corner -ext_model_index 0 X
read_corner_parasitics $spacing_spef
set spacing_before [worst_slack -max]
lassign [path_nets $::env(ECO_SPACED_SLACK) $new_cells] spaced_paths victims
set couplings [coupling_onto $spacing_spef $victims]
file delete $spacing_spef

set ranked {}
dict for {name value} $couplings {
  set net [$block findNet $name]
  if {$value < $aggressor_coupling || [dict exists $victims $name] || $net eq "NULL" || [$net isSpecial]
      || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin [$net getFirstOutput]] slack_max]
  if {$slack ne "" && $slack >= $aggressor_slack} {
    lappend ranked [list $value $net]
  }
}
set aggressors [lmap entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$aggressor_count - 1}]] {lindex $entry 1}]
puts [format "eco: %d unchanged paths under %s ns, worst %.3f ns, %d nets on them; %d nets couple 1 fF or more onto them with %s ns to spare, %d routed again with double spacing" \
  $spaced_paths $::env(ECO_SPACED_SLACK) $spacing_before [dict size $victims] [llength $ranked] $aggressor_slack [llength $aggressors]]

if {[llength $aggressors] > 0} {
  if {[$block findNonDefaultRule eco_spaced] eq "NULL"} {
    create_ndr -name eco_spaced -spacing *2
  }
  global_route -start_incremental
  foreach net $aggressors {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr eco_spaced -net [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  read_corner_parasitics $spacing_spef
  file delete $spacing_spef
  puts [format "eco: worst setup slack %.3f ns before the spaced route, %.3f ns after" $spacing_before [worst_slack -max]]
  report_checks -path_delay max -group_path_count 5 -format end
}
