lassign $argv kit out_dir threads run
set top pyrite_aci
set platforms $::env(FLOW_HOME)/platforms

# kit views
switch $kit {
    ihp {
        set file_list rtl/files_ihp.f
        set libs [list \
            $platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
        set lefs [list \
            $platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
        set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
        set clock_gates {sg13g2_slgcp_1}
    }
    sky130 {
        set file_list rtl/files_sky130.f
        set sky130_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
        set sky130_sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
        set libs [list \
            $sky130_cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
            $sky130_sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
        set lefs [list \
            $platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $sky130_sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
        set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_ef_sc_hd__*}
        set clock_gates {sky130_fd_sc_hd__sdlclkp_1}
        set ::port_driver sky130_fd_sc_hd__buf_2
    }
    default {
        error "kit must be ihp or sky130, not '$kit'"
    }
}

# source list, one path or +incdir+ per line
if {![file exists $file_list]} {
    error "$file_list is missing"
}
set sources {}
set include_dirs {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend include_dirs {*}[lrange [split $word +] 2 end]
        } else {
            lappend sources $word
        }
    }
}
close $list_channel

set_thread_count $threads
foreach lib $libs {
    read_liberty $lib
}
set_dont_use -quiet $dont_use
foreach lef $lefs {
    read_lef $lef
}

# registers as written, so that sign-off can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 4096
set_reset_inputs {core_rst_n ring_rst_n}

# the count run keeps each unit apart and writes no netlist
if {$run eq "count"} {
    set_keep_hierarchy -all -across
}

set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}
# bits of unpacked arrays are counted over the whole array, as sign-off reads the rtl. Named by
# element, the one-bit array u_weight.error_q[2:8] takes names that sign-off gives to other bits
read_rtl -top $top -arrays registers {*}$include_options {*}$sources
link_design $top

# clock gates stay even where their enable is constant
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [get_name $lib_cell] in $clock_gates} {
        set_dont_touch $cell
    }
}

# the constraints leave out their two-cycle exceptions when this is set: with those of release 1.2
# in its reading, synthesis built about 6,000 more cells (122,683 against 115,557)
set ::synthesis_reading 1
read_sdc -read_dir /opt/signoff constraints/pyrite_aci.sdc

file mkdir $out_dir

if {$run eq "count"} {
    synthesize
    set counts [dict create]
    foreach cell [get_cells *] {
        if {[get_property $cell is_macro]} {
            continue
        }
        set name [get_full_name $cell]
        set unit [lindex [split $name /.] 0]
        if {$unit eq $name || [string match _* $unit]} {
            set unit top
        }
        dict incr counts $unit
    }
    set report [open $out_dir/cells_by_unit.txt w]
    puts $report [format "%-24s %8s" unit cells]
    set total 0
    foreach unit [lsort [dict keys $counts]] {
        puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
        incr total [dict get $counts $unit]
    }
    puts $report [format "%-24s %8d" total $total]
    close $report
    report_cell_usage > $out_dir/cells_by_unit_detail.txt
    exit 0
}

if {$kit eq "ihp"} {
    file delete -force $out_dir/stages
    synthesize -stages $out_dir/stages
} else {
    synthesize
}

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cells and area, with and without buffers and ties
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set buffers 0
set buffer_area 0.0
set ties 0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    set ref_name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    } elseif {[string match *tie* $ref_name] || [string match *conb* $ref_name]} {
        incr ties
    }
}
set summary [open $out_dir/area.txt w]
puts $summary [format "%-28s %12d" cells $cells]
puts $summary [format "%-28s %12d" buffers $buffers]
puts $summary [format "%-28s %12d" ties $ties]
puts $summary [format "%-28s %12d" cells_without_buffers_ties [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-28s %12.1f" cell_area_um2 $area]
puts $summary [format "%-28s %12.1f" cell_area_without_buffers_um2 [expr {$area - $buffer_area}]]
puts $summary [format "%-28s %12d" macros $macros]
puts $summary [format "%-28s %12.1f" macro_area_um2 $macro_area]
close $summary
