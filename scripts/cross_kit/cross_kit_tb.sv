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
    int cycles = 200000;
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

    // what the workload reached, as seen at the ports: a cell differs from its input only
    // through a cancelling slot, and the slot state is the ring's read-back
    localparam int TABLE_VALID = 0;
    localparam int ASSIGNED = 1;
    localparam int TRACKING = 2;
    localparam int CANCELLING = 3;

    int sent_re[4][8192];
    int sent_im[4][8192];
    int corrected[4] = '{0, 0, 0, 0};
    logic [3:0] table_valid_seen = '0;
    logic [3:0] protocol_error_seen = '0;
    bit slot_active[4][8];
    int slots_assigned[4] = '{0, 0, 0, 0};
    int slots_released[4] = '{0, 0, 0, 0};
    logic [7:0] tracking_seen[4] = '{default: '0};
    logic [7:0] cancelling_seen[4] = '{default: '0};
    int cancelling_reads[4] = '{0, 0, 0, 0};
    int first_seen[4][4] = '{default: -1};
    int first_slot_cancelling[4][8] = '{default: -1};
    int ring_writes = 0;
    int ring_reads = 0;
    int ring_forwarded = 0;
    logic [15:0] readback[256];

    function automatic void seen(int event_kind, int channel);
        if (first_seen[event_kind][channel] < 0) begin
            first_seen[event_kind][channel] = core_cycle;
        end
    endfunction

    always @(negedge core_clk) begin
        if (out_valid === 1'b1 && ^{out_channel, out_carrier} !== 1'bx) begin
            if (int'($signed(out_cell_re)) != sent_re[out_channel][out_carrier]
                    || int'($signed(out_cell_im)) != sent_im[out_channel][out_carrier]) begin
                corrected[out_channel]++;
            end
        end
    end

    always @(negedge ring_clk) begin
        logic [7:0] address;
        int channel;
        int slot;
        address = ring_out_data[23:16];
        channel = address[4:3];
        slot = address[2:0];
        if (ring_out_valid === 1'b1 && (ring_out_data[31:28] !== NODE || ring_out_data[26] !== 1'b1)) begin
            ring_forwarded++;
        end else if (ring_out_valid === 1'b1) begin
            if (ring_out_data[27] === 1'b1) begin
                ring_writes++;
            end else begin
                ring_reads++;
            end
            readback[address] = ring_out_data[15:0];

            // status
            if (address === 8'h20 && ^ring_out_data[9:2] !== 1'bx) begin
                table_valid_seen |= ring_out_data[5:2];
                protocol_error_seen |= ring_out_data[9:6];
                for (int ch = 0; ch < 4; ch++) begin
                    if (ring_out_data[2 + ch]) begin
                        seen(TABLE_VALID, ch);
                    end
                end
            end

            // slot positions
            if (address[7:5] === 3'b010 && ^ring_out_data[15] !== 1'bx) begin
                if (ring_out_data[15] && !slot_active[channel][slot]) begin
                    slots_assigned[channel]++;
                    seen(ASSIGNED, channel);
                end
                if (!ring_out_data[15] && slot_active[channel][slot]) begin
                    slots_released[channel]++;
                end
                slot_active[channel][slot] = ring_out_data[15];
            end

            // slot fractions
            if (address[7:5] === 3'b011 && ring_out_data[6] === 1'b1) begin
                tracking_seen[channel][slot] = 1'b1;
                seen(TRACKING, channel);
            end
            if (address[7:5] === 3'b011 && ring_out_data[7] === 1'b1) begin
                cancelling_seen[channel][slot] = 1'b1;
                cancelling_reads[channel]++;
                seen(CANCELLING, channel);
                if (first_slot_cancelling[channel][slot] < 0) begin
                    first_slot_cancelling[channel][slot] = core_cycle;
                end
            end
        end
    end

    // tones of every channel in one list
    typedef struct {
        int  channel;
        real position;
        real amplitude;
        real phase;
    } tone_t;

    tone_t tones[$];

    // a tone that starts late, in the channel's symbol LATE_FROM (none without +close_tones)
    localparam int LATE_FROM = 10;
    int late_tone = -1;

    // release 1.2's cases (+guard_cases): tones that drift or change level from a symbol of their
    // channel on, and each tone's position, level and phase in the symbol in hand
    typedef struct {
        int  tone;
        int  first;
        int  last;
        real carriers;
    } drift_t;

    typedef struct {
        int  tone;
        int  symbol;
        real amplitude;
    } level_t;

    bit     guard_cases = 1'b0;
    bit     fine_cases = 1'b0;
    bit     changing = 1'b0;
    drift_t drifts[$];
    level_t levels[$];
    real    tone_position[$];
    real    tone_level[$];
    real    tone_cycles[$];

    // continual pilots of every symbol, one beside each tone that is to be cancelled: a
    // tone whose two nearest pilots share a symbol is placed in about 2 Dy symbols
    int continual_carriers[$] = '{100, 900, 1701, 2501, 4072};
    int fine_continual[7] = '{2101, 2103, 2105, 2200, 2201, 2302, 2304};
    bit continual[8192];

    // the tone at 3000.7 has scattered pilots alone beside it, which never share a symbol,
    // so it settles later and still reads tracking without cancelling at the end of the run
    initial begin
        tones.push_back('{0, 100.3, 300.0, 0.10});
        tones.push_back('{0, 1700.55, 250.0, 0.60});
        tones.push_back('{0, 3000.7, 200.0, 0.35});
        tones.push_back('{0, 4072.3, 120.0, 0.40});
        tones.push_back('{1, 2500.7, 260.0, 0.00});
        tones.push_back('{1, 900.45, 220.0, 0.80});
        tones.push_back('{2, 1234.5, 200.0, 0.25});
        tones.push_back('{3, 3000.0, 200.0, 0.75});
        // +close_tones adds, on channel 1, a tone at 3700.2 from the start and one of equal power
        // 6.3 carriers above it from the channel's symbol 10 on. The slot that holds the first then
        // has two located carriers within 8 carriers whose list order and distance disagree:
        // release 1.0 matches the first in list order, release 1.1 the nearest, and keeps the
        // other from a new slot beside it (design review R29, R28). Without it the workload is
        // release 1.0's.
        if ($test$plusargs("close_tones")) begin
            tones.push_back('{1, 3700.2, 200.0, 0.05});
            late_tone = tones.size();
            tones.push_back('{1, 3706.5, 200.0, 0.45});
        end
        // +guard_cases adds release 1.2's cases once the slots of channels 0 and 1 subtract, from
        // their symbols 18 and 17. On channel 0 the tone at 100.3 drifts by 2 carriers over symbols
        // 19 to 22, faster than the loop follows, and the one at 1700.55 switches off at symbol 19,
        // so the subtraction guard stops both slots and restarts their fine stage. On channel 1 the
        // tone at 900.45 is off in symbols 19 and 20, which stops its slot until three updates in a
        // row find no harm. The tone at 2500.7 rises by 14 dB from symbol 20, and the window end
        // after symbol 23 finds it stronger than its slot by more than the margin and matches it in
        // place. A tone 11.2 carriers above the tracked one at 3000.7 and 14 dB stronger appears at
        // channel 0's symbol 8 and replaces that slot. Channel 2's frames close the run.
        // +resume_cases adds release 1.5's guard cases: the tone at 1700.55 steps by 0.688 carrier at
        // symbol 19 instead of switching off, which strikes large, and the tone at 2103.26 falls to 0.52
        // of its level at symbol 19 and to 0.3 at 20 in place of its fall of 8 dB at 17: a strike after
        // an update that helped too little, and updates of the stopped slot that help too little.
        if ($test$plusargs("guard_cases")) begin
            guard_cases = 1'b1;
            drifts.push_back('{0, 19, 22, 2.0});
            if ($test$plusargs("resume_cases")) begin
                drifts.push_back('{1, 19, 19, 0.688});
            end else begin
                levels.push_back('{1, 19, 0.0});
            end
            levels.push_back('{5, 19, 0.0});
            levels.push_back('{5, 21, 220.0});
            levels.push_back('{4, 20, 1300.0});
            levels.push_back('{tones.size(), 0, 0.0});
            levels.push_back('{tones.size(), 8, 1000.0});
            tones.push_back('{0, 3011.9, 1000.0, 0.55});
        end
        // +fine_cases adds the fine stage's and the guard's cases of releases 1.3 and 1.4, with their
        // own continual pilots. Channel 1's slot for the tone at 2303.74 sits at 2304, so the tone lies
        // beyond its nearest left pilot, and the nearest right one (2307) gets leakage near the noise:
        // the left outer pair alone gives the vote, and its far pilot, under the clear margin, sets no
        // near. The slot for the tone at 2103.26 sits at 2102, so the right outer pair gives a step
        // together with the inner test, and the tone falls by 8 dB at symbol 17, after it subtracts,
        // which gives a small strike. Channel 0's tone at 2200.5 subtracts from symbol 14 and switches
        // off at 16, so the guard restarts its slot, whose quiet placements then keep it in the fine
        // stage. The tone at 4072.3 is 80 from the start, so its partner pilot is weak and most sign
        // tests of its slot find a residual under the clear margin.
        if ($test$plusargs("fine_cases")) begin
            fine_cases = 1'b1;
            foreach (fine_continual[i]) begin
                continual_carriers.push_back(fine_continual[i]);
            end
            tones.push_back('{1, 2303.74, 140.0, 0.70});
            tones.push_back('{1, 2103.26, 350.0, 0.20});
            if ($test$plusargs("resume_cases")) begin
                levels.push_back('{tones.size() - 1, 19, 182.0});
                levels.push_back('{tones.size() - 1, 20, 105.0});
            end else begin
                levels.push_back('{tones.size() - 1, 17, 140.0});
            end
            tones.push_back('{0, 2200.5, 250.0, 0.30});
            levels.push_back('{tones.size() - 1, 16, 0.0});
            levels.push_back('{3, 0, 80.0});
        end
        changing = guard_cases || fine_cases;
        foreach (tones[t]) begin
            tone_position.push_back(tones[t].position);
            tone_level.push_back(tones[t].amplitude);
            tone_cycles.push_back(tones[t].phase);
        end
        foreach (continual_carriers[i]) begin
            continual[continual_carriers[i]] = 1'b1;
        end
    end

    int channel_gain[4] = '{450, 420, 380, 400};
    int symbol_index[4] = '{0, 0, 0, 0};
    int window_length[4] = '{4, 4, 2, 2};
    int window_count[4] = '{0, 0, 0, 0};
    int window_ends[4] = '{0, 0, 0, 0};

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

    // a P2 or frame closing symbol in PP1 has a pilot on every third carrier
    bit dense_symbol = 1'b0;

    function automatic bit is_pilot(int carrier, int index);
        if (dense_symbol) begin
            return carrier == 0 || carrier == LAST_CARRIER || carrier % 3 == 0;
        end
        return carrier == 0 || carrier == LAST_CARRIER || continual[carrier] || carrier % 12 == 3 * (index % 4);
    endfunction

    function automatic real pilot_sign(int carrier);
        int unsigned hash;
        hash = carrier * 32'd1103515245 + 32'd12345;
        return hash[16] ? -1.0 : 1.0;
    endfunction

    // leakage of the channel's tones into one carrier (the tone's DFT kernel, 64 carriers each way);
    // a tone turns by its position times 1.25 cycles per symbol (guard interval 1/4)
    task automatic leakage(int channel, int index, int carrier, output real leak_re, output real leak_im);
        leak_re = 0.0;
        leak_im = 0.0;
        if (changing) begin
            changing_leakage(channel, index, carrier, leak_re, leak_im);
            return;
        end
        foreach (tones[t]) begin
            real offset;
            real magnitude;
            real angle;
            real step;
            if (tones[t].channel != channel || (t == late_tone && index < LATE_FROM)) begin
                continue;
            end
            offset = tones[t].position - carrier;
            if (offset > 64.0 || offset < -64.0) begin
                continue;
            end
            step = tones[t].position * 1.25 - $floor(tones[t].position * 1.25);
            angle = 2.0 * PI * (tones[t].phase + index * step) + PI * offset;
            if (offset < 1.0e-9 && offset > -1.0e-9) begin
                magnitude = tones[t].amplitude;
            end else begin
                magnitude = tones[t].amplitude * $sin(PI * offset) / (PI * offset);
            end
            leak_re += magnitude * $cos(angle);
            leak_im += magnitude * $sin(angle);
        end
    endtask

    // the same with each tone's position, level and phase as tone_state set them for the symbol
    task automatic changing_leakage(int channel, int index, int carrier, output real leak_re, output real leak_im);
        leak_re = 0.0;
        leak_im = 0.0;
        foreach (tones[t]) begin
            real offset;
            real magnitude;
            real angle;
            if (tones[t].channel != channel || tone_level[t] == 0.0 || (t == late_tone && index < LATE_FROM)) begin
                continue;
            end
            offset = tone_position[t] - carrier;
            if (offset > 64.0 || offset < -64.0) begin
                continue;
            end
            angle = 2.0 * PI * tone_cycles[t] + PI * offset;
            if (offset < 1.0e-9 && offset > -1.0e-9) begin
                magnitude = tone_level[t];
            end else begin
                magnitude = tone_level[t] * $sin(PI * offset) / (PI * offset);
            end
            leak_re += magnitude * $cos(angle);
            leak_im += magnitude * $sin(angle);
        end
    endtask

    // position and level of the channel's tones in its symbol index, and the extra turn of a P1
    // (a quarter of the position, in cycles) before the first P2 symbol of a frame
    function automatic real fraction(real value);
        return value - $floor(value);
    endfunction

    task automatic tone_state(int channel, int index, bit frame_start);
        foreach (tones[t]) begin
            if (tones[t].channel != channel) begin
                continue;
            end
            tone_position[t] = tones[t].position;
            foreach (drifts[i]) begin
                if (drifts[i].tone == t && index >= drifts[i].first) begin
                    tone_position[t] += index >= drifts[i].last ? drifts[i].carriers
                        : drifts[i].carriers * (index - drifts[i].first) / (drifts[i].last - drifts[i].first);
                end
            end
            foreach (levels[i]) begin
                if (levels[i].tone == t && levels[i].symbol == index) begin
                    tone_level[t] = levels[i].amplitude;
                end
            end
            if (frame_start) begin
                tone_cycles[t] = fraction(tone_cycles[t] + fraction(tone_position[t] / 4.0));
            end
        end
    endtask

    // a tone turns by its position times 1.25 cycles from one symbol to the next
    task automatic tone_turn(int channel);
        foreach (tones[t]) begin
            if (tones[t].channel == channel) begin
                tone_cycles[t] = fraction(tone_cycles[t] + fraction(tone_position[t] * 1.25));
            end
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

    typedef enum {
        DATA,
        FIRST_P2,
        SECOND_P2,
        CLOSING
    } symbol_kind_t;

    // one whole symbol, with short gaps in valid and, where asked, one carrier out of order
    task automatic send_symbol(int channel, bit bad_cell, symbol_kind_t kind = DATA);
        int index;
        index = symbol_index[channel];
        dense_symbol = kind != DATA;
        if (changing) begin
            tone_state(channel, index, kind == FIRST_P2);
        end
        for (int k = 0; k <= LAST_CARRIER; k++) begin
            send_cell(channel, index, k, k == 0);
            if (k % 1024 == 1023) begin
                core_idle(2);
            end
            if (bad_cell && k == 1500) begin
                send_cell(channel, index, 1400, 1'b0);
            end
        end
        if (changing) begin
            tone_turn(channel);
        end
        dense_symbol = 1'b0;
        symbol_index[channel]++;
        window_count[channel] = bad_cell ? 0 : window_count[channel] + 1;
        if (window_count[channel] == window_length[channel]) begin
            window_count[channel] = 0;
            window_ends[channel]++;
        end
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

    // read-back of status, noise and the slots of channels 0 and 1 (of all four in every
    // fourth poll), with forwarded frames, idle cycles and writes among them; every 32nd poll
    // changes the weight reference, the others write unchanged values
    int poll_count = 0;

    task automatic ring_poll();
        int channels;
        channels = poll_count % 4 == 3 ? 4 : 2;
        ring_frame(NODE, 1'b0, 8'h20, 16'h0000);
        for (int channel = 0; channel < 4; channel++) begin
            ring_frame(NODE, 1'b0, 8'h21 + 8'(channel), 16'h0000);
        end
        ring_idle();
        for (int slot = 0; slot < 8; slot++) begin
            for (int channel = 0; channel < channels; channel++) begin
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
        if (poll_count % 32 == 31) begin
            ring_frame(NODE, 1'b1, 8'h06, poll_count % 64 == 31 ? 16'h0048 : 16'h0040);
        end
        ring_frame({NODE[3:1], ~NODE[0]}, 1'b0, 8'h00, 16'h0000);
        ring_frame(NODE, 1'b0, 8'h01, 16'h0000);
        ring_idle();
        ring_idle();
        poll_count++;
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

    // FRAME is 260 from the start in the guard-case workload, so that no counter of a channel without
    // dense symbols reaches it, and 4 for the frames that close the run
    bit frame_request = 1'b0;
    bit frame_written = 1'b0;

    // ring: windows of 4 symbols (Dy) on channels 0 and 1 and of 2 on the others, the
    // shortest symbols, then polling until the end
    initial begin
        repeat (4) @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        ring_frame(NODE, 1'b1, 8'h01, 16'h1133);
        for (int channel = 0; channel < 4; channel++) begin
            ring_frame(NODE, 1'b1, 8'h10 + 8'(channel), 16'h0000);
        end
        ring_frame(NODE, 1'b1, 8'h03, 16'h0042);
        if ($test$plusargs("guard_cases")) begin
            ring_frame(NODE, 1'b1, 8'h07, 16'h0104);
            ring_frame(NODE, 1'b1, 8'h08, 16'd600);
        end
        ring_idle();
        forever begin
            if (frame_request && !frame_written) begin
                ring_frame(NODE, 1'b1, 8'h07, 16'h0004);
                ring_idle();
                frame_written = 1'b1;
            end
            ring_poll();
        end
    end

    // cells: channels 0 and 1 in turn, each symbol the other channel's gap, so that both
    // reach a window end and a slot assignment within the first 50,000 cycles, with one symbol
    // each of channels 2 and 3 among them; the last symbol ends early enough for its slot
    // updates and a poll of them to come out
    localparam int SYMBOL_CYCLES = LAST_CARRIER + 1 + 12;
    localparam int TAIL_CYCLES = 1500;

    // channel 2's frames of 4 symbols after P1 in PP1 (P2, P2, data, frame closing symbol), from a
    // frame's closing symbol to the next one's: P2_PILOTS of 600 lies between the 1,367 pilots of a
    // dense symbol and about 350 of a data symbol. The counter starts over at the change of FRAME,
    // takes the first closing symbol as a P2 symbol, is aligned by the third dense symbol in a row
    // and takes the second closing symbol as the frame's last. The ring's poll ends and the write
    // reaches the core before the wait is over, and the symbols of one channel keep the minimum gap.
    localparam int FRAME_WAIT = 1200;
    localparam int GAP_CYCLES = 1540;
    localparam int FRAME_CYCLES = 5 * SYMBOL_CYCLES + 4 * GAP_CYCLES + FRAME_WAIT;

    // the fine-case run ends with channel 3 stalled after CUT_CARRIER carriers for longer than
    // G_MIN - G_CUT, cut by channel 2's start on the last carrier, and then a start of channel 3
    // beyond the last carrier
    localparam int CUT_CARRIER = 2000;
    localparam int CUT_WAIT = 1400;
    localparam int G_CUT_CYCLES = 260;
    localparam int CUT_CYCLES = CUT_CARRIER + CUT_WAIT + G_CUT_CYCLES + 4;

    initial begin
        int channel;
        int reserve;
        repeat (10) @(posedge core_clk);
        #(CORE_DRIVE);
        core_rst_n = 1'b1;

        // the ring's writes are taken by symbols that start at least 2 us later
        core_idle(410);

        repeat (4) begin
            send_symbol(0, 1'b0);
            send_symbol(1, 1'b0);
        end
        send_symbol(2, 1'b1);
        send_symbol(0, 1'b0);
        send_symbol(1, 1'b0);
        send_symbol(3, 1'b0);
        channel = 0;
        reserve = (guard_cases ? FRAME_CYCLES : 0) + (fine_cases ? CUT_CYCLES : 0);
        while (core_cycle + SYMBOL_CYCLES + TAIL_CYCLES + reserve < cycles) begin
            send_symbol(channel, 1'b0);
            channel = 1 - channel;
        end
        if (guard_cases) begin
            frame_request = 1'b1;
            wait (frame_written);
            core_idle(320);
            send_symbol(2, 1'b0, CLOSING);
            core_idle(GAP_CYCLES);
            send_symbol(2, 1'b0, FIRST_P2);
            core_idle(GAP_CYCLES);
            send_symbol(2, 1'b0, SECOND_P2);
            core_idle(GAP_CYCLES);
            send_symbol(2, 1'b0, DATA);
            core_idle(GAP_CYCLES);
            send_symbol(2, 1'b0, CLOSING);
        end
        if (fine_cases) begin
            for (int k = 0; k < CUT_CARRIER; k++) begin
                send_cell(3, symbol_index[3], k, k == 0);
            end
            core_idle(CUT_WAIT);
            send_cell(2, symbol_index[2], LAST_CARRIER, 1'b1);
            core_idle(G_CUT_CYCLES);
            send_cell(3, symbol_index[3], LAST_CARRIER + 4, 1'b1);
        end
        core_idle(1);
    end

    initial begin
        wait (core_cycle >= cycles);
        $fclose(core_file);
        $fclose(ring_file);
        $display("core cycles recorded %0d, ring cycles recorded %0d", cycles, ring_cycle);
        $display("WORKLOAD symbols_sent %0d %0d %0d %0d",
                 symbol_index[0], symbol_index[1], symbol_index[2], symbol_index[3]);
        $display("WORKLOAD window_ends %0d %0d %0d %0d",
                 window_ends[0], window_ends[1], window_ends[2], window_ends[3]);
        $display("WORKLOAD table_valid_seen %b", table_valid_seen);
        $display("WORKLOAD protocol_error_seen %b", protocol_error_seen);
        $display("WORKLOAD slots_assigned %0d %0d %0d %0d",
                 slots_assigned[0], slots_assigned[1], slots_assigned[2], slots_assigned[3]);
        $display("WORKLOAD slots_released %0d %0d %0d %0d",
                 slots_released[0], slots_released[1], slots_released[2], slots_released[3]);
        $display("WORKLOAD slots_tracking %0d %0d %0d %0d", $countones(tracking_seen[0]),
                 $countones(tracking_seen[1]), $countones(tracking_seen[2]), $countones(tracking_seen[3]));
        $display("WORKLOAD slots_cancelling %0d %0d %0d %0d", $countones(cancelling_seen[0]),
                 $countones(cancelling_seen[1]), $countones(cancelling_seen[2]), $countones(cancelling_seen[3]));
        $display("WORKLOAD cancelling_reads %0d %0d %0d %0d",
                 cancelling_reads[0], cancelling_reads[1], cancelling_reads[2], cancelling_reads[3]);
        $display("WORKLOAD first_table_valid %0d %0d %0d %0d", first_seen[TABLE_VALID][0],
                 first_seen[TABLE_VALID][1], first_seen[TABLE_VALID][2], first_seen[TABLE_VALID][3]);
        $display("WORKLOAD first_assigned %0d %0d %0d %0d", first_seen[ASSIGNED][0],
                 first_seen[ASSIGNED][1], first_seen[ASSIGNED][2], first_seen[ASSIGNED][3]);
        $display("WORKLOAD first_tracking %0d %0d %0d %0d", first_seen[TRACKING][0],
                 first_seen[TRACKING][1], first_seen[TRACKING][2], first_seen[TRACKING][3]);
        $display("WORKLOAD first_cancelling %0d %0d %0d %0d", first_seen[CANCELLING][0],
                 first_seen[CANCELLING][1], first_seen[CANCELLING][2], first_seen[CANCELLING][3]);
        $display("WORKLOAD corrected_cells %0d %0d %0d %0d",
                 corrected[0], corrected[1], corrected[2], corrected[3]);
        $display("WORKLOAD ring_frames %0d %0d %0d", ring_writes, ring_reads, ring_forwarded);
        foreach (tones[t]) begin
            $display("tone channel %0d at %0.2f, amplitude %0.0f", tones[t].channel, tones[t].position,
                     tones[t].amplitude);
        end
        for (int channel = 0; channel < 4; channel++) begin
            for (int slot = 0; slot < 8; slot++) begin
                logic [15:0] position;
                logic [15:0] fraction;
                position = readback[8'h40 + 8 * channel + slot];
                fraction = readback[8'h60 + 8 * channel + slot];
                if (position[15] === 1'b1) begin
                    $display("last read-back: channel %0d slot %0d at %0.3f, class %0d, power %0d, %s", channel, slot,
                             position[12:0] + fraction[5:0] / 64.0, position[14:13], fraction[15:8],
                             $sformatf("tracking %b, cancelling %b, first cancelling at core cycle %0d", fraction[6],
                                       fraction[7], first_slot_cancelling[channel][slot]));
                end
            end
        end
        $finish;
    end

endmodule
