# the reference synthesis sets its own kit's buffer here
if {![info exists ::port_driver]} {
    set ::port_driver sg13g2_buf_2
}

# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shifting
# every flop takes its scan input and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so the reset pins reach every flop directly
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell $::port_driver -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# pins of the core clock
set core_inputs [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# pins of the ring clock, chain 15 among them
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan controls
set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]

# resets
# both resets are asynchronous to the shift clocks and reach every flop's clear here, so only a bound is kept
set_max_delay -ignore_clock_latency 7.8 -from [get_ports {core_rst_n ring_rst_n}]
# hold against an asynchronous assertion has no meaning
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# core and ring crossings
# the functional paths between the clocks stay in the netlist while shifting, bounded as in the functional mode
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# as above, toward the ring
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the shift clocks come from separate pins with no defined phase, so no hold relation exists between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# as above, toward the ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
