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

    input  logic               snap_valid,
    input  logic [1:0]         snap_channel,
    input  logic signed [29:0] snap_g_re,
    input  logic signed [29:0] snap_g_im,
    input  logic [16:0]        snap_e,

    input  logic [3:0]         ctx_active,
    input  logic [4*19-1:0]    ctx_x,
    input  logic [4*16-1:0]    ctx_a_re,
    input  logic [4*16-1:0]    ctx_a_im,
    input  logic [4*16-1:0]    ctx_omega,

    input  logic               cancel_valid,
    input  logic [1:0]         cancel_channel,

    output logic               wb_valid,
    output logic [1:0]         wb_channel,
    output logic signed [15:0] wb_a_re,
    output logic signed [15:0] wb_a_im,
    output logic [15:0]        wb_omega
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

    function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            saturate = 16'sd32767;
        end else if (value < -34'sd32768) begin
            saturate = -16'sd32768;
        end else begin
            saturate = 16'(value);
        end
    endfunction

    // loop settings from the symbol end and sums from the correlator, per channel
    logic [3:0]         kp_bank [4];
    logic [3:0]         kf_bank [4];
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
    logic       busy;
    logic       abort;
    logic [4:0] step;
    logic [1:0] channel;
    logic       start;
    logic [1:0] select;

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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            abort <= 1'b0;
            step <= 5'd0;
            channel <= 2'd0;
        end else if (start) begin
            busy <= ctx_active[select];
            abort <= cancel_valid && (cancel_channel == select);
            step <= 5'd0;
            channel <= select;
        end else if (busy) begin
            busy <= (step != 5'd16);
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
    logic [15:0]        omega;
    logic [7:0]         x_low;

    assign g_re = g_re_bank[channel];
    assign g_im = g_im_bank[channel];
    assign e_sum = e_bank[channel];
    assign kp = kp_bank[channel];
    assign kf = kf_bank[channel];
    assign omega = ctx_omega[16*channel +: 16];
    assign x_low = ctx_x[19*channel +: 8];

    // working registers
    logic               engine_clk;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_first;
    logic signed [15:0] b_second;
    logic signed [33:0] acc_re;
    logic signed [29:0] acc_im;
    logic [15:0]        omega_new;
    logic [1:0]         quadrant;
    logic [5:0]         index;
    logic [5:0]         shift_gradient;
    logic [5:0]         shift_turn;
    logic               gradient;
    logic               nonzero;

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

    // sat16((v <<< 13) >>> amount), shared by the gradient and the frequency step
    logic signed [32:0] scale_value;
    logic [5:0]         scale_amount;
    logic signed [45:0] scale_wide;
    logic signed [45:0] scale_shifted;
    logic signed [15:0] scale_result;

    always_comb begin
        if (step == 5'd6) begin
            scale_value = acc_re[32:0];
            scale_amount = shift_turn;
        end else if (step == 5'd2) begin
            scale_value = 33'(g_im);
            scale_amount = shift_gradient;
        end else begin
            scale_value = 33'(g_re);
            scale_amount = shift_gradient;
        end
    end

    assign scale_wide = {scale_value, 13'd0};
    assign scale_shifted = scale_wide >>> scale_amount;

    always_comb begin
        if (scale_shifted[45:15] == {31{scale_shifted[45]}}) begin
            scale_result = scale_shifted[15:0];
        end else if (scale_shifted[45]) begin
            scale_result = -16'sd32768;
        end else begin
            scale_result = 16'sd32767;
        end
    end

    // shared multiplier, product two steps after its operands
    logic signed [15:0] multiply_a;
    logic signed [15:0] multiply_b;
    logic signed [31:0] product;

    // operand choice decoded a step ahead, off the multiplier's path
    logic pick_im;
    logic pick_second;

    always_ff @(posedge engine_clk) begin
        pick_im <= (step == 5'd1) || (step == 5'd10) || (step == 5'd12);
        pick_second <= (step == 5'd2) || (step == 5'd11) || (step == 5'd12);
    end

    assign multiply_a = pick_im ? a_im : a_re;
    assign multiply_b = pick_second ? b_second : b_first;

    aci_slot_multiply #(
        .A_WIDTH   (16),
        .B_WIDTH   (16),
        .LOW_WIDTH (8)
    ) u_multiply (
        .clk     (engine_clk),
        .a       (multiply_a),
        .b       (multiply_b),
        .product (product)
    );

    // accumulation target and sign, decoded a step ahead
    logic               to_im;
    logic               negate;
    logic               accumulate;
    logic               next_to_im;
    logic               next_negate;
    logic               next_accumulate;
    logic signed [33:0] acc_operand;
    logic signed [33:0] acc_sum;

    always_comb begin
        next_to_im = 1'b0;
        next_negate = 1'b0;
        next_accumulate = 1'b1;
        case (step)
            5'd3: begin
                next_negate = 1'b1;
            end
            5'd4: begin
                next_negate = 1'b0;
            end
            5'd11, 5'd14: begin
                next_to_im = !quadrant[0];
                next_negate = quadrant[1] ^ quadrant[0];
            end
            5'd12: begin
                next_to_im = quadrant[0];
                next_negate = !quadrant[1];
            end
            5'd13: begin
                next_to_im = quadrant[0];
                next_negate = quadrant[1];
            end
            default: begin
                next_accumulate = 1'b0;
            end
        endcase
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
    end

    assign acc_operand = to_im ? 34'(acc_im) : acc_re;
    assign acc_sum = negate ? acc_operand - 34'(product) : acc_operand + 34'(product);

    // phase with the frame's extra rotation
    logic [7:0] theta_high;

    assign theta_high = omega_new[15:8] + (next_first_bank[channel] ? x_low : 8'd0);

    always_ff @(posedge engine_clk) begin
        if (start) begin
            a_re <= ctx_a_re[16*select +: 16];
            a_im <= ctx_a_im[16*select +: 16];
        end

        if (step == 5'd0) begin
            shift_gradient <= 6'(e_msb) + 6'(kp) + 6'd10;
            shift_turn <= {1'b0, a_msb, 1'b0} + 6'(kf);
            gradient <= complete_bank[channel] && (e_sum != 17'd0);
            nonzero <= (a_re != 16'sd0) || (a_im != 16'sd0);
        end

        if (step == 5'd1) begin
            b_first <= gradient ? scale_result : 16'sd0;
        end

        if (step == 5'd2) begin
            b_second <= gradient ? scale_result : 16'sd0;
        end

        if (step == 5'd3) begin
            acc_re <= 34'sd0;
        end

        if (step == 5'd4) begin
            a_re <= saturate(34'(a_re) + 34'(b_first));
            a_im <= saturate(34'(a_im) + 34'(b_second));
        end

        if (step == 5'd6) begin
            b_first <= scale_result;
        end

        if (step == 5'd7) begin
            omega_new <= omega + ((gradient && nonzero) ? b_first : 16'd0);
        end

        if (step == 5'd8) begin
            quadrant <= theta_high[7:6];
            index <= theta_high[5:0];
            acc_re <= 34'sd2048;
            acc_im <= 30'sd2048;
        end

        if (step == 5'd9) begin
            b_first <= 16'(quarter_sine({1'b0, index}));
        end

        if (step == 5'd10) begin
            b_second <= 16'(quarter_sine(7'd64 - {1'b0, index}));
        end

        if (accumulate && to_im) begin
            acc_im <= 30'(acc_sum);
        end

        if (accumulate && !to_im) begin
            acc_re <= acc_sum;
        end
    end

    // write back
    assign wb_valid = busy && (step == 5'd16) && !abort;
    assign wb_channel = channel;
    assign wb_a_re = saturate(acc_re >>> 12);
    assign wb_a_im = saturate(34'(acc_im >>> 12));
    assign wb_omega = omega_new;

endmodule
