# the reference synthesis sets its own kit's buffer here
if {![info exists ::port_driver]} {
    set ::port_driver sg13g2_buf_2
}

# core clock
create_clock -name core_clk -period 7.8125 [get_ports core_clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan off
# clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers stay in the reset paths
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell $::port_driver -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# cell bus from the fft
set_input_delay {*}$core_outside -max 3.5 [get_ports in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports in_*]

# cell bus to the demapper
set_output_delay {*}$core_outside -max 3.1 [get_ports out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_*]

# register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan pins, chain 15 on the ring clock
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.1 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 3.5 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 3.1 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# resets
# both resets assert asynchronously and are released through a synchronizer of their own domain, so only a bound is kept
set_max_delay -ignore_clock_latency 7.8 -from [get_ports {core_rst_n ring_rst_n}]
# hold against an asynchronous assertion has no meaning
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# core and ring crossings
# the handshakes carry the configuration and status words through two-flop synchronizers and held words, so each path is bounded to one core period
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# as above, toward the ring
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# as above, toward the ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
