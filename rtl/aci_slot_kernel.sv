module aci_slot_kernel (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               c_valid,
    input  logic               c_correct,
    input  logic               c_pilot,
    input  logic               c_first,
    input  logic [12:0]        c_carrier,
    input  logic [1:0]         c_channel,
    input  logic               cur_cancel,
    input  logic               cur_enable,

    input  logic [3:0]         ctx_active,
    input  logic [3:0]         ctx_tracking,
    input  logic [3:0]         ctx_cancelling,
    input  logic [4*19-1:0]    ctx_x,
    input  logic [4*16-1:0]    ctx_a_re,
    input  logic [4*16-1:0]    ctx_a_im,

    output logic               cell_first,
    output logic               candidate,
    output logic               candidate_left,
    output logic [5:0]         candidate_distance,

    output logic signed [11:0] h,
    output logic               h_first,
    output logic signed [15:0] leak_re,
    output logic signed [15:0] leak_im
);

    // sinc at the nearest carrier, round(1024 sin(pi i/64) / (pi i/64))
    function automatic logic [10:0] s0_table(input logic [5:0] index);
        case (index)
            6'd0: s0_table = 11'd1024;
            6'd1: s0_table = 11'd1024;
            6'd2: s0_table = 11'd1022;
            6'd3: s0_table = 11'd1020;
            6'd4: s0_table = 11'd1017;
            6'd5: s0_table = 11'd1014;
            6'd6: s0_table = 11'd1009;
            6'd7: s0_table = 11'd1004;
            6'd8: s0_table = 11'd998;
            6'd9: s0_table = 11'd991;
            6'd10: s0_table = 11'd983;
            6'd11: s0_table = 11'd975;
            6'd12: s0_table = 11'd966;
            6'd13: s0_table = 11'd956;
            6'd14: s0_table = 11'd945;
            6'd15: s0_table = 11'd934;
            6'd16: s0_table = 11'd922;
            6'd17: s0_table = 11'd909;
            6'd18: s0_table = 11'd896;
            6'd19: s0_table = 11'd882;
            6'd20: s0_table = 11'd867;
            6'd21: s0_table = 11'd852;
            6'd22: s0_table = 11'd836;
            6'd23: s0_table = 11'd820;
            6'd24: s0_table = 11'd803;
            6'd25: s0_table = 11'd786;
            6'd26: s0_table = 11'd768;
            6'd27: s0_table = 11'd749;
            6'd28: s0_table = 11'd731;
            6'd29: s0_table = 11'd712;
            6'd30: s0_table = 11'd692;
            6'd31: s0_table = 11'd672;
            6'd32: s0_table = 11'd652;
            6'd33: s0_table = 11'd631;
            6'd34: s0_table = 11'd611;
            6'd35: s0_table = 11'd590;
            6'd36: s0_table = 11'd568;
            6'd37: s0_table = 11'd547;
            6'd38: s0_table = 11'd525;
            6'd39: s0_table = 11'd504;
            6'd40: s0_table = 11'd482;
            6'd41: s0_table = 11'd460;
            6'd42: s0_table = 11'd438;
            6'd43: s0_table = 11'd416;
            6'd44: s0_table = 11'd394;
            6'd45: s0_table = 11'd372;
            6'd46: s0_table = 11'd351;
            6'd47: s0_table = 11'd329;
            6'd48: s0_table = 11'd307;
            6'd49: s0_table = 11'd286;
            6'd50: s0_table = 11'd265;
            6'd51: s0_table = 11'd244;
            6'd52: s0_table = 11'd223;
            6'd53: s0_table = 11'd202;
            6'd54: s0_table = 11'd182;
            6'd55: s0_table = 11'd162;
            6'd56: s0_table = 11'd143;
            6'd57: s0_table = 11'd123;
            6'd58: s0_table = 11'd104;
            6'd59: s0_table = 11'd86;
            6'd60: s0_table = 11'd68;
            6'd61: s0_table = 11'd50;
            6'd62: s0_table = 11'd33;
            6'd63: s0_table = 11'd16;
        endcase
    endfunction

    // sinc at the next carrier, round(1024 sin(pi i/64) / (pi (i/64 - 1)))
    function automatic logic signed [11:0] s1_table(input logic [5:0] index);
        case (index)
            6'd0: s1_table = 12'd0;
            6'd1: s1_table = -12'sd16;
            6'd2: s1_table = -12'sd33;
            6'd3: s1_table = -12'sd50;
            6'd4: s1_table = -12'sd68;
            6'd5: s1_table = -12'sd86;
            6'd6: s1_table = -12'sd104;
            6'd7: s1_table = -12'sd123;
            6'd8: s1_table = -12'sd143;
            6'd9: s1_table = -12'sd162;
            6'd10: s1_table = -12'sd182;
            6'd11: s1_table = -12'sd202;
            6'd12: s1_table = -12'sd223;
            6'd13: s1_table = -12'sd244;
            6'd14: s1_table = -12'sd265;
            6'd15: s1_table = -12'sd286;
            6'd16: s1_table = -12'sd307;
            6'd17: s1_table = -12'sd329;
            6'd18: s1_table = -12'sd351;
            6'd19: s1_table = -12'sd372;
            6'd20: s1_table = -12'sd394;
            6'd21: s1_table = -12'sd416;
            6'd22: s1_table = -12'sd438;
            6'd23: s1_table = -12'sd460;
            6'd24: s1_table = -12'sd482;
            6'd25: s1_table = -12'sd504;
            6'd26: s1_table = -12'sd525;
            6'd27: s1_table = -12'sd547;
            6'd28: s1_table = -12'sd568;
            6'd29: s1_table = -12'sd590;
            6'd30: s1_table = -12'sd611;
            6'd31: s1_table = -12'sd631;
            6'd32: s1_table = -12'sd652;
            6'd33: s1_table = -12'sd672;
            6'd34: s1_table = -12'sd692;
            6'd35: s1_table = -12'sd712;
            6'd36: s1_table = -12'sd731;
            6'd37: s1_table = -12'sd749;
            6'd38: s1_table = -12'sd768;
            6'd39: s1_table = -12'sd786;
            6'd40: s1_table = -12'sd803;
            6'd41: s1_table = -12'sd820;
            6'd42: s1_table = -12'sd836;
            6'd43: s1_table = -12'sd852;
            6'd44: s1_table = -12'sd867;
            6'd45: s1_table = -12'sd882;
            6'd46: s1_table = -12'sd896;
            6'd47: s1_table = -12'sd909;
            6'd48: s1_table = -12'sd922;
            6'd49: s1_table = -12'sd934;
            6'd50: s1_table = -12'sd945;
            6'd51: s1_table = -12'sd956;
            6'd52: s1_table = -12'sd966;
            6'd53: s1_table = -12'sd975;
            6'd54: s1_table = -12'sd983;
            6'd55: s1_table = -12'sd991;
            6'd56: s1_table = -12'sd998;
            6'd57: s1_table = -12'sd1004;
            6'd58: s1_table = -12'sd1009;
            6'd59: s1_table = -12'sd1014;
            6'd60: s1_table = -12'sd1017;
            6'd61: s1_table = -12'sd1020;
            6'd62: s1_table = -12'sd1022;
            6'd63: s1_table = -12'sd1024;
        endcase
    endfunction

    // round(4096 sin(pi i/64) / pi)
    function automatic logic [10:0] sn_table(input logic [5:0] index);
        case (index)
            6'd0: sn_table = 11'd0;
            6'd1: sn_table = 11'd64;
            6'd2: sn_table = 11'd128;
            6'd3: sn_table = 11'd191;
            6'd4: sn_table = 11'd254;
            6'd5: sn_table = 11'd317;
            6'd6: sn_table = 11'd378;
            6'd7: sn_table = 11'd439;
            6'd8: sn_table = 11'd499;
            6'd9: sn_table = 11'd557;
            6'd10: sn_table = 11'd615;
            6'd11: sn_table = 11'd670;
            6'd12: sn_table = 11'd724;
            6'd13: sn_table = 11'd777;
            6'd14: sn_table = 11'd827;
            6'd15: sn_table = 11'd876;
            6'd16: sn_table = 11'd922;
            6'd17: sn_table = 11'd966;
            6'd18: sn_table = 11'd1008;
            6'd19: sn_table = 11'd1047;
            6'd20: sn_table = 11'd1084;
            6'd21: sn_table = 11'd1118;
            6'd22: sn_table = 11'd1150;
            6'd23: sn_table = 11'd1179;
            6'd24: sn_table = 11'd1205;
            6'd25: sn_table = 11'd1228;
            6'd26: sn_table = 11'd1248;
            6'd27: sn_table = 11'd1265;
            6'd28: sn_table = 11'd1279;
            6'd29: sn_table = 11'd1290;
            6'd30: sn_table = 11'd1298;
            6'd31: sn_table = 11'd1302;
            6'd32: sn_table = 11'd1304;
            6'd33: sn_table = 11'd1302;
            6'd34: sn_table = 11'd1298;
            6'd35: sn_table = 11'd1290;
            6'd36: sn_table = 11'd1279;
            6'd37: sn_table = 11'd1265;
            6'd38: sn_table = 11'd1248;
            6'd39: sn_table = 11'd1228;
            6'd40: sn_table = 11'd1205;
            6'd41: sn_table = 11'd1179;
            6'd42: sn_table = 11'd1150;
            6'd43: sn_table = 11'd1118;
            6'd44: sn_table = 11'd1084;
            6'd45: sn_table = 11'd1047;
            6'd46: sn_table = 11'd1008;
            6'd47: sn_table = 11'd966;
            6'd48: sn_table = 11'd922;
            6'd49: sn_table = 11'd876;
            6'd50: sn_table = 11'd827;
            6'd51: sn_table = 11'd777;
            6'd52: sn_table = 11'd724;
            6'd53: sn_table = 11'd670;
            6'd54: sn_table = 11'd615;
            6'd55: sn_table = 11'd557;
            6'd56: sn_table = 11'd499;
            6'd57: sn_table = 11'd439;
            6'd58: sn_table = 11'd378;
            6'd59: sn_table = 11'd317;
            6'd60: sn_table = 11'd254;
            6'd61: sn_table = 11'd191;
            6'd62: sn_table = 11'd128;
            6'd63: sn_table = 11'd64;
        endcase
    endfunction

    // reciprocal mantissa, round(65536 / (64 + f))
    function automatic logic [10:0] rt_table(input logic [5:0] index);
        case (index)
            6'd0: rt_table = 11'd1024;
            6'd1: rt_table = 11'd1008;
            6'd2: rt_table = 11'd993;
            6'd3: rt_table = 11'd978;
            6'd4: rt_table = 11'd964;
            6'd5: rt_table = 11'd950;
            6'd6: rt_table = 11'd936;
            6'd7: rt_table = 11'd923;
            6'd8: rt_table = 11'd910;
            6'd9: rt_table = 11'd898;
            6'd10: rt_table = 11'd886;
            6'd11: rt_table = 11'd874;
            6'd12: rt_table = 11'd862;
            6'd13: rt_table = 11'd851;
            6'd14: rt_table = 11'd840;
            6'd15: rt_table = 11'd830;
            6'd16: rt_table = 11'd819;
            6'd17: rt_table = 11'd809;
            6'd18: rt_table = 11'd799;
            6'd19: rt_table = 11'd790;
            6'd20: rt_table = 11'd780;
            6'd21: rt_table = 11'd771;
            6'd22: rt_table = 11'd762;
            6'd23: rt_table = 11'd753;
            6'd24: rt_table = 11'd745;
            6'd25: rt_table = 11'd736;
            6'd26: rt_table = 11'd728;
            6'd27: rt_table = 11'd720;
            6'd28: rt_table = 11'd712;
            6'd29: rt_table = 11'd705;
            6'd30: rt_table = 11'd697;
            6'd31: rt_table = 11'd690;
            6'd32: rt_table = 11'd683;
            6'd33: rt_table = 11'd676;
            6'd34: rt_table = 11'd669;
            6'd35: rt_table = 11'd662;
            6'd36: rt_table = 11'd655;
            6'd37: rt_table = 11'd649;
            6'd38: rt_table = 11'd643;
            6'd39: rt_table = 11'd636;
            6'd40: rt_table = 11'd630;
            6'd41: rt_table = 11'd624;
            6'd42: rt_table = 11'd618;
            6'd43: rt_table = 11'd612;
            6'd44: rt_table = 11'd607;
            6'd45: rt_table = 11'd601;
            6'd46: rt_table = 11'd596;
            6'd47: rt_table = 11'd590;
            6'd48: rt_table = 11'd585;
            6'd49: rt_table = 11'd580;
            6'd50: rt_table = 11'd575;
            6'd51: rt_table = 11'd570;
            6'd52: rt_table = 11'd565;
            6'd53: rt_table = 11'd560;
            6'd54: rt_table = 11'd555;
            6'd55: rt_table = 11'd551;
            6'd56: rt_table = 11'd546;
            6'd57: rt_table = 11'd542;
            6'd58: rt_table = 11'd537;
            6'd59: rt_table = 11'd533;
            6'd60: rt_table = 11'd529;
            6'd61: rt_table = 11'd524;
            6'd62: rt_table = 11'd520;
            6'd63: rt_table = 11'd516;
        endcase
    endfunction

    // context of the symbol, taken from the store at its first cell
    logic        first;
    logic        use_active;
    logic        use_tracking;
    logic [18:0] use_x;
    logic        copy_active;
    logic        copy_tracking;
    logic [18:0] copy_x;
    logic        copy_clk;

    assign first = c_valid & c_first;
    assign use_active = first ? ctx_active[c_channel] : copy_active;
    assign use_tracking = first ? ctx_tracking[c_channel] : copy_tracking;
    assign use_x = first ? ctx_x[19*c_channel +: 19] : copy_x;

    aci_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (first),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        copy_active <= use_active;
        copy_tracking <= use_tracking;
        copy_x <= use_x;
    end

    // distance to the carrier and window test
    logic [12:0]        use_m;
    logic [5:0]         use_delta;
    logic signed [13:0] distance;
    logic signed [13:0] distance_less;
    logic               in_window;
    logic [1:0]         kind;
    logic [5:0]         upper;
    logic [5:0]         lower;

    assign use_m = use_x[18:6];
    assign use_delta = use_x[5:0];
    assign distance = signed'({1'b0, c_carrier}) - signed'({1'b0, use_m});
    assign distance_less = signed'({1'b0, c_carrier}) + signed'({1'b1, ~use_m});
    assign in_window = (distance >= -14'sd32) && (distance <= 14'sd32);

    // fine-stage candidate: a pilot in the window of a slot that has not placed its tone
    logic go;

    assign go = c_valid & c_correct & use_active & cur_enable & cur_cancel & in_window;
    assign cell_first = first;
    assign candidate = go & c_pilot & ~use_tracking;
    assign candidate_left = distance_less[13];
    assign candidate_distance = distance_less[13] ? ~distance_less[5:0] : distance[5:0];

    // kind 0 at the carrier, 1 next above it, 2 further above, 3 below
    always_comb begin
        if (distance_less == -14'sd1) begin
            kind = 2'd0;
        end else if (distance_less == 14'sd0) begin
            kind = 2'd1;
        end else if (distance_less[13]) begin
            kind = 2'd3;
        end else begin
            kind = 2'd2;
        end
    end

    // x = 64 |d| -/+ delta split as upper * 64 + lower, without a wide add
    always_comb begin
        if (!distance_less[13]) begin
            upper = (use_delta == 6'd0) ? distance[5:0] : distance_less[5:0];
            lower = 6'd0 - use_delta;
        end else begin
            upper = ~distance_less[5:0];
            lower = use_delta;
        end
    end

    logic       go_2;
    logic       first_2;
    logic [1:0] channel_2;
    logic [1:0] kind_2;
    logic [5:0] upper_2;
    logic [5:0] lower_2;
    logic [5:0] delta_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_2 <= 1'b0;
            first_2 <= 1'b0;
        end else begin
            go_2 <= go;
            first_2 <= first;
        end
    end

    always_ff @(posedge clk) begin
        channel_2 <= c_channel;
        kind_2 <= kind;
        upper_2 <= upper;
        lower_2 <= lower;
        delta_2 <= use_delta;
    end

    // normalize x, reciprocal, kernel tables
    logic [2:0]  shift;
    logic [11:0] x_value;
    logic [5:0]  fraction;
    logic [10:0] reciprocal;

    always_comb begin
        if (upper_2[5]) begin
            shift = 3'd5;
        end else if (upper_2[4]) begin
            shift = 3'd4;
        end else if (upper_2[3]) begin
            shift = 3'd3;
        end else if (upper_2[2]) begin
            shift = 3'd2;
        end else if (upper_2[1]) begin
            shift = 3'd1;
        end else begin
            shift = 3'd0;
        end
    end

    assign x_value = {upper_2, lower_2};
    assign fraction = 6'(x_value >> shift);
    assign reciprocal = rt_table(fraction);

    logic               go_3;
    logic               first_3;
    logic [1:0]         channel_3;
    logic [1:0]         kind_3;
    logic [10:0]        r_3;
    logic [10:0]        sn_3;
    logic signed [11:0] near_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_3 <= 1'b0;
            first_3 <= 1'b0;
        end else begin
            go_3 <= go_2;
            first_3 <= first_2;
        end
    end

    always_ff @(posedge clk) begin
        channel_3 <= channel_2;
        kind_3 <= kind_2;
        r_3 <= reciprocal >> shift;
        sn_3 <= sn_table(delta_2);
        near_3 <= kind_2[0] ? s1_table(delta_2) : signed'({1'b0, s0_table(delta_2)});
    end

    // far kernel magnitude
    logic [21:0] far_product;

    assign far_product = sn_3 * r_3;

    logic               go_4;
    logic               first_4;
    logic [1:0]         channel_4;
    logic [1:0]         kind_4;
    logic [9:0]         far_4;
    logic signed [11:0] near_4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_4 <= 1'b0;
            first_4 <= 1'b0;
        end else begin
            go_4 <= go_3;
            first_4 <= first_3;
        end
    end

    always_ff @(posedge clk) begin
        channel_4 <= channel_3;
        kind_4 <= kind_3;
        far_4 <= 10'(far_product >> 12);
        near_4 <= near_3;
    end

    // kernel value
    logic signed [11:0] kernel;

    always_comb begin
        if (!go_4) begin
            kernel = 12'sd0;
        end else if (kind_4 == 2'd2) begin
            kernel = -signed'({2'b00, far_4});
        end else if (kind_4 == 2'd3) begin
            kernel = signed'({2'b00, far_4});
        end else begin
            kernel = near_4;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_first <= 1'b0;
        end else begin
            h_first <= first_4;
        end
    end

    always_ff @(posedge clk) begin
        h <= kernel;
    end

    // The amplitude is taken from the store when the first cell reaches the kernel register,
    // three cycles after the rest of the context. The minimum gap keeps updates and locator
    // writes of a channel away from its own symbols, so the store holds still meanwhile.
    // A slot that is not cancelling takes a zero amplitude, so its leakage is zero while h
    // still feeds the correlator.
    logic               amplitude_clk;
    logic               cancelling;
    logic signed [15:0] amplitude_re;
    logic signed [15:0] amplitude_im;

    assign cancelling = ctx_cancelling[channel_4];

    aci_clock_gate u_amplitude_gate (
        .clk         (clk),
        .enable      (first_4),
        .test_enable (scan_en),
        .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_re <= 16'sd0;
            amplitude_im <= 16'sd0;
        end else if (cancelling) begin
            amplitude_re <= ctx_a_re[16*channel_4 +: 16];
            amplitude_im <= ctx_a_im[16*channel_4 +: 16];
        end else begin
            amplitude_re <= 16'sd0;
            amplitude_im <= 16'sd0;
        end
    end

    // leakage, (A * h) >>> 11
    logic signed [27:0] product_re;
    logic signed [27:0] product_im;

    aci_slot_multiply #(
        .A_WIDTH   (16),
        .B_WIDTH   (12),
        .LOW_WIDTH (6)
    ) u_multiply_re (
        .clk     (clk),
        .a       (amplitude_re),
        .b       (h),
        .product (product_re)
    );

    aci_slot_multiply #(
        .A_WIDTH   (16),
        .B_WIDTH   (12),
        .LOW_WIDTH (6)
    ) u_multiply_im (
        .clk     (clk),
        .a       (amplitude_im),
        .b       (h),
        .product (product_im)
    );

    assign leak_re = 16'(product_re >>> 11);
    assign leak_im = 16'(product_im >>> 11);

endmodule
