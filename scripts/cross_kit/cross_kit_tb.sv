`timescale 1ns / 1fs

module cross_kit_tb;

    localparam real CORE_HALF = 3.90625;
    localparam real RING_HALF = 25.0;
    localparam real CORE_DRIVE = 2.0;
    localparam real RING_DRIVE = 10.0;
    localparam real PI = 3.141592653589793;
    localparam logic [3:0] NODE = 4'h3;
    localparam int LAST_CARRIER = 4096;

    // every ring edge falls at least 0.38 ns away from every core edge, so a zero-delay run
    // never sees the two clocks in one time step
    localparam real RING_OFFSET = 0.4;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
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
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    pyrite_aci u_dut (.*);

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // output streams, sampled mid-cycle where the registered outputs are stable
    int cycles = 50000;
    int core_cycle = 0;
    int ring_cycle = 0;
    int core_file;
    int ring_file;
    string stream = "stream";

    always @(negedge core_clk) begin
        if (core_cycle < cycles) begin
            $fdisplay(core_file, "%0d %b %b %b %h %h %h %h %h %h %h", core_cycle, out_valid, out_pilot,
                      out_symbol_start, out_cell_re, out_cell_im, out_est_re, out_est_im, out_carrier,
                      out_channel, out_weight);
        end
        core_cycle++;
    end

    always @(negedge ring_clk) begin
        if (core_cycle < cycles) begin
            $fdisplay(ring_file, "%0d %b %h", ring_cycle, ring_out_valid, ring_out_data);
            ring_cycle++;
        end
    end

    // what the workload reached: a table is valid only after a window end and its table
    // writes, and a slot's amplitude leaves 0 only through a loop update
    int sent_re[4][8192];
    int sent_im[4][8192];
    int corrected[4] = '{0, 0, 0, 0};
    logic [3:0] table_valid_seen = '0;
    int active_slots_seen[4] = '{0, 0, 0, 0};

    always @(negedge core_clk) begin
        if (out_valid === 1'b1 && ^{out_channel, out_carrier} !== 1'bx) begin
            if (int'($signed(out_cell_re)) != sent_re[out_channel][out_carrier]
                    || int'($signed(out_cell_im)) != sent_im[out_channel][out_carrier]) begin
                corrected[out_channel]++;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1 && ring_out_data[31:28] === NODE && ring_out_data[26] === 1'b1) begin
            if (ring_out_data[23:16] === 8'h20 && ^ring_out_data[5:2] !== 1'bx) begin
                table_valid_seen |= ring_out_data[5:2];
            end
            if (ring_out_data[23:21] === 3'b010 && ring_out_data[15] === 1'b1) begin
                active_slots_seen[ring_out_data[20:19]]++;
            end
        end
    end

    // tones of every channel in one list
    typedef struct {
        int  channel;
        real position;
        real amplitude;
        real phase;
        real phase_step;
    } tone_t;

    tone_t tones[$];

    // a tone advances by its position times 1.25 cycles per symbol (guard interval 1/4)
    initial begin
        tones.push_back('{0, 100.3, 300.0, 0.10, 0.375});
        tones.push_back('{0, 4072.3, 120.0, 0.40, 0.375});
        tones.push_back('{1, 2500.7, 260.0, 0.00, 0.875});
        tones.push_back('{2, 1234.5, 200.0, 0.25, 0.125});
        tones.push_back('{3, 3000.0, 200.0, 0.75, 0.0});
    end

    int channel_gain[4] = '{450, 420, 380, 400};
    int symbol_index[4] = '{0, 0, 0, 0};

    // fixed pseudo-random sequence, the same in every run
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int noise(int span);
        return int'(next_random() % (2 * span + 1)) - span;
    endfunction

    function automatic int saturate(real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        return rounded > 2047 ? 2047 : (rounded < -2048 ? -2048 : rounded);
    endfunction

    function automatic bit is_pilot(int carrier, int index);
        return carrier == 0 || carrier == LAST_CARRIER || carrier % 12 == 3 * (index % 4);
    endfunction

    function automatic real pilot_sign(int carrier);
        int unsigned hash;
        hash = carrier * 32'd1103515245 + 32'd12345;
        return hash[16] ? -1.0 : 1.0;
    endfunction

    // leakage of the channel's tones into one carrier (the tone's DFT kernel, 64 carriers each way)
    task automatic leakage(int channel, int index, int carrier, output real leak_re, output real leak_im);
        leak_re = 0.0;
        leak_im = 0.0;
        foreach (tones[t]) begin
            real offset;
            real magnitude;
            real angle;
            if (tones[t].channel != channel) begin
                continue;
            end
            offset = tones[t].position - carrier;
            if (offset > 64.0 || offset < -64.0) begin
                continue;
            end
            angle = 2.0 * PI * (tones[t].phase + index * tones[t].phase_step) + PI * offset;
            if (offset < 1.0e-9 && offset > -1.0e-9) begin
                magnitude = tones[t].amplitude;
            end else begin
                magnitude = tones[t].amplitude * $sin(PI * offset) / (PI * offset);
            end
            leak_re += magnitude * $cos(angle);
            leak_im += magnitude * $sin(angle);
        end
    endtask

    task automatic core_idle(int count);
        repeat (count) begin
            @(posedge core_clk);
            #(CORE_DRIVE);
            in_valid = 1'b0;
            in_symbol_start = 1'b0;
            in_pilot = 1'b0;
        end
    endtask

    task automatic send_cell(int channel, int index, int carrier, bit start);
        real leak_re;
        real leak_im;
        real value_re;
        real value_im;
        real gain;
        bit  pilot;
        gain = channel_gain[channel];
        pilot = is_pilot(carrier, index);
        if (pilot) begin
            value_re = pilot_sign(carrier) * 4.0 / 3.0;
            value_im = 0.0;
        end else begin
            value_re = next_random() % 2 == 1 ? 0.7071 : -0.7071;
            value_im = next_random() % 2 == 1 ? 0.7071 : -0.7071;
        end
        leakage(channel, index, carrier, leak_re, leak_im);
        @(posedge core_clk);
        #(CORE_DRIVE);
        in_valid = 1'b1;
        in_symbol_start = start;
        in_pilot = pilot;
        in_channel = 2'(channel);
        in_carrier = 13'(carrier);
        in_est_re = 12'(pilot ? saturate(gain * value_re) : saturate(gain));
        in_est_im = 12'd0;
        in_cell_re = 12'(saturate(gain * value_re + leak_re + noise(6)));
        in_cell_im = 12'(saturate(gain * value_im + leak_im + noise(6)));
        sent_re[channel][carrier] = int'($signed(in_cell_re));
        sent_im[channel][carrier] = int'($signed(in_cell_im));
    endtask

    // one whole symbol, with short gaps in valid and, where asked, one carrier out of order
    task automatic send_symbol(int channel, bit bad_cell);
        int index;
        index = symbol_index[channel];
        for (int k = 0; k <= LAST_CARRIER; k++) begin
            send_cell(channel, index, k, k == 0);
            if (k % 1024 == 1023) begin
                core_idle(2);
            end
            if (bad_cell && k == 1500) begin
                send_cell(channel, index, 1400, 1'b0);
            end
        end
        symbol_index[channel]++;
        core_idle(4);
    endtask

    // ring frames, one per ring cycle
    task automatic ring_frame(logic [3:0] node, bit write, logic [7:0] address, logic [15:0] data);
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_valid = 1'b1;
        ring_in_data = {node, write, 1'b0, 2'b00, address, data};
    endtask

    task automatic ring_idle();
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // read-back of status, noise and the slots of every channel, with forwarded frames,
    // idle cycles and writes of unchanged values among them
    task automatic ring_poll();
        ring_frame(NODE, 1'b0, 8'h20, 16'h0000);
        for (int channel = 0; channel < 4; channel++) begin
            ring_frame(NODE, 1'b0, 8'h21 + 8'(channel), 16'h0000);
        end
        ring_idle();
        for (int slot = 0; slot < 8; slot++) begin
            for (int channel = 0; channel < 2; channel++) begin
                ring_frame(NODE, 1'b0, 8'h40 + 8'(8 * channel + slot), 16'h0000);
                ring_frame(NODE, 1'b0, 8'h60 + 8'(8 * channel + slot), 16'h0000);
            end
            if (slot % 3 == 0) begin
                ring_idle();
            end
        end
        ring_frame(4'h7, 1'b0, 8'h20, 16'(next_random()));
        ring_frame(NODE, 1'b1, 8'h02, 16'h0040);
        ring_frame(4'h5, 1'b1, 8'h01, 16'(next_random()));
        ring_frame(NODE, 1'b1, 8'h26, 16'hbeef);
        ring_frame({NODE[3:1], ~NODE[0]}, 1'b0, 8'h00, 16'h0000);
        ring_frame(NODE, 1'b0, 8'h01, 16'h0000);
        ring_idle();
        ring_idle();
    endtask

    initial begin
        if (!$value$plusargs("stream=%s", stream)) begin
            stream = "stream";
        end
        void'($value$plusargs("cycles=%d", cycles));
        core_file = $fopen({stream, "_core.txt"}, "w");
        ring_file = $fopen({stream, "_ring.txt"}, "w");
        if (core_file == 0 || ring_file == 0) begin
            $fatal(1, "cannot write %s_core.txt or %s_ring.txt", stream, stream);
        end
        $fdisplay(core_file, "cycle out_valid out_pilot out_symbol_start out_cell_re out_cell_im out_est_re out_est_im out_carrier out_channel out_weight");
        $fdisplay(ring_file, "cycle ring_out_valid ring_out_data");
    end

    // ring: short windows and the shortest symbols, then polling until the end
    initial begin
        repeat (4) @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        ring_frame(NODE, 1'b1, 8'h01, 16'h1111);
        for (int channel = 0; channel < 4; channel++) begin
            ring_frame(NODE, 1'b1, 8'h10 + 8'(channel), 16'h0000);
        end
        ring_frame(NODE, 1'b1, 8'h03, 16'h0042);
        ring_idle();
        forever begin
            ring_poll();
        end
    end

    // cells: symbols of channels 0 and 1 in rotation, one each of channels 2 and 3
    initial begin
        repeat (10) @(posedge core_clk);
        #(CORE_DRIVE);
        core_rst_n = 1'b1;

        // the ring's writes are taken by symbols that start at least 2 us later
        core_idle(410);

        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        send_symbol(2, 1'b1);
        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        send_symbol(3, 1'b0);
        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        core_idle(1);
    end

    initial begin
        wait (core_cycle >= cycles);
        $fclose(core_file);
        $fclose(ring_file);
        $display("core cycles recorded %0d, ring cycles recorded %0d", cycles, ring_cycle);
        $display("symbols sent per channel %0d %0d %0d %0d",
                 symbol_index[0], symbol_index[1], symbol_index[2], symbol_index[3]);
        $display("WORKLOAD table_valid_seen %b", table_valid_seen);
        $display("WORKLOAD active_slot_reads %0d %0d %0d %0d",
                 active_slots_seen[0], active_slots_seen[1], active_slots_seen[2], active_slots_seen[3]);
        $display("WORKLOAD corrected_cells %0d %0d %0d %0d",
                 corrected[0], corrected[1], corrected[2], corrected[3]);
        $finish;
    end

endmodule
