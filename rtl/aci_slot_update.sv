module aci_slot_update (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               e_end,
    input  logic [1:0]         e_channel,
    input  logic               e_correct,
    input  logic               e_complete,
    input  logic               e_frame_next_first,
    input  logic [3:0]         e_kp,
    input  logic [3:0]         e_kf,
    input  logic [15:0]        e_guard,

    input  logic               snap_valid,
    input  logic [1:0]         snap_channel,
    input  logic signed [29:0] snap_g_re,
    input  logic signed [29:0] snap_g_im,
    input  logic [16:0]        snap_e,

    input  logic [3:0]         held_valid,
    input  logic [23:0]        held_distance,
    input  logic [43:0]        held_power,
    input  logic [51:0]        held_residual,
    input  logic [31:0]        noise_all,
    input  logic [47:0]        last_all,

    input  logic [3:0]         ctx_active,
    input  logic [3:0]         ctx_tracking,
    input  logic [3:0]         ctx_cancelling,
    input  logic [3:0]         ctx_pass,
    input  logic [3:0]         ctx_near,
    input  logic [4*3-1:0]     ctx_settle,
    input  logic [4*3-1:0]     ctx_vote,
    input  logic [4*25-1:0]    ctx_position,
    input  logic [4*19-1:0]    ctx_placed,
    input  logic [4*80-1:0]    ctx_entries,
    input  logic [4*16-1:0]    ctx_a_re,
    input  logic [4*16-1:0]    ctx_a_im,

    input  logic               cancel_valid,
    input  logic [1:0]         cancel_channel,

    output logic               wb_valid,
    output logic [1:0]         wb_channel,
    output logic signed [15:0] wb_a_re,
    output logic signed [15:0] wb_a_im,
    output logic [24:0]        wb_position,
    output logic [18:0]        wb_placed,
    output logic               wb_tracking,
    output logic               wb_pass,
    output logic [2:0]         wb_settle,
    output logic               wb_near,
    output logic [2:0]         wb_vote,
    output logic               wb_left,
    output logic               wb_right,
    output logic [39:0]        wb_entries
);

    // quarter sine, round(4096 sin(2 pi i/256))
    function automatic logic [12:0] quarter_sine(input logic [6:0] index);
        case (index)
            7'd0: quarter_sine = 13'd0;
            7'd1: quarter_sine = 13'd101;
            7'd2: quarter_sine = 13'd201;
            7'd3: quarter_sine = 13'd301;
            7'd4: quarter_sine = 13'd401;
            7'd5: quarter_sine = 13'd501;
            7'd6: quarter_sine = 13'd601;
            7'd7: quarter_sine = 13'd700;
            7'd8: quarter_sine = 13'd799;
            7'd9: quarter_sine = 13'd897;
            7'd10: quarter_sine = 13'd995;
            7'd11: quarter_sine = 13'd1092;
            7'd12: quarter_sine = 13'd1189;
            7'd13: quarter_sine = 13'd1285;
            7'd14: quarter_sine = 13'd1380;
            7'd15: quarter_sine = 13'd1474;
            7'd16: quarter_sine = 13'd1567;
            7'd17: quarter_sine = 13'd1660;
            7'd18: quarter_sine = 13'd1751;
            7'd19: quarter_sine = 13'd1842;
            7'd20: quarter_sine = 13'd1931;
            7'd21: quarter_sine = 13'd2019;
            7'd22: quarter_sine = 13'd2106;
            7'd23: quarter_sine = 13'd2191;
            7'd24: quarter_sine = 13'd2276;
            7'd25: quarter_sine = 13'd2359;
            7'd26: quarter_sine = 13'd2440;
            7'd27: quarter_sine = 13'd2520;
            7'd28: quarter_sine = 13'd2598;
            7'd29: quarter_sine = 13'd2675;
            7'd30: quarter_sine = 13'd2751;
            7'd31: quarter_sine = 13'd2824;
            7'd32: quarter_sine = 13'd2896;
            7'd33: quarter_sine = 13'd2967;
            7'd34: quarter_sine = 13'd3035;
            7'd35: quarter_sine = 13'd3102;
            7'd36: quarter_sine = 13'd3166;
            7'd37: quarter_sine = 13'd3229;
            7'd38: quarter_sine = 13'd3290;
            7'd39: quarter_sine = 13'd3349;
            7'd40: quarter_sine = 13'd3406;
            7'd41: quarter_sine = 13'd3461;
            7'd42: quarter_sine = 13'd3513;
            7'd43: quarter_sine = 13'd3564;
            7'd44: quarter_sine = 13'd3612;
            7'd45: quarter_sine = 13'd3659;
            7'd46: quarter_sine = 13'd3703;
            7'd47: quarter_sine = 13'd3745;
            7'd48: quarter_sine = 13'd3784;
            7'd49: quarter_sine = 13'd3822;
            7'd50: quarter_sine = 13'd3857;
            7'd51: quarter_sine = 13'd3889;
            7'd52: quarter_sine = 13'd3920;
            7'd53: quarter_sine = 13'd3948;
            7'd54: quarter_sine = 13'd3973;
            7'd55: quarter_sine = 13'd3996;
            7'd56: quarter_sine = 13'd4017;
            7'd57: quarter_sine = 13'd4036;
            7'd58: quarter_sine = 13'd4052;
            7'd59: quarter_sine = 13'd4065;
            7'd60: quarter_sine = 13'd4076;
            7'd61: quarter_sine = 13'd4085;
            7'd62: quarter_sine = 13'd4091;
            7'd63: quarter_sine = 13'd4095;
            7'd64: quarter_sine = 13'd4096;
            default: quarter_sine = '0;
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

    function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            saturate = 16'sd32767;
        end else if (value < -34'sd32768) begin
            saturate = -16'sd32768;
        end else begin
            saturate = 16'(value);
        end
    endfunction

    // sat16(a + b) of two 16-bit values
    function automatic logic signed [15:0] saturate_sum(input logic signed [15:0] first, input logic signed [15:0] second);
        logic signed [16:0] sum;
        sum = 17'(first) + 17'(second);
        if (sum[16] == sum[15]) begin
            saturate_sum = sum[15:0];
        end else if (sum[16]) begin
            saturate_sum = -16'sd32768;
        end else begin
            saturate_sum = 16'sd32767;
        end
    endfunction

    // 16 msb(x) + four bits below the msb, x < 128
    function automatic logic [6:0] log_small(input logic [6:0] value);
        logic [2:0] top;
        top = 3'd0;
        for (int i = 1; i < 7; i++) begin
            if (value[i]) begin
                top = 3'(i);
            end
        end
        log_small = {top, 4'({value, 4'd0} >> top)};
    endfunction

    // power per pilot of an entry, LOG(V(sum)) - LOG(count), at least 0
    function automatic logic [9:0] entry_q(input logic [13:0] entry);
        logic [9:0] log_sum;
        logic [9:0] log_count;
        if (entry[10:6] == 5'd0) begin
            log_sum = 10'(log_small({1'b0, entry[5:0]}));
        end else begin
            log_sum = {6'(entry[10:6]) + 6'd5, entry[5:2]};
        end
        log_count = 10'(log_small({4'd0, entry[13:11]}));
        entry_q = (log_sum > log_count) ? log_sum - log_count : 10'd0;
    endfunction

    // bin float sum, the smaller operand aligned with truncation, exact to the format
    function automatic logic [10:0] float_add(input logic [10:0] first, input logic [10:0] second);
        logic [6:0] first_value;
        logic [6:0] second_value;
        logic [4:0] first_scale;
        logic [4:0] second_scale;
        logic [6:0] big_value;
        logic [6:0] small_value;
        logic [4:0] big_scale;
        logic [4:0] gap;
        logic [7:0] total;
        first_value = {first[10:6] != 5'd0, first[5:0]};
        second_value = {second[10:6] != 5'd0, second[5:0]};
        first_scale = (first[10:6] == 5'd0) ? 5'd0 : first[10:6] - 5'd1;
        second_scale = (second[10:6] == 5'd0) ? 5'd0 : second[10:6] - 5'd1;
        if (first_scale >= second_scale) begin
            big_value = first_value;
            small_value = second_value;
            big_scale = first_scale;
            gap = first_scale - second_scale;
        end else begin
            big_value = second_value;
            small_value = first_value;
            big_scale = second_scale;
            gap = second_scale - first_scale;
        end
        total = 8'(big_value) + 8'(small_value >> gap);
        if (total[7] && big_scale == 5'd30) begin
            float_add = {5'd31, 6'd63};
        end else if (total[7]) begin
            float_add = {big_scale + 5'd2, total[6:1]};
        end else if (total[6]) begin
            float_add = {big_scale + 5'd1, total[5:0]};
        end else begin
            float_add = {5'd0, total[5:0]};
        end
    endfunction

    // a candidate {dist, F} entering the entries E0, E1 of its side, with a flag for a new E0
    function automatic logic [40:0] enter(input logic [39:0] entries, input logic [5:0] distance, input logic [10:0] power);
        logic [19:0] nearer;
        logic [19:0] farther;
        logic        near_hit;
        logic        far_hit;
        logic [19:0] hit;
        logic [19:0] added;
        logic        renewed;
        nearer = entries[19:0];
        farther = entries[39:20];
        near_hit = (nearer[13:11] != 3'd0) && (distance == nearer[19:14]);
        far_hit = (farther[13:11] != 3'd0) && (distance == farther[19:14]);
        hit = near_hit ? nearer : farther;
        added = hit;
        if (hit[13:11] != 3'd7) begin
            added = {hit[19:14], hit[13:11] + 3'd1, float_add(hit[10:0], power)};
        end
        renewed = 1'b0;
        if (near_hit) begin
            nearer = added;
        end else if (far_hit) begin
            farther = added;
        end else if (nearer[13:11] == 3'd0 || distance < nearer[19:14]) begin
            farther = nearer;
            nearer = {distance, 3'd1, power};
            renewed = 1'b1;
        end else if (farther[13:11] == 3'd0 || distance < farther[19:14]) begin
            farther = {distance, 3'd1, power};
        end
        enter = {renewed, farther, nearer};
    endfunction

    // loop settings from the symbol end and sums from the correlator, per channel
    logic [3:0]         kp_bank [4];
    logic [3:0]         kf_bank [4];
    logic [15:0]        guard_bank [4];
    logic               next_first_bank [4];
    logic               complete_bank [4];
    logic signed [29:0] g_re_bank [4];
    logic signed [29:0] g_im_bank [4];
    logic [16:0]        e_bank [4];
    logic [3:0]         pending;
    logic [3:0]         take;

    for (genvar ch = 0; ch < 4; ch++) begin : g_bank
        logic               setting_clk;
        logic               sum_clk;
        logic [3:0]         kp_held;
        logic [3:0]         kf_held;
        logic [15:0]        guard_held;
        logic               next_first_held;
        logic               complete_held;
        logic signed [29:0] g_re_held;
        logic signed [29:0] g_im_held;
        logic [16:0]        e_held;

        aci_clock_gate u_setting_gate (
            .clk         (clk),
            .enable      (e_end & e_correct & (e_channel == ch)),
            .test_enable (scan_en),
            .gated_clk   (setting_clk)
        );

        aci_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (snap_valid & (snap_channel == ch)),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        always_ff @(posedge setting_clk) begin
            kp_held <= e_kp;
            kf_held <= e_kf;
            guard_held <= e_guard;
            next_first_held <= e_frame_next_first;
            complete_held <= e_complete;
        end

        always_ff @(posedge sum_clk) begin
            g_re_held <= snap_g_re;
            g_im_held <= snap_g_im;
            e_held <= snap_e;
        end

        assign kp_bank[ch] = kp_held;
        assign kf_bank[ch] = kf_held;
        assign guard_bank[ch] = guard_held;
        assign next_first_bank[ch] = next_first_held;
        assign complete_bank[ch] = complete_held;
        assign g_re_bank[ch] = g_re_held;
        assign g_im_bank[ch] = g_im_held;
        assign e_bank[ch] = e_held;

        // a locator write to the channel drops its update
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending[ch] <= 1'b0;
            end else if (cancel_valid && (cancel_channel == ch)) begin
                pending[ch] <= 1'b0;
            end else if (snap_valid && (snap_channel == ch)) begin
                pending[ch] <= 1'b1;
            end else if (take[ch]) begin
                pending[ch] <= 1'b0;
            end
        end
    end

    // sequencer, one channel at a time, lowest first
    localparam logic [4:0] LOOP_LAST = 5'd25;
    localparam logic [4:0] FINE_TEST = 5'd5;
    localparam logic [4:0] FINE_LAST = 5'd11;

    logic       busy;
    logic       fine;
    logic       abort;
    logic [4:0] step;
    logic [1:0] channel;
    logic       start;
    logic [1:0] select;
    logic       start_loop;
    logic       start_fine;
    logic       last_step;
    logic       place;

    always_comb begin
        select = 2'd0;
        for (int ch = 3; ch >= 0; ch--) begin
            if (pending[ch]) begin
                select = 2'(ch);
            end
        end
    end

    assign start = !busy && (pending != 4'd0);
    assign take = start ? (4'd1 << select) : 4'd0;
    assign start_loop = ctx_active[select] & ctx_tracking[select];
    assign start_fine = ctx_active[select] & ~ctx_tracking[select] & complete_bank[select];

    always_comb begin
        if (!fine) begin
            last_step = step == LOOP_LAST;
        end else if (step == FINE_TEST) begin
            last_step = !place;
        end else begin
            last_step = step == FINE_LAST;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            fine <= 1'b0;
            abort <= 1'b0;
            step <= 5'd0;
            channel <= 2'd0;
        end else if (start) begin
            busy <= start_loop | start_fine;
            fine <= start_fine;
            abort <= cancel_valid && (cancel_channel == select);
            step <= 5'd0;
            channel <= select;
        end else if (busy) begin
            busy <= !last_step;
            abort <= abort || (cancel_valid && (cancel_channel == channel));
            step <= step + 5'd1;
        end
    end

    // the channel's context and sums hold still while it is worked on
    logic signed [29:0] g_re;
    logic signed [29:0] g_im;
    logic [16:0]        e_sum;
    logic [3:0]         kp;
    logic [3:0]         kf;
    logic [24:0]        x;
    logic [18:0]        x_placed;
    logic [79:0]        entries;
    logic [2:0]         settle;
    logic signed [2:0]  vote;
    logic [7:0]         noise;
    logic [12:0]        last;

    assign g_re = g_re_bank[channel];
    assign g_im = g_im_bank[channel];
    assign e_sum = e_bank[channel];
    assign kp = kp_bank[channel];
    assign kf = kf_bank[channel];
    assign x = ctx_position[25*channel +: 25];
    assign x_placed = ctx_placed[19*channel +: 19];
    assign entries = ctx_entries[80*channel +: 80];
    assign settle = ctx_settle[3*channel +: 3];
    assign vote = ctx_vote[3*channel +: 3];
    assign noise = noise_all[8*channel +: 8];
    assign last = {1'b1, last_all[12*channel +: 12]};

    // working registers
    logic               engine_clk;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [17:0] b_first;
    logic signed [17:0] b_second;
    logic signed [33:0] acc_re;
    logic signed [33:0] acc_im;
    logic [24:0]        x_work;
    logic [1:0]         quadrant;
    logic [5:0]         index;
    logic [5:0]         shift_gradient;
    logic [5:0]         shift_turn;
    logic               gradient;
    logic               nonzero;
    logic               keep;
    logic               steady;
    logic               flip;
    logic               inserted;
    logic signed [2:0]  vote_work;
    logic               right;
    logic               outer;
    logic               sure;
    logic               quiet;
    logic               strongest;
    logic               near_new;
    logic [9:0]         q_held [4];

    aci_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // msb of the energy and of the larger amplitude component
    logic [4:0]  e_msb;
    logic [15:0] a_re_magnitude;
    logic [15:0] a_im_magnitude;
    logic [15:0] a_magnitude;
    logic [3:0]  a_msb;

    assign a_re_magnitude = a_re[15] ? 16'(-a_re) : 16'(a_re);
    assign a_im_magnitude = a_im[15] ? 16'(-a_im) : 16'(a_im);
    assign a_magnitude = a_re_magnitude | a_im_magnitude;

    always_comb begin
        e_msb = 5'd0;
        for (int i = 1; i < 17; i++) begin
            if (e_sum[i]) begin
                e_msb = 5'(i);
            end
        end
    end

    always_comb begin
        a_msb = 4'd0;
        for (int i = 1; i < 16; i++) begin
            if (a_magnitude[i]) begin
                a_msb = 4'(i);
            end
        end
    end

    // sat16((v <<< 13) >>> amount), shared by the amplitude and position steps
    logic signed [33:0] scale_value;
    logic [5:0]         scale_amount;
    logic signed [46:0] scale_wide;
    logic signed [46:0] scale_shifted;
    logic signed [15:0] scale_result;

    assign scale_value = (step == 5'd5) ? acc_im : acc_re;
    assign scale_amount = (step == 5'd10) ? shift_turn : shift_gradient;
    assign scale_wide = {scale_value, 13'd0};
    assign scale_shifted = scale_wide >>> scale_amount;

    always_comb begin
        if (scale_shifted[46:15] == {32{scale_shifted[46]}}) begin
            scale_result = scale_shifted[15:0];
        end else if (scale_shifted[46]) begin
            scale_result = -16'sd32768;
        end else begin
            scale_result = 16'sd32767;
        end
    end

    // shared multiplier, product two steps after its operands
    logic signed [15:0] multiply_a;
    logic signed [17:0] multiply_b;
    logic signed [33:0] product;
    logic signed [17:0] guard_operand;
    logic               guard_alone;

    // 65536 + GUARD for the position's turn, GUARD alone for the centre carrier's
    assign guard_alone = step == 5'd14;
    assign guard_operand = {1'b0, !guard_alone, guard_bank[channel]};

    // operand choice decoded a step ahead, off the multiplier's path
    logic       pick_im;
    logic       pick_second;
    logic       pick_guard;
    logic [4:0] step_next;

    assign step_next = step + 5'd1;

    always_ff @(posedge engine_clk) begin
        if (start) begin
            pick_im <= 1'b0;
            pick_second <= 1'b0;
            pick_guard <= 1'b0;
        end else if (fine) begin
            pick_im <= step_next == 5'd1;
            pick_second <= step_next == 5'd1;
            pick_guard <= 1'b0;
        end else begin
            pick_im <= (step_next == 5'd2) || (step_next == 5'd6) || (step_next == 5'd13)
                       || (step_next == 5'd21) || (step_next == 5'd22);
            pick_second <= (step_next == 5'd7) || (step_next == 5'd20) || (step_next == 5'd22);
            pick_guard <= (step_next == 5'd12) || (step_next == 5'd13) || (step_next == 5'd14);
        end
    end

    always_comb begin
        if (pick_guard) begin
            multiply_b = guard_operand;
        end else if (pick_second) begin
            multiply_b = b_second;
        end else begin
            multiply_b = b_first;
        end
    end

    assign multiply_a = pick_im ? a_im : a_re;

    aci_slot_multiply #(
        .A_WIDTH   (16),
        .B_WIDTH   (18),
        .LOW_WIDTH (9)
    ) u_multiply (
        .clk     (engine_clk),
        .a       (multiply_a),
        .b       (multiply_b),
        .product (product)
    );

    // accumulation: target, sign and form of the product, decoded a step ahead
    logic               accumulate;
    logic               to_im;
    logic               negate;
    logic               restart;
    logic               next_accumulate;
    logic               next_to_im;
    logic               next_negate;
    logic               next_restart;
    logic signed [33:0] addend;
    logic signed [33:0] acc_operand;
    logic signed [33:0] acc_sum;

    always_comb begin
        next_accumulate = 1'b1;
        next_to_im = 1'b0;
        next_negate = 1'b0;
        next_restart = 1'b0;
        if (fine) begin
            next_accumulate = (step_next == 5'd2) || (step_next == 5'd3);
            next_restart = step_next == 5'd2;
        end else begin
            case (step_next)
                5'd3: begin
                    next_accumulate = !keep;
                    next_negate = 1'b1;
                end
                5'd4: begin
                    next_accumulate = !keep;
                    next_to_im = 1'b1;
                    next_negate = 1'b1;
                end
                5'd8, 5'd16: begin
                    next_negate = 1'b1;
                end
                5'd9, 5'd15: begin
                end
                5'd14: begin
                    next_restart = 1'b1;
                end
                5'd21, 5'd24: begin
                    next_to_im = !quadrant[0];
                    next_negate = quadrant[1] ^ quadrant[0];
                end
                5'd22: begin
                    next_to_im = quadrant[0];
                    next_negate = !quadrant[1];
                end
                5'd23: begin
                    next_to_im = quadrant[0];
                    next_negate = quadrant[1];
                end
                default: begin
                    next_accumulate = 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate <= 1'b0;
        end else begin
            accumulate <= busy && next_accumulate;
        end
    end

    always_ff @(posedge engine_clk) begin
        to_im <= next_to_im;
        negate <= next_negate;
        restart <= next_restart;
    end

    // the fit term keeps (A E) >>> 3 with G scaled by 8, and the phase step the low part's share >>> 12
    always_comb begin
        if (!fine && step == 5'd14) begin
            addend = product >>> 12;
        end else if (!fine && ((step == 5'd3) || (step == 5'd4))) begin
            addend = {product[33:3], 3'd0};
        end else begin
            addend = product;
        end
    end

    assign acc_operand = restart ? 34'sd0 : (to_im ? acc_im : acc_re);
    assign acc_sum = negate ? acc_operand - addend : acc_operand + addend;

    // The context holds X + 32, so that the rounded x is a plain slice of it. The position
    // step is limited to 3/8 carrier around the fine stage's place and to the band.
    logic [19:0]        placed_low;
    logic [19:0]        placed_high;
    logic [24:0]        x_low;
    logic [24:0]        x_high;
    logic signed [26:0] x_sum;
    logic [24:0]        x_next;

    assign placed_low = {1'b0, x_placed} - 20'd24;
    assign placed_high = {1'b0, x_placed} + 20'd24;
    assign x_low = placed_low[19] ? 25'd32 : {placed_low[18:0], 6'd32};
    assign x_high = placed_high[19] ? 25'h1ffffff : {placed_high[18:0], 6'd32};
    assign x_sum = signed'({2'b00, x}) + 27'(a_re);

    always_comb begin
        if (x_sum < signed'({2'b00, x_low})) begin
            x_next = x_low;
        end else if (x_sum > signed'({2'b00, x_high})) begin
            x_next = x_high;
        end else begin
            x_next = x_sum[24:0];
        end
    end

    // phase with the frame's extra rotation, X[13:0] << 2 taken from X + 32
    logic [7:0]  theta;
    logic [15:0] frame_turn;
    logic [6:0]  sine_index;
    logic [12:0] sine;

    assign frame_turn = next_first_bank[channel] ? {x_work[13:0], 2'b00} - 16'd128 : 16'd0;
    assign theta = 8'((acc_re[15:0] + frame_turn) >> 8);
    assign sine_index = (step == 5'd18) ? {1'b0, index} : 7'd64 - {1'b0, index};
    assign sine = quarter_sine(sine_index);

    // fine stage: candidates into the entries, the farther one of each side first
    logic [1:0]  candidate_index;
    logic        candidate_valid;
    logic [5:0]  candidate_distance;
    logic [39:0] side;
    logic [39:0] entered;
    logic        renewed;

    assign candidate_index = {step[1], ~step[0]};
    assign candidate_valid = held_valid[candidate_index];
    assign candidate_distance = held_distance[6*candidate_index +: 6];
    assign side = step[1] ? entries[79:40] : entries[39:0];
    assign {renewed, entered} = enter(side, candidate_distance, held_power[11*candidate_index +: 11]);

    // fine stage: sign test of the two nearest pilots of one symbol
    logic              sign_test;
    logic signed [2:0] vote_start;
    logic signed [2:0] vote_next;

    assign sign_test = held_valid[0] && held_valid[2]
                       && (held_distance[5:0] == entries[19:14]) && (held_distance[17:12] == entries[59:54]);
    assign vote_start = inserted ? 3'sd0 : vote;

    always_comb begin
        vote_next = vote_start;
        if (sign_test && acc_re[33] && vote_start != 3'sd3) begin
            vote_next = vote_start + 3'sd1;
        end else if (sign_test && !acc_re[33] && vote_start != -3'sd3) begin
            vote_next = vote_start - 3'sd1;
        end
    end

    // fine stage: placement between the stronger nearest pilot and its partner
    logic [19:0] left_near;
    logic [19:0] left_far;
    logic [19:0] right_near;
    logic [19:0] right_far;
    logic [2:0]  needed;
    logic [9:0]  q_left;
    logic [9:0]  q_left_far;
    logic [9:0]  q_right;
    logic [9:0]  q_right_far;
    logic        far_present;
    logic [9:0]  q_far;
    logic [9:0]  q_other;
    logic [9:0]  q_a;
    logic [9:0]  q_b;
    logic [5:0]  spacing_far;
    logic [6:0]  spacing_cross;
    logic [10:0] score_far;
    logic [10:0] score_cross;
    logic [10:0] score_margin;
    logic [7:0]  q_quarter;
    logic [5:0]  j;
    logic [11:0] offset;
    logic [12:0] m;
    logic [13:0] k_a;
    logic        upward;
    logic        band_edge;
    logic [19:0] pos_wide;
    logic [18:0] pos;
    logic        held;
    logic        take_pos;

    assign left_near = entries[19:0];
    assign left_far = entries[39:20];
    assign right_near = entries[59:40];
    assign right_far = entries[79:60];
    assign needed = (vote_work != 3'sd0) ? 3'd2 : 3'd4;
    assign place = (left_near[13:11] >= needed) && (right_near[13:11] >= needed);
    assign q_left = q_held[0];
    assign q_left_far = q_held[1];
    assign q_right = q_held[2];
    assign q_right_far = q_held[3];
    assign far_present = right ? (right_far[13:11] != 3'd0) : (left_far[13:11] != 3'd0);
    assign q_far = right ? q_right_far : q_left_far;
    assign q_other = right ? q_left : q_right;
    assign spacing_far = right ? right_far[19:14] - right_near[19:14] : left_far[19:14] - left_near[19:14];
    assign spacing_cross = 7'(right_near[19:14]) + 7'(left_near[19:14]);
    assign score_far = 11'(q_far) + {3'd0, log_small(7'(spacing_far)), 1'b0};
    assign score_cross = 11'(q_other) + {3'd0, log_small(spacing_cross), 1'b0};
    assign score_margin = (score_far > score_cross) ? score_far - score_cross : score_cross - score_far;
    assign q_a = right ? q_right : q_left;
    assign q_b = outer ? q_far : q_other;
    assign q_quarter = (q_a > q_b) ? 8'((q_a - q_b) >> 2) : 8'd0;
    assign j = (q_quarter[7:6] != 2'd0) ? 6'd63 : q_quarter[5:0];

    assign offset = quiet ? 12'd0 : product[13:2];
    assign m = x[24:12];
    assign k_a = right ? 14'(m) + 14'(right_near[19:14]) : 14'(m) - 14'(left_near[19:14]);
    assign upward = right == outer;
    // k_a is a pilot's carrier, so only a step below carrier 0 reaches bit 19
    assign pos_wide = upward ? {k_a, 6'd0} + 20'(offset) : {k_a, 6'd0} - 20'(offset);
    assign pos = pos_wide[19] ? 19'd0 : pos_wide[18:0];
    assign band_edge = (k_a == 14'd0) || (k_a == 14'(last));

    always_comb begin
        if (vote_work > 3'sd0) begin
            held = 1'b1;
        end else if (vote_work < 3'sd0) begin
            held = strongest && outer;
        end else begin
            held = strongest;
        end
    end

    assign take_pos = held | ctx_pass[channel];

    always_ff @(posedge engine_clk) begin
        // residuals of the nearest pilots for the fine stage's sign test, or the amplitude
        if (start && start_fine) begin
            a_re <= 16'(signed'(held_residual[12:0]));
            a_im <= 16'(signed'(held_residual[25:13]));
            b_first <= 18'(signed'(held_residual[38:26]));
            b_second <= 18'(signed'(held_residual[51:39]));
            inserted <= 1'b0;
        end else if (start) begin
            a_re <= ctx_a_re[16*select +: 16];
            a_im <= ctx_a_im[16*select +: 16];
        end

        // loop: sums, shifts and the fit of the amplitude to E; an idle engine also sits at step 0,
        // so the start of a fine-stage job must not run this step over its loaded residuals
        if (busy && !fine && step == 5'd0) begin
            shift_gradient <= 6'(e_msb) + 6'(kp) + 6'd13;
            shift_turn <= {1'b0, a_msb, 1'b0} + 6'(kf) + 6'd4;
            gradient <= complete_bank[channel] && (e_sum != 17'd0);
            nonzero <= (a_re != 16'sd0) || (a_im != 16'sd0);
            keep <= ctx_cancelling[channel];
            b_first <= 18'(e_sum);
            acc_re <= {g_re[29], g_re, 3'd0};
            acc_im <= {g_im[29], g_im, 3'd0};
        end

        // amplitude step from the fitted sums
        if (!fine && step == 5'd4) begin
            b_first <= gradient ? 18'(scale_result) : 18'sd0;
        end

        if (!fine && step == 5'd5) begin
            b_second <= gradient ? 18'(scale_result) : 18'sd0;
        end

        if (!fine && step == 5'd6) begin
            acc_re <= 34'sd0;
        end

        // A1 moves to the b operands once the cross products have their operands
        if (!fine && step == 5'd7) begin
            b_first <= 18'(saturate_sum(a_re, b_first[15:0]));
            b_second <= 18'(saturate_sum(a_im, b_second[15:0]));
        end

        // position step and its limits, then X in two parts for the phase step
        if (!fine && step == 5'd10) begin
            a_re <= (gradient && nonzero) ? scale_result : 16'sd0;
        end

        // settle counts only steps of at most 1/128 carrier
        if (!fine && step == 5'd11) begin
            steady <= (a_re >= -16'sd32) && (a_re <= 16'sd32);
            x_work <= x_next;
            a_re <= {4'd0, x_next[11:0]} - 16'sd32;
            a_im <= {3'd0, x_next[24:12]};
            flip <= x_next[12] != x[12];
        end

        if (!fine && step == 5'd12 && flip) begin
            b_first <= (b_first == -18'sd32768) ? 18'sd32767 : -b_first;
            b_second <= (b_second == -18'sd32768) ? 18'sd32767 : -b_second;
        end

        // the centre carrier's share of the phase step, (last >> 1) GUARD
        if (!fine && step == 5'd12) begin
            a_re <= 16'(last[12:1]);
        end

        // rotation by the phase step
        if (!fine && step == 5'd17) begin
            quadrant <= theta[7:6];
            index <= theta[5:0];
            acc_re <= 34'sd2048;
            acc_im <= 34'sd2048;
        end

        if (!fine && step == 5'd18) begin
            a_re <= 16'(sine);
        end

        if (!fine && step == 5'd19) begin
            a_im <= 16'(sine);
        end

        if (accumulate && to_im) begin
            acc_im <= acc_sum;
        end

        if (accumulate && !to_im) begin
            acc_re <= acc_sum;
        end

        // fine stage: vote, side, partner and interpolation
        if (fine && step < 5'd4 && candidate_valid && renewed) begin
            inserted <= 1'b1;
        end

        // the entries hold still after the merges, so their powers are taken once
        if (fine && step == 5'd4) begin
            vote_work <= vote_next;
            q_held[0] <= entry_q(left_near[13:0]);
            q_held[1] <= entry_q(left_far[13:0]);
            q_held[2] <= entry_q(right_near[13:0]);
            q_held[3] <= entry_q(right_far[13:0]);
        end

        if (fine && step == FINE_TEST) begin
            right <= q_right >= q_left;
        end

        if (fine && step == 5'd6) begin
            if (vote_work > 3'sd0) begin
                outer <= 1'b0;
            end else if (vote_work < 3'sd0) begin
                outer <= far_present;
            end else begin
                outer <= far_present && (score_far > score_cross);
            end
            sure <= (vote_work != 3'sd0) || (far_present && (score_margin >= 11'd8));
        end

        if (fine && step == 5'd7) begin
            a_re <= outer ? 16'(spacing_far) : 16'(spacing_cross);
            b_first <= 18'(interp_step(j));
            quiet <= {1'b0, q_b} < {2'b00, noise, 1'b0} + 11'd16;
            strongest <= !((left_near[13:11] != 3'd0 && q_left > q_a)
                           || (left_far[13:11] != 3'd0 && q_left_far > q_a)
                           || (right_near[13:11] != 3'd0 && q_right > q_a)
                           || (right_far[13:11] != 3'd0 && q_right_far > q_a));
        end

        if (fine && step == 5'd10) begin
            x_work <= {pos, 6'd32};
            near_new <= !quiet && (offset <= 12'd128) && (sure || offset <= 12'd12) && !band_edge;
        end
    end

    // write back, the entries at each merge and the rest at the end
    logic write_state;
    logic write_entries;
    logic fine_done;

    assign fine_done = (step == FINE_LAST) || (step == FINE_TEST && !place);
    assign write_state = busy && !abort && (fine ? fine_done : (step == LOOP_LAST));
    assign write_entries = busy && !abort && fine && ((step < 5'd4) ? candidate_valid : (step == FINE_LAST));

    assign wb_channel = channel;
    assign wb_valid = write_state;
    assign wb_left = write_entries && ((step < 5'd2) || (step == FINE_LAST));
    assign wb_right = write_entries && !(step < 5'd2);
    assign wb_entries = (step == FINE_LAST) ? 40'd0 : entered;

    always_comb begin
        wb_a_re = fine ? 16'sd0 : saturate(acc_re >>> 12);
        wb_a_im = fine ? 16'sd0 : saturate(acc_im >>> 12);
        wb_position = x;
        wb_placed = x_placed;
        wb_tracking = 1'b1;
        wb_pass = ctx_pass[channel];
        wb_near = ctx_near[channel];
        wb_settle = settle;
        wb_vote = vote;
        if (!fine) begin
            wb_position = x_work;
        end
        if (!fine && gradient && settle != 3'd7) begin
            wb_settle = steady ? settle + 3'd1 : 3'd0;
        end
        if (!fine && !gradient && complete_bank[channel]) begin
            wb_settle = 3'd0;
        end
        if (fine) begin
            wb_tracking = 1'b0;
            wb_vote = vote_work;
        end
        if (fine && step == FINE_LAST) begin
            wb_position = x_work;
            wb_vote = 3'sd0;
        end
        if (fine && step == FINE_LAST && take_pos) begin
            wb_placed = x_work[24:6];
            wb_tracking = 1'b1;
            wb_near = near_new;
            wb_settle = 3'd0;
        end
        if (fine && step == FINE_LAST && !take_pos) begin
            wb_pass = 1'b1;
        end
    end

endmodule
