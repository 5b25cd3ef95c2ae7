source $::env(FLOW_DIR)corner_spef.tcl

# cells by place and size, nets by their pins, fill left out
proc layout_state {block} {
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# routed layout at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)cut_resistance.tcl

# extracted wires, each corner's capacitance scaled as sign-off scales it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_source.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  set corner_file $::env(OBJECTS_DIR)/eco_source_$corner.spef
  corner_spef $spef [dict get $::env(CORNER_CAP_SCALE) $corner] $corner_file
  read_spef -corner $corner $corner_file
  file delete $corner_file
}
file delete $spef
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

lassign [layout_state $block] cells_before nets_before

# repairs against the extracted load
remove_fillers
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)

# Where a release asks for it (ECO_RESET_REPAIR, a margin in ns), the raw resets' paths through the
# scan bypass, which only the shift mode times (scan_mode 1), get their weaker buffers sized up to
# ECO_RESET_BUFFER. The functional case analysis is set again before the constraints are written.
if {[info exists ::env(ECO_RESET_REPAIR)]} {
  set_case_analysis 1 [get_ports scan_mode]
  set reset_buffer [[ord::get_db] findMaster $::env(ECO_RESET_BUFFER)]
  set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set weaker [lrange $buffers 0 [expr {[lsearch -exact $buffers $::env(ECO_RESET_BUFFER)] - 1}]]
  for {set round 1} {$round <= 3} {incr round} {
    set weak {}
    set worst 1.0
    foreach path [find_timing_paths -from [get_ports {core_rst_n ring_rst_n}] -path_delay max \
        -slack_max $::env(ECO_RESET_REPAIR) -group_path_count 1000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
      foreach point [$path points] {
        set inst [$block findInst [file dirname [get_full_name [$point pin]]]]
        if {$inst ne "NULL" && [lsearch -exact $weaker [[$inst getMaster] getName]] >= 0} {
          dict set weak [$inst getName] $inst
        }
      }
    }
    if {[dict size $weak] == 0} {
      break
    }
    dict for {name inst} $weak {
      $inst swapMaster $reset_buffer
    }
    puts [format "eco: reset paths round %d, worst %.3f ns, %d buffers sized to %s" $round [expr {$worst * 1e9}] \
      [dict size $weak] $::env(ECO_RESET_BUFFER)]
  }
  set_case_analysis 0 [get_ports scan_mode]
}

# where a release asks for it (ECO_SETUP_REPAIR, a margin in ns), the last setup misses are repaired
# here, against every exception of the constraints, which the change's own layout steps may not all read
if {[info exists ::env(ECO_SETUP_REPAIR)] && [worst_slack -max] < $::env(ECO_SETUP_REPAIR)} {
  source $::env(ECO_SETUP_REPAIR_HOOK)
  eco_setup_repair $::env(ECO_SETUP_REPAIR)
}

# the hold repair also pads ends that already meet its margin, so it runs only when one misses it
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
lassign [layout_state $block] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}
set removed_cells {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed_cells $name
  }
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 950 "ECO: [llength $changed_cells] cells added, resized or moved, [llength $removed_cells] removed, [dict size $touched] nets touched."

# the routed layout passes through as it is when nothing needs repair
if {[dict size $touched] == 0 && [llength $removed_cells] == 0} {
  utl::info FLW 951 "ECO: nothing to repair, the routed layout stands."
  exit 0
}

# wires of the touched nets routed again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies as the flow left them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
  error "ECO: the router left violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# the flow's final report and merge take it from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
