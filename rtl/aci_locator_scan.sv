module aci_locator_scan (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               b_valid,
    input  logic [1:0]         b_channel,
    input  logic [8:0]         b_addr,
    input  logic [63:0]        b_word,
    input  logic               s_done,
    input  logic               s_abort,
    input  logic               busy,
    output logic               accept,
    output logic [1:0]         accept_channel,
    output logic [20:0]        accept_sum,
    output logic [11:0]        accept_count,
    output logic               list_ready,
    output logic [15:0]        list_valid,
    output logic [16*10-1:0]   list_q,
    output logic [16*19-1:0]   list_position
);

    // 16 msb(x) + four bits below the msb, for bin spacings
    function automatic logic [7:0] log_spacing(logic [10:0] value);
        logic [3:0]  top;
        logic [14:0] widened;
        top = 4'd0;
        for (int i = 1; i < 11; i++) begin
            if (value[i]) begin
                top = 4'(i);
            end
        end
        widened = {value, 4'd0} >> top;
        log_spacing = {top, widened[3:0]};
    endfunction

    // 16 msb(x) + four bits below the msb, x < 64
    function automatic logic [6:0] log_small(logic [5:0] value);
        case (value)
            6'd0: log_small = 7'd0;
            6'd1: log_small = 7'd0;
            6'd2: log_small = 7'd16;
            6'd3: log_small = 7'd24;
            6'd4: log_small = 7'd32;
            6'd5: log_small = 7'd36;
            6'd6: log_small = 7'd40;
            6'd7: log_small = 7'd44;
            6'd8: log_small = 7'd48;
            6'd9: log_small = 7'd50;
            6'd10: log_small = 7'd52;
            6'd11: log_small = 7'd54;
            6'd12: log_small = 7'd56;
            6'd13: log_small = 7'd58;
            6'd14: log_small = 7'd60;
            6'd15: log_small = 7'd62;
            6'd16: log_small = 7'd64;
            6'd17: log_small = 7'd65;
            6'd18: log_small = 7'd66;
            6'd19: log_small = 7'd67;
            6'd20: log_small = 7'd68;
            6'd21: log_small = 7'd69;
            6'd22: log_small = 7'd70;
            6'd23: log_small = 7'd71;
            6'd24: log_small = 7'd72;
            6'd25: log_small = 7'd73;
            6'd26: log_small = 7'd74;
            6'd27: log_small = 7'd75;
            6'd28: log_small = 7'd76;
            6'd29: log_small = 7'd77;
            6'd30: log_small = 7'd78;
            6'd31: log_small = 7'd79;
            6'd32: log_small = 7'd80;
            6'd33: log_small = 7'd80;
            6'd34: log_small = 7'd81;
            6'd35: log_small = 7'd81;
            6'd36: log_small = 7'd82;
            6'd37: log_small = 7'd82;
            6'd38: log_small = 7'd83;
            6'd39: log_small = 7'd83;
            6'd40: log_small = 7'd84;
            6'd41: log_small = 7'd84;
            6'd42: log_small = 7'd85;
            6'd43: log_small = 7'd85;
            6'd44: log_small = 7'd86;
            6'd45: log_small = 7'd86;
            6'd46: log_small = 7'd87;
            6'd47: log_small = 7'd87;
            6'd48: log_small = 7'd88;
            6'd49: log_small = 7'd88;
            6'd50: log_small = 7'd89;
            6'd51: log_small = 7'd89;
            6'd52: log_small = 7'd90;
            6'd53: log_small = 7'd90;
            6'd54: log_small = 7'd91;
            6'd55: log_small = 7'd91;
            6'd56: log_small = 7'd92;
            6'd57: log_small = 7'd92;
            6'd58: log_small = 7'd93;
            6'd59: log_small = 7'd93;
            6'd60: log_small = 7'd94;
            6'd61: log_small = 7'd94;
            6'd62: log_small = 7'd95;
            6'd63: log_small = 7'd95;
        endcase
    endfunction

    // round(256 r / (1 + r)), r = 2^(-index/8)
    function automatic logic [7:0] interp_step(logic [5:0] index);
        case (index)
            6'd0: interp_step = 8'd128;
            6'd1: interp_step = 8'd122;
            6'd2: interp_step = 8'd117;
            6'd3: interp_step = 8'd111;
            6'd4: interp_step = 8'd106;
            6'd5: interp_step = 8'd101;
            6'd6: interp_step = 8'd95;
            6'd7: interp_step = 8'd90;
            6'd8: interp_step = 8'd85;
            6'd9: interp_step = 8'd80;
            6'd10: interp_step = 8'd76;
            6'd11: interp_step = 8'd71;
            6'd12: interp_step = 8'd67;
            6'd13: interp_step = 8'd63;
            6'd14: interp_step = 8'd59;
            6'd15: interp_step = 8'd55;
            6'd16: interp_step = 8'd51;
            6'd17: interp_step = 8'd48;
            6'd18: interp_step = 8'd44;
            6'd19: interp_step = 8'd41;
            6'd20: interp_step = 8'd38;
            6'd21: interp_step = 8'd36;
            6'd22: interp_step = 8'd33;
            6'd23: interp_step = 8'd31;
            6'd24: interp_step = 8'd28;
            6'd25: interp_step = 8'd26;
            6'd26: interp_step = 8'd24;
            6'd27: interp_step = 8'd23;
            6'd28: interp_step = 8'd21;
            6'd29: interp_step = 8'd19;
            6'd30: interp_step = 8'd18;
            6'd31: interp_step = 8'd16;
            6'd32: interp_step = 8'd15;
            6'd33: interp_step = 8'd14;
            6'd34: interp_step = 8'd13;
            6'd35: interp_step = 8'd12;
            6'd36: interp_step = 8'd11;
            6'd37: interp_step = 8'd10;
            6'd38: interp_step = 8'd9;
            6'd39: interp_step = 8'd8;
            6'd40: interp_step = 8'd8;
            6'd41: interp_step = 8'd7;
            6'd42: interp_step = 8'd7;
            6'd43: interp_step = 8'd6;
            6'd44: interp_step = 8'd6;
            6'd45: interp_step = 8'd5;
            6'd46: interp_step = 8'd5;
            6'd47: interp_step = 8'd4;
            6'd48: interp_step = 8'd4;
            6'd49: interp_step = 8'd4;
            6'd50: interp_step = 8'd3;
            6'd51: interp_step = 8'd3;
            6'd52: interp_step = 8'd3;
            6'd53: interp_step = 8'd3;
            6'd54: interp_step = 8'd2;
            6'd55: interp_step = 8'd2;
            6'd56: interp_step = 8'd2;
            6'd57: interp_step = 8'd2;
            6'd58: interp_step = 8'd2;
            6'd59: interp_step = 8'd2;
            6'd60: interp_step = 8'd1;
            6'd61: interp_step = 8'd1;
            6'd62: interp_step = 8'd1;
            6'd63: interp_step = 8'd1;
        endcase
    endfunction

    // input buffer of two words
    logic             push_request;
    logic             push;
    logic             pop;
    logic             pending_first;
    logic             lost;
    logic [1:0]       held;
    logic [1:0][63:0] held_word;
    logic [1:0][8:0]  held_addr;
    logic [1:0][1:0]  held_channel;
    logic [1:0]       held_first;
    logic [1:0]       held_done;
    logic [1:0]       held_lost;
    logic [1:0]       held_load;
    logic             push_to_head;

    assign push_request = b_valid & ~s_abort;
    assign push         = push_request & ((held != 2'd2) | pop);
    assign push_to_head = (held == 2'd0) | ((held == 2'd1) & pop);
    assign held_load[0] = (push & push_to_head) | (pop & (held == 2'd2));
    assign held_load[1] = push & ~push_to_head;

    // a word lost to a full buffer spoils its scan, which then ends without a list
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held          <= '0;
            pending_first <= 1'b1;
            lost          <= 1'b0;
        end else begin
            held <= held + {1'b0, push} - {1'b0, pop};
            if (s_done | s_abort) begin
                pending_first <= 1'b1;
                lost          <= 1'b0;
            end else begin
                if (push) begin
                    pending_first <= 1'b0;
                end
                if (push_request & ~push) begin
                    lost <= 1'b1;
                end
            end
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_held
        logic        held_clk;
        logic [63:0] word_in;
        logic [8:0]  addr_in;
        logic [1:0]  channel_in;
        logic        first_in;
        logic        done_in;
        logic        lost_in;

        if (e == 0) begin : g_head
            assign word_in    = push_to_head ? b_word : held_word[1];
            assign addr_in    = push_to_head ? b_addr : held_addr[1];
            assign channel_in = push_to_head ? b_channel : held_channel[1];
            assign first_in   = push_to_head ? pending_first : held_first[1];
            assign done_in    = push_to_head ? s_done : held_done[1];
            assign lost_in    = push_to_head ? lost : held_lost[1];
        end else begin : g_tail
            assign word_in    = b_word;
            assign addr_in    = b_addr;
            assign channel_in = b_channel;
            assign first_in   = pending_first;
            assign done_in    = s_done;
            assign lost_in    = lost;
        end

        aci_clock_gate u_gate_held (
            .clk         (clk),
            .enable      (held_load[e]),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        logic [63:0] word_q;
        logic [8:0]  addr_q;
        logic [1:0]  channel_q;
        logic        first_q;
        logic        done_q;
        logic        lost_q;

        always_ff @(posedge held_clk) begin
            word_q    <= word_in;
            addr_q    <= addr_in;
            channel_q <= channel_in;
            first_q   <= first_in;
            done_q    <= done_in;
            lost_q    <= lost_in;
        end

        assign held_word[e]    = word_q;
        assign held_addr[e]    = addr_q;
        assign held_channel[e] = channel_q;
        assign held_first[e]   = first_q;
        assign held_done[e]    = done_q;
        assign held_lost[e]    = lost_q;
    end

    // one bin per cycle; a done word adds a flush step and a bubble
    logic       head_valid;
    logic [1:0] sub;
    logic       flushing;
    logic       bubble;
    logic       step_bin;
    logic       step_flush;

    assign head_valid = held != 2'd0;
    assign step_bin   = head_valid & ~flushing & ~bubble;
    assign step_flush = head_valid & flushing;
    assign pop        = (step_bin & (sub == 2'd3) & ~held_done[0]) | (head_valid & bubble);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sub      <= '0;
            flushing <= 1'b0;
            bubble   <= 1'b0;
        end else begin
            if (step_bin) begin
                sub <= sub + 2'd1;
            end
            flushing <= step_bin & (sub == 2'd3) & held_done[0];
            bubble   <= step_flush;
        end
    end

    logic        r1_step;
    logic        r1_flush;
    logic        r1_first;
    logic        r1_lost;
    logic [1:0]  r1_channel;
    logic [10:0] r1_bin;
    logic [15:0] r1_data;
    logic        r1_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_step    <= 1'b0;
            r1_flush   <= 1'b0;
            r1_first   <= 1'b0;
            r1_lost    <= 1'b0;
            r1_channel <= '0;
        end else begin
            r1_step    <= step_bin;
            r1_flush   <= step_flush;
            r1_first   <= step_bin & (sub == 2'd0) & held_first[0];
            r1_lost    <= held_lost[0];
            r1_channel <= held_channel[0];
        end
    end

    aci_clock_gate u_gate_bin (
        .clk         (clk),
        .enable      (step_bin),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
        r1_bin  <= {held_addr[0], sub};
        r1_data <= held_word[0][16*sub +: 16];
    end

    // power per pilot, q = log2(V) - log2(count) in Q5.4
    logic        r2_step;
    logic        r2_flush;
    logic        r2_first;
    logic        r2_lost;
    logic [1:0]  r2_channel;
    logic        r2_pilot;
    logic [10:0] r2_bin;
    logic [9:0]  r2_q;
    logic [9:0]  log_value;
    logic [9:0]  log_count;
    logic [10:0] log_ratio;
    logic        r2_clk;

    assign log_value = (r1_data[10:6] != 5'd0) ? {{1'b0, r1_data[10:6]} + 6'd5, r1_data[5:2]} : {3'd0, log_small(r1_data[5:0])};
    assign log_count = {3'd0, log_small({1'b0, r1_data[15:11]})};
    assign log_ratio = {1'b0, log_value} - {1'b0, log_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_step    <= 1'b0;
            r2_flush   <= 1'b0;
            r2_first   <= 1'b0;
            r2_lost    <= 1'b0;
            r2_channel <= '0;
            r2_pilot   <= 1'b0;
        end else begin
            r2_step    <= r1_step;
            r2_flush   <= r1_flush;
            r2_first   <= r1_first;
            r2_lost    <= r1_lost;
            r2_channel <= r1_channel;
            r2_pilot   <= r1_step & (r1_data[15:11] != 5'd0);
        end
    end

    aci_clock_gate u_gate_q (
        .clk         (clk),
        .enable      (r1_step),
        .test_enable (scan_en),
        .gated_clk   (r2_clk)
    );

    always_ff @(posedge r2_clk) begin
        r2_bin <= r1_bin;
        r2_q   <= log_ratio[10] ? 10'd0 : log_ratio[9:0];
    end

    // pilot-bin chain: floor sums and local maxima with both neighbours
    logic        cand_valid;
    logic [10:0] cand_bin;
    logic [9:0]  cand_q;
    logic [10:0] prev_bin;
    logic [9:0]  prev_q;
    logic [20:0] sum_q;
    logic [11:0] pilot_bins;
    logic        live_cand;
    logic [9:0]  live_prev_q;
    logic [20:0] live_sum;
    logic [11:0] live_bins;
    logic        peak;

    assign live_cand   = cand_valid & ~r2_first;
    assign live_prev_q = r2_first ? 10'd0 : prev_q;
    assign live_sum    = r2_first ? 21'd0 : sum_q;
    assign live_bins   = r2_first ? 12'd0 : pilot_bins;
    assign peak        = live_cand & (cand_q > live_prev_q) & (r2_flush | (r2_pilot & (cand_q >= r2_q)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_bin   <= '0;
            cand_q     <= '0;
            prev_bin   <= '0;
            prev_q     <= '0;
            sum_q      <= '0;
            pilot_bins <= '0;
        end else if (r2_step) begin
            if (r2_pilot) begin
                cand_valid <= 1'b1;
                cand_bin   <= r2_bin;
                cand_q     <= r2_q;
                prev_bin   <= cand_bin;
                prev_q     <= live_cand ? cand_q : 10'd0;
                sum_q      <= live_sum + {11'd0, r2_q};
                pilot_bins <= live_bins + 12'd1;
            end else begin
                cand_valid <= live_cand;
                prev_q     <= live_prev_q;
                sum_q      <= live_sum;
                pilot_bins <= live_bins;
            end
        end
    end

    assign accept         = r2_flush & ~r2_lost & ~busy;
    assign accept_channel = r2_channel;
    assign accept_sum     = sum_q;
    assign accept_count   = pilot_bins;

    logic        r3_peak;
    logic        r3_first;
    logic        r3_done;
    logic [10:0] r3_bin;
    logic [9:0]  r3_q;
    logic [10:0] r3_prev_bin;
    logic [9:0]  r3_prev_q;
    logic [10:0] r3_next_bin;
    logic [9:0]  r3_next_q;
    logic        r3_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r3_peak  <= 1'b0;
            r3_first <= 1'b0;
            r3_done  <= 1'b0;
        end else begin
            r3_peak  <= peak;
            r3_first <= r2_step & r2_first;
            r3_done  <= accept;
        end
    end

    aci_clock_gate u_gate_peak (
        .clk         (clk),
        .enable      (peak),
        .test_enable (scan_en),
        .gated_clk   (r3_clk)
    );

    always_ff @(posedge r3_clk) begin
        r3_bin      <= cand_bin;
        r3_q        <= cand_q;
        r3_prev_bin <= prev_bin;
        r3_prev_q   <= live_prev_q;
        r3_next_bin <= r2_bin;
        r3_next_q   <= r2_flush ? 10'd0 : r2_q;
    end

    // stronger neighbour, next one on a tie, and the fraction index
    logic        use_next;
    logic [9:0]  side_q;
    logic [10:0] spacing;
    logic [7:0]  drop;
    logic        r4_peak;
    logic        r4_first;
    logic        r4_done;
    logic [10:0] r4_bin;
    logic [9:0]  r4_q;
    logic        r4_up;
    logic        r4_interpolate;
    logic [5:0]  r4_spacing;
    logic [5:0]  r4_fraction;
    logic        r4_clk;

    // the tone lies on the side whose neighbour power times squared spacing is larger
    logic [10:0] prev_spacing;
    logic [10:0] next_spacing;
    logic [10:0] prev_score;
    logic [10:0] next_score;

    assign prev_spacing = r3_bin - r3_prev_bin;
    assign next_spacing = r3_next_bin - r3_bin;
    assign prev_score   = (r3_prev_q == 10'd0) ? 11'd0 : {1'b0, r3_prev_q} + {2'd0, log_spacing(prev_spacing), 1'b0};
    assign next_score   = (r3_next_q == 10'd0) ? 11'd0 : {1'b0, r3_next_q} + {2'd0, log_spacing(next_spacing), 1'b0};
    assign use_next = next_score >= prev_score;
    assign side_q   = use_next ? r3_next_q : r3_prev_q;
    assign spacing  = use_next ? next_spacing : prev_spacing;
    assign drop     = 8'((r3_q - side_q) >> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r4_peak  <= 1'b0;
            r4_first <= 1'b0;
            r4_done  <= 1'b0;
        end else begin
            r4_peak  <= r3_peak;
            r4_first <= r3_first;
            r4_done  <= r3_done;
        end
    end

    aci_clock_gate u_gate_side (
        .clk         (clk),
        .enable      (r3_peak),
        .test_enable (scan_en),
        .gated_clk   (r4_clk)
    );

    always_ff @(posedge r4_clk) begin
        r4_bin         <= r3_bin;
        r4_q           <= r3_q;
        r4_up          <= use_next;
        r4_interpolate <= (side_q != 10'd0) & (spacing <= 11'd32);
        r4_spacing     <= spacing[5:0];
        r4_fraction    <= (drop > 8'd63) ? 6'd63 : drop[5:0];
    end

    // offset from the centre, spacing * T[fraction]
    logic        r5_peak;
    logic        r5_first;
    logic        r5_done;
    logic [10:0] r5_bin;
    logic [9:0]  r5_q;
    logic        r5_up;
    logic [12:0] r5_offset;
    logic        r5_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r5_peak  <= 1'b0;
            r5_first <= 1'b0;
            r5_done  <= 1'b0;
        end else begin
            r5_peak  <= r4_peak;
            r5_first <= r4_first;
            r5_done  <= r4_done;
        end
    end

    aci_clock_gate u_gate_offset (
        .clk         (clk),
        .enable      (r4_peak),
        .test_enable (scan_en),
        .gated_clk   (r5_clk)
    );

    always_ff @(posedge r5_clk) begin
        r5_bin    <= r4_bin;
        r5_q      <= r4_q;
        r5_up     <= r4_up;
        r5_offset <= r4_interpolate ? 13'({7'd0, r4_spacing} * {5'd0, interp_step(r4_fraction)}) : 13'd0;
    end

    // position in 1/64 carrier
    logic [18:0] centre;
    logic [19:0] above;
    logic        r6_peak;
    logic        r6_first;
    logic        r6_done;
    logic [18:0] r6_position;
    logic [9:0]  r6_q;
    logic        r6_clk;

    assign centre = {r5_bin, 8'd96};
    assign above  = {1'b0, centre} + {7'd0, r5_offset};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r6_peak  <= 1'b0;
            r6_first <= 1'b0;
            r6_done  <= 1'b0;
        end else begin
            r6_peak  <= r5_peak;
            r6_first <= r5_first;
            r6_done  <= r5_done;
        end
    end

    aci_clock_gate u_gate_position (
        .clk         (clk),
        .enable      (r5_peak),
        .test_enable (scan_en),
        .gated_clk   (r6_clk)
    );

    always_ff @(posedge r6_clk) begin
        r6_q <= r5_q;
        if (r5_up) begin
            r6_position <= above[19] ? 19'h7ffff : above[18:0];
        end else begin
            r6_position <= (centre < {6'd0, r5_offset}) ? 19'd0 : centre - {6'd0, r5_offset};
        end
    end

    // list of the 16 strongest peaks, equal q behind the earlier bin
    logic [15:0]      r7_greater;
    logic             r7_peak;
    logic             r7_done;
    logic [18:0]      r7_position;
    logic [9:0]       r7_q;
    logic [15:0]      greater;
    logic [15:0][9:0] entry_q;
    logic [14:0][18:0] entry_position;
    logic             r7_clk;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            greater[i] = ~list_valid[i] | (r6_q > entry_q[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r7_peak    <= 1'b0;
            r7_done    <= 1'b0;
            list_ready <= 1'b0;
        end else begin
            r7_peak    <= r6_peak;
            r7_done    <= r6_done;
            list_ready <= r7_done;
        end
    end

    aci_clock_gate u_gate_compare (
        .clk         (clk),
        .enable      (r6_peak),
        .test_enable (scan_en),
        .gated_clk   (r7_clk)
    );

    always_ff @(posedge r7_clk) begin
        r7_greater  <= greater;
        r7_position <= r6_position;
        r7_q        <= r6_q;
    end

    // a new scan empties the list as its first bin passes the compare, a step ahead of its
    // first peak; the bubble after a flush lets the finished list be copied in that cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_valid <= '0;
        end else if (r6_first) begin
            list_valid <= '0;
        end else if (r7_peak) begin
            list_valid <= (r7_greater & ({list_valid[14:0], 1'b1} | ~{r7_greater[14:0], 1'b0})) | (~r7_greater & list_valid);
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic        entry_clk;
        logic [9:0]  q_q;
        logic [18:0] position_q;

        aci_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (r7_peak & r7_greater[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        if (i == 0) begin : g_top
            always_ff @(posedge entry_clk) begin
                q_q        <= r7_q;
                position_q <= r7_position;
            end
        end else begin : g_below
            always_ff @(posedge entry_clk) begin
                q_q        <= r7_greater[i-1] ? entry_q[i-1] : r7_q;
                position_q <= r7_greater[i-1] ? entry_position[i-1] : r7_position;
            end
        end

        assign entry_q[i] = q_q;

        if (i < 15) begin : g_shift
            assign entry_position[i] = position_q;
        end

        assign list_q[10*i +: 10]        = q_q;
        assign list_position[19*i +: 19] = position_q;
    end

endmodule
