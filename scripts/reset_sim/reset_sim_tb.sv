`timescale 1ns / 1fs

module reset_sim_tb;

    localparam real CORE_HALF = 3.90625;
    localparam real RING_HALF = 25.0;
    localparam real RING_OFFSET = 0.4;
    localparam real CORE_DRIVE = 2.0;
    localparam real RING_DRIVE = 10.0;
    localparam logic [3:0] NODE = 4'h3;
    localparam int LAST_CARRIER = 4096;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_pilot = 1'b0;
    logic        in_symbol_start = 1'b0;
    logic [11:0] in_cell_re = '0;
    logic [11:0] in_cell_im = '0;
    logic [11:0] in_est_re = '0;
    logic [11:0] in_est_im = '0;
    logic [12:0] in_carrier = '0;
    logic [1:0]  in_channel = '0;
    logic        out_valid;
    logic        out_pilot;
    logic        out_symbol_start;
    logic [11:0] out_cell_re;
    logic [11:0] out_cell_im;
    logic [11:0] out_est_re;
    logic [11:0] out_est_im;
    logic [12:0] out_carrier;
    logic [1:0]  out_channel;
    logic [7:0]  out_weight;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    pyrite_aci u_dut (.*);

    // clocks, ring edges kept away from core edges
    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // x checks from the moment both resets are asserted
    bit checking = 0;
    int core_samples = 0;
    int ring_samples = 0;
    int control_unknown = 0;
    int weight_unknown = 0;
    int data_unknown = 0;
    int ring_unknown = 0;
    int responses = 0;
    int valid_cells = 0;
    int response_unknown = 0;

    task automatic report_unknown(string what, string value);
        if (control_unknown + weight_unknown + data_unknown + ring_unknown + response_unknown <= 20) begin
            $display("X at %0.3f ns: %s = %s", $realtime, what, value);
        end
    endtask

    task automatic check_core();
        core_samples++;
        if (out_valid === 1'b1) begin
            valid_cells++;
        end
        if (^{out_valid, out_pilot, out_symbol_start} === 1'bx) begin
            control_unknown++;
            report_unknown("out_valid out_pilot out_symbol_start",
                           $sformatf("%b %b %b", out_valid, out_pilot, out_symbol_start));
        end
        if (out_valid === 1'b1 && ^out_weight === 1'bx) begin
            weight_unknown++;
            report_unknown("out_weight", $sformatf("%b", out_weight));
        end
        if (^{out_cell_re, out_cell_im, out_est_re, out_est_im, out_carrier, out_channel} === 1'bx
                || (out_valid !== 1'b1 && ^out_weight === 1'bx)) begin
            data_unknown++;
            report_unknown("out_cell out_est out_carrier out_channel out_weight",
                           $sformatf("%h %h %h %h %h %h %h", out_cell_re, out_cell_im, out_est_re,
                                     out_est_im, out_carrier, out_channel, out_weight));
        end
    endtask

    task automatic check_ring();
        ring_samples++;
        if (^ring_out_valid === 1'bx) begin
            ring_unknown++;
            report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
        end
        if (ring_out_valid === 1'b1 && ring_out_data[31:28] === NODE && ring_out_data[26] === 1'b1) begin
            responses++;
            if (^ring_out_data === 1'bx) begin
                response_unknown++;
                report_unknown("ring_out_data of a response", $sformatf("%h", ring_out_data));
            end
        end else if (^ring_out_data === 1'bx) begin
            ring_unknown++;
            report_unknown("ring_out_data", $sformatf("%h", ring_out_data));
        end
    endtask

    // outputs change only at rising edges and at a reset, so mid-cycle samples are stable
    always @(negedge core_clk) begin
        if (checking) begin
            check_core();
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            check_ring();
        end
    end

    // cell source
    int unsigned noise_state = 32'h1234_5678;

    function automatic int noise(int span);
        noise_state = noise_state * 32'd1664525 + 32'd1013904223;
        return int'(noise_state[23:12] % span) - span / 2;
    endfunction

    task automatic core_idle(int cycles);
        repeat (cycles) begin
            @(posedge core_clk);
            #(CORE_DRIVE);
            in_valid = 1'b0;
            in_symbol_start = 1'b0;
            in_pilot = 1'b0;
        end
    endtask

    task automatic send_cell(int channel, int carrier, bit start);
        bit pilot;
        pilot = carrier % 12 == 0 || carrier == LAST_CARRIER;
        @(posedge core_clk);
        #(CORE_DRIVE);
        in_valid = 1'b1;
        in_symbol_start = start;
        in_pilot = pilot;
        in_channel = 2'(channel);
        in_carrier = 13'(carrier);
        in_est_re = pilot ? 12'sd533 : 12'sd400;
        in_est_im = 12'sd0;
        in_cell_re = 12'(int'(in_est_re) + noise(64));
        in_cell_im = 12'(noise(64));
    endtask

    // a symbol of one channel, with idle cycles inside and an optional out-of-order cell
    task automatic send_symbol(int channel, int first, int last, bit bad_cell);
        for (int k = first; k <= last; k++) begin
            send_cell(channel, k, k == first);
            if (k % 1000 == 999) begin
                core_idle(3);
            end
            if (bad_cell && k == 2000) begin
                send_cell(channel, 17, 1'b0);
            end
        end
        core_idle(1);
    endtask

    // ring frames
    task automatic ring_frame(logic [3:0] node, bit write, logic [7:0] address, logic [15:0] data);
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_valid = 1'b1;
        ring_in_data = {node, write, 1'b0, 2'b00, address, data};
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic ring_read_all();
        for (int address = 0; address < 256; address++) begin
            ring_frame(NODE, 1'b0, 8'(address), 16'hffff);
            if (address % 16 == 5) begin
                ring_frame(4'h9, 1'b1, 8'(address), 16'h5a5a);
            end
        end
    endtask

    task automatic ring_configure();
        ring_frame(NODE, 1'b1, 8'h01, 16'h1111);
        for (int channel = 0; channel < 4; channel++) begin
            ring_frame(NODE, 1'b1, 8'h10 + 8'(channel), 16'h0000);
        end
        ring_frame(NODE, 1'b1, 8'h04, 16'h00ff);
    endtask

    // ring traffic runs beside the cells until the end
    bit ring_busy = 1;

    initial begin
        wait (checking);
        @(posedge ring_rst_n);
        repeat (6) @(posedge ring_clk);
        ring_configure();
        while (ring_busy) begin
            ring_read_all();
        end
    end

    task automatic pulse_core_reset();
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset();
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
    endtask

    task automatic unknown_inputs();
        in_valid = 1'bx;
        in_pilot = 1'bx;
        in_symbol_start = 1'bx;
        in_cell_re = 'x;
        in_cell_im = 'x;
        in_est_re = 'x;
        in_est_im = 'x;
        in_carrier = 'x;
        in_channel = 'x;
        ring_in_valid = 1'bx;
        ring_in_data = 'x;
    endtask

    initial begin
        // unknown inputs and state until each reset is released, so that every flop without a
        // reset holds x when the resets arrive
        unknown_inputs();
        repeat (20) @(posedge core_clk);

        // both resets at their minimum lengths
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.1;
        checking = 1;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        in_valid = 1'b0;
        in_pilot = 1'b0;
        in_symbol_start = 1'b0;
        repeat (4) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;

        // configuration reaches the core within 2 us
        core_idle(400);

        // channel 0 reaches a window end and a table write, channel 1 runs beside it
        send_symbol(0, 0, LAST_CARRIER, 1'b0);
        send_symbol(1, 0, LAST_CARRIER, 1'b0);
        send_symbol(0, 0, LAST_CARRIER, 1'b0);
        send_symbol(1, 0, LAST_CARRIER, 1'b1);
        send_symbol(0, 0, LAST_CARRIER, 1'b0);
        send_symbol(2, 5, 300, 1'b0);
        core_idle(1600);
        send_symbol(0, 0, LAST_CARRIER, 1'b0);
        send_symbol(0, 0, 200, 1'b0);

        // each reset alone in mid-traffic, then both together
        fork
            send_symbol(1, 0, LAST_CARRIER, 1'b0);
            begin
                core_idle(1000);
                pulse_core_reset();
            end
        join
        fork
            send_symbol(3, 0, LAST_CARRIER, 1'b0);
            begin
                core_idle(1000);
                pulse_ring_reset();
            end
        join
        fork
            pulse_core_reset();
            pulse_ring_reset();
        join
        core_idle(400);
        send_symbol(0, 0, LAST_CARRIER, 1'b0);
        core_idle(100);
        ring_busy = 0;
        core_idle(200);

        $display("core samples %0d (%0d valid cells), ring samples %0d (%0d read responses)",
                 core_samples, valid_cells, ring_samples, responses);
        $display("unknown samples: control %0d, out_weight when valid %0d, other out_* %0d, ring_out %0d, read responses %0d",
                 control_unknown, weight_unknown, data_unknown, ring_unknown, response_unknown);
        if (control_unknown + weight_unknown + data_unknown + ring_unknown + response_unknown == 0
                && responses > 0 && core_samples > 0) begin
            $display("RESET SIM PASS");
        end else begin
            $display("RESET SIM FAIL");
        end
        $finish;
    end

endmodule
