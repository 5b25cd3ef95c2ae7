module aci_sum_subtract #(
    parameter int NUM_SLOTS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic [NUM_SLOTS*16-1:0]   leak_re_all,
    input  logic [NUM_SLOTS*16-1:0]   leak_im_all,

    input  logic                      c_valid,
    input  logic                      c_pilot,
    input  logic                      c_symbol_start,
    input  logic signed [11:0]        c_cell_re,
    input  logic signed [11:0]        c_cell_im,
    input  logic signed [11:0]        c_est_re,
    input  logic signed [11:0]        c_est_im,
    input  logic [12:0]               c_carrier,
    input  logic [1:0]                c_channel,
    input  logic                      c_correct,
    input  logic [7:0]                weight,

    output logic                      out_valid,
    output logic                      out_pilot,
    output logic                      out_symbol_start,
    output logic signed [11:0]        out_cell_re,
    output logic signed [11:0]        out_cell_im,
    output logic signed [11:0]        out_est_re,
    output logic signed [11:0]        out_est_im,
    output logic [12:0]               out_carrier,
    output logic [1:0]                out_channel,
    output logic [7:0]                out_weight,

    output logic                      r_valid,
    output logic signed [12:0]        r_re,
    output logic signed [12:0]        r_im,
    output logic [10:0]               r_power
);

    // bin float of a residual power below 2^25
    function automatic logic [10:0] power_float(input logic [24:0] value);
        logic [4:0] top;
        top = 5'd0;
        for (int i = 1; i < 25; i++) begin
            if (value[i]) begin
                top = 5'(i);
            end
        end
        if (top < 5'd6) begin
            power_float = {5'd0, value[5:0]};
        end else begin
            power_float = {top - 5'd5, 6'((value << (5'd24 - top)) >> 18)};
        end
    endfunction

    // cell valid along the pipeline, index = edge offset from the input registers
    logic [12:2] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[11:2], c_valid};
        end
    end

    assign out_valid = valid[12];

    // cell fields, each stage loaded only behind a valid cell
    localparam int TAG_BITS = 42;

    logic [11:2]         stage_clk;
    logic [TAG_BITS-1:0] tag_in;
    logic [TAG_BITS-1:0] tag [11:2];
    logic [23:0]         cell_word [10:2];

    assign tag_in = {c_pilot, c_symbol_start, c_correct, c_est_re, c_est_im, c_carrier, c_channel};

    for (genvar k = 2; k <= 11; k++) begin : g_delay
        logic                stage_enable;
        logic [TAG_BITS-1:0] tag_held;

        if (k == 2) begin : g_first
            assign stage_enable = c_valid;
        end else begin : g_later
            assign stage_enable = valid[k-1];
        end

        aci_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_enable),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );

        if (k == 2) begin : g_load
            always_ff @(posedge stage_clk[k]) begin
                tag_held <= tag_in;
            end
        end else begin : g_shift
            always_ff @(posedge stage_clk[k]) begin
                tag_held <= tag[k-1];
            end
        end

        assign tag[k] = tag_held;

        if (k <= 10) begin : g_cell
            logic [23:0] cell_held;

            if (k == 2) begin : g_load
                always_ff @(posedge stage_clk[k]) begin
                    cell_held <= {c_cell_re, c_cell_im};
                end
            end else begin : g_shift
                always_ff @(posedge stage_clk[k]) begin
                    cell_held <= cell_word[k-1];
                end
            end

            assign cell_word[k] = cell_held;
        end
    end

    // wire stage from the slots
    logic [NUM_SLOTS*16-1:0] leak_re_held;
    logic [NUM_SLOTS*16-1:0] leak_im_held;

    always_ff @(posedge stage_clk[8]) begin
        leak_re_held <= leak_re_all;
        leak_im_held <= leak_im_all;
    end

    // adder tree, slots 0 to 3 and 4 to 7, then the two groups
    logic signed [15:0] term_re [8];
    logic signed [15:0] term_im [8];
    logic signed [17:0] group_re [2];
    logic signed [17:0] group_im [2];

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            if (s < NUM_SLOTS) begin
                term_re[s] = leak_re_held[16*s +: 16];
                term_im[s] = leak_im_held[16*s +: 16];
            end else begin
                term_re[s] = 16'sd0;
                term_im[s] = 16'sd0;
            end
        end
    end

    always_ff @(posedge stage_clk[9]) begin
        for (int g = 0; g < 2; g++) begin
            group_re[g] <= (18'(term_re[4*g]) + 18'(term_re[4*g+1])) + (18'(term_re[4*g+2]) + 18'(term_re[4*g+3]));
            group_im[g] <= (18'(term_im[4*g]) + 18'(term_im[4*g+1])) + (18'(term_im[4*g+2]) + 18'(term_im[4*g+3]));
        end
    end

    // total in cell units, (T + 2) >>> 2
    logic signed [18:0] total_re;
    logic signed [18:0] total_im;
    logic signed [16:0] scaled_re;
    logic signed [16:0] scaled_im;

    assign total_re = 19'(group_re[0]) + 19'(group_re[1]) + 19'sd2;
    assign total_im = 19'(group_im[0]) + 19'(group_im[1]) + 19'sd2;

    always_ff @(posedge stage_clk[10]) begin
        scaled_re <= 17'(total_re >>> 2);
        scaled_im <= 17'(total_im >>> 2);
    end

    // subtract and saturate
    logic signed [11:0] cell_re_10;
    logic signed [11:0] cell_im_10;
    logic signed [17:0] difference_re;
    logic signed [17:0] difference_im;
    logic signed [11:0] corrected_re;
    logic signed [11:0] corrected_im;

    assign {cell_re_10, cell_im_10} = cell_word[10];
    assign difference_re = 18'(cell_re_10) - 18'(scaled_re);
    assign difference_im = 18'(cell_im_10) - 18'(scaled_im);

    function automatic logic signed [11:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd2047) begin
            saturate = 12'sd2047;
        end else if (value < -18'sd2048) begin
            saturate = -12'sd2048;
        end else begin
            saturate = 12'(value);
        end
    endfunction

    always_ff @(posedge stage_clk[11]) begin
        corrected_re <= saturate(difference_re);
        corrected_im <= saturate(difference_im);
    end

    // output registers, zero between cells
    logic               pilot_11;
    logic               symbol_start_11;
    logic               correct_11;
    logic signed [11:0] est_re_11;
    logic signed [11:0] est_im_11;
    logic [12:0]        carrier_11;
    logic [1:0]         channel_11;

    assign {pilot_11, symbol_start_11, correct_11, est_re_11, est_im_11, carrier_11, channel_11} = tag[11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pilot <= 1'b0;
            out_symbol_start <= 1'b0;
            out_cell_re <= 12'sd0;
            out_cell_im <= 12'sd0;
            out_est_re <= 12'sd0;
            out_est_im <= 12'sd0;
            out_carrier <= 13'd0;
            out_channel <= 2'd0;
            out_weight <= 8'd0;
        end else if (valid[11]) begin
            out_pilot <= pilot_11;
            out_symbol_start <= symbol_start_11;
            out_cell_re <= corrected_re;
            out_cell_im <= corrected_im;
            out_est_re <= est_re_11;
            out_est_im <= est_im_11;
            out_carrier <= carrier_11;
            out_channel <= channel_11;
            out_weight <= weight;
        end else begin
            out_pilot <= 1'b0;
            out_symbol_start <= 1'b0;
            out_cell_re <= 12'sd0;
            out_cell_im <= 12'sd0;
            out_est_re <= 12'sd0;
            out_est_im <= 12'sd0;
            out_carrier <= 13'd0;
            out_channel <= 2'd0;
            out_weight <= 8'd0;
        end
    end

    // residual at corrected pilots, back to the slots
    logic residual_next;
    logic residual_clk;

    assign residual_next = valid[11] & pilot_11 & correct_11;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= residual_next;
        end
    end

    aci_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (residual_next),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
        r_re <= 13'(corrected_re) - 13'(est_re_11);
        r_im <= 13'(corrected_im) - 13'(est_im_11);
    end

    // the residual's power follows it three cycles later, a component is at most 4095
    logic [23:0] square_re;
    logic [23:0] square_im;
    logic [24:0] square_sum;
    logic [1:0]  power_valid;
    logic        square_clk;
    logic        sum_clk;
    logic        power_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= '0;
        end else begin
            power_valid <= {power_valid[0], r_valid};
        end
    end

    aci_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (r_valid),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_re <= r_re * r_re;
        square_im <= r_im * r_im;
    end

    aci_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (power_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        square_sum <= 25'(square_re) + 25'(square_im);
    end

    aci_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (power_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        r_power <= power_float(square_sum);
    end

endmodule
