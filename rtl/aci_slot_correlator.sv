module aci_slot_correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic signed [11:0] h,
    input  logic               h_first,

    input  logic               e_end,
    input  logic               e_correct,
    input  logic [1:0]         e_channel,

    input  logic               r_valid,
    input  logic signed [12:0] r_re,
    input  logic signed [12:0] r_im,
    input  logic [10:0]        r_power,

    output logic [25:0]        residual,
    output logic [10:0]        residual_power,

    output logic               snap_valid,
    output logic [1:0]         snap_channel,
    output logic signed [29:0] snap_g_re,
    output logic signed [29:0] snap_g_im,
    output logic [16:0]        snap_e
);

    // kernel value and first-cell flag, from the kernel register to the residual
    logic signed [11:0] h_delay [8];
    logic [9:0]         first_delay;

    always_ff @(posedge clk) begin
        h_delay[0] <= h;
        for (int i = 1; i < 8; i++) begin
            h_delay[i] <= h_delay[i-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_delay <= '0;
        end else begin
            first_delay <= {first_delay[8:0], h_first};
        end
    end

    // symbol end, from the cell bus to the accumulator
    logic [13:0]      end_delay;
    logic [1:0]       end_channel_delay [14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_delay <= '0;
        end else begin
            end_delay <= {end_delay[12:0], e_end & e_correct};
        end
    end

    always_ff @(posedge clk) begin
        end_channel_delay[0] <= e_channel;
        for (int i = 1; i < 14; i++) begin
            end_channel_delay[i] <= end_channel_delay[i-1];
        end
    end

    // residual wire stage: the residual bus comes from the east end of the band
    logic               residual_valid;
    logic signed [12:0] residual_re;
    logic signed [12:0] residual_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
        end else begin
            residual_valid <= r_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (r_valid) begin
            residual_re <= r_re;
            residual_im <= r_im;
        end
    end

    // the power comes three cycles after its residual and holds until the next
    always_ff @(posedge clk) begin
        residual_power <= r_power;
    end

    assign residual = {residual_im, residual_re};

    // products at pilots, two stages each
    logic               product_valid;
    logic               term_valid;
    logic signed [24:0] term_re;
    logic signed [24:0] term_im;
    logic signed [23:0] square;
    logic [10:0]        term_e;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            product_valid <= residual_valid;
            term_valid <= product_valid;
        end
    end

    aci_slot_multiply #(
        .A_WIDTH   (13),
        .B_WIDTH   (12),
        .LOW_WIDTH (6)
    ) u_term_re (
        .clk     (clk),
        .a       (residual_re),
        .b       (h_delay[7]),
        .product (term_re)
    );

    aci_slot_multiply #(
        .A_WIDTH   (13),
        .B_WIDTH   (12),
        .LOW_WIDTH (6)
    ) u_term_im (
        .clk     (clk),
        .a       (residual_im),
        .b       (h_delay[7]),
        .product (term_im)
    );

    aci_slot_multiply #(
        .A_WIDTH   (12),
        .B_WIDTH   (12),
        .LOW_WIDTH (6)
    ) u_square (
        .clk     (clk),
        .a       (h_delay[7]),
        .b       (h_delay[7]),
        .product (square)
    );

    assign term_e = 11'(square >>> 10);

    // sums over the symbol, restarted by its first cell
    logic               sum_clk;
    logic signed [29:0] sum_re;
    logic signed [29:0] sum_im;
    logic [16:0]        sum_e;
    logic signed [29:0] next_re;
    logic signed [29:0] next_im;
    logic [16:0]        next_e;
    logic signed [29:0] base_re;
    logic signed [29:0] base_im;
    logic [16:0]        base_e;
    logic signed [29:0] add_re;
    logic signed [29:0] add_im;
    logic [16:0]        add_e;

    assign base_re = first_delay[9] ? 30'sd0 : sum_re;
    assign base_im = first_delay[9] ? 30'sd0 : sum_im;
    assign base_e = first_delay[9] ? 17'd0 : sum_e;
    assign add_re = term_valid ? 30'(term_re) : 30'sd0;
    assign add_im = term_valid ? 30'(term_im) : 30'sd0;
    assign add_e = term_valid ? 17'(term_e) : 17'd0;
    assign next_re = base_re + add_re;
    assign next_im = base_im + add_im;
    assign next_e = base_e + add_e;

    aci_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (term_valid | first_delay[9]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_re <= next_re;
        sum_im <= next_im;
        sum_e <= next_e;
    end

    // an end that comes with the first cell of the next symbol excludes that cell
    assign snap_valid = end_delay[13];
    assign snap_channel = end_channel_delay[13];
    assign snap_g_re = first_delay[9] ? sum_re : next_re;
    assign snap_g_im = first_delay[9] ? sum_im : next_im;
    assign snap_e = first_delay[9] ? sum_e : next_e;

endmodule
