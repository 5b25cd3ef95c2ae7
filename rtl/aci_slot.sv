module aci_slot #(
    parameter int SLOT_INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               c_valid,
    input  logic               c_correct,
    // pilots reach the correlator through r_valid
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic               c_pilot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [12:0]        c_carrier,
    input  logic [1:0]         c_channel,
    input  logic               c_first,
    input  logic               cur_cancel,
    input  logic               cur_enable,

    input  logic               r_valid,
    input  logic signed [12:0] r_re,
    input  logic signed [12:0] r_im,

    input  logic               e_end,
    input  logic [1:0]         e_channel,
    input  logic               e_correct,
    input  logic               e_complete,
    input  logic               e_frame_next_first,
    input  logic [3:0]         e_kp,
    input  logic [3:0]         e_kf,

    input  logic               lw_valid,
    input  logic [2:0]         lw_slot,
    input  logic [1:0]         lw_channel,
    input  logic               lw_release,
    input  logic               lw_assign,
    input  logic [18:0]        lw_x,
    input  logic [15:0]        lw_omega,

    output logic signed [15:0] leak_re,
    output logic signed [15:0] leak_im,
    output logic [3:0]         ctx_active,
    output logic [4*19-1:0]    ctx_x
);

    logic [4*16-1:0] ctx_a_re;
    logic [4*16-1:0] ctx_a_im;
    logic [4*16-1:0] ctx_omega;

    // locator writes to this slot
    logic lw_write;

    assign lw_write = lw_valid && (lw_slot == 3'(SLOT_INDEX)) && (lw_release || lw_assign);

    // kernel and leakage
    logic signed [11:0] h;
    logic               h_first;

    aci_slot_kernel u_kernel (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .c_valid    (c_valid),
        .c_correct  (c_correct),
        .c_first    (c_first),
        .c_carrier  (c_carrier),
        .c_channel  (c_channel),
        .cur_cancel (cur_cancel),
        .cur_enable (cur_enable),
        .ctx_active (ctx_active),
        .ctx_x      (ctx_x),
        .ctx_a_re   (ctx_a_re),
        .ctx_a_im   (ctx_a_im),
        .h          (h),
        .h_first    (h_first),
        .leak_re    (leak_re),
        .leak_im    (leak_im)
    );

    // correlation with the pilot residuals
    logic               snap_valid;
    logic [1:0]         snap_channel;
    logic signed [29:0] snap_g_re;
    logic signed [29:0] snap_g_im;
    logic [16:0]        snap_e;

    aci_slot_correlator u_correlator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .h            (h),
        .h_first      (h_first),
        .e_end        (e_end),
        .e_correct    (e_correct),
        .e_channel    (e_channel),
        .r_valid      (r_valid),
        .r_re         (r_re),
        .r_im         (r_im),
        .snap_valid   (snap_valid),
        .snap_channel (snap_channel),
        .snap_g_re    (snap_g_re),
        .snap_g_im    (snap_g_im),
        .snap_e       (snap_e)
    );

    // loop update once per symbol
    logic               wb_valid;
    logic [1:0]         wb_channel;
    logic signed [15:0] wb_a_re;
    logic signed [15:0] wb_a_im;
    logic [15:0]        wb_omega;

    aci_slot_update u_update (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .e_end              (e_end),
        .e_channel          (e_channel),
        .e_correct          (e_correct),
        .e_complete         (e_complete),
        .e_frame_next_first (e_frame_next_first),
        .e_kp               (e_kp),
        .e_kf               (e_kf),
        .snap_valid         (snap_valid),
        .snap_channel       (snap_channel),
        .snap_g_re          (snap_g_re),
        .snap_g_im          (snap_g_im),
        .snap_e             (snap_e),
        .ctx_active         (ctx_active),
        .ctx_x              (ctx_x),
        .ctx_a_re           (ctx_a_re),
        .ctx_a_im           (ctx_a_im),
        .ctx_omega          (ctx_omega),
        .cancel_valid       (lw_write),
        .cancel_channel     (lw_channel),
        .wb_valid           (wb_valid),
        .wb_channel         (wb_channel),
        .wb_a_re            (wb_a_re),
        .wb_a_im            (wb_a_im),
        .wb_omega           (wb_omega)
    );

    // stored context per channel, where a locator write wins over an update of the same channel
    for (genvar ch = 0; ch < 4; ch++) begin : g_context
        logic               locator_hit;
        logic               update_hit;
        logic               context_clk;
        logic               active;
        logic [18:0]        x;
        logic signed [15:0] a_re;
        logic signed [15:0] a_im;
        logic [15:0]        omega;

        assign locator_hit = lw_write && (lw_channel == ch);
        assign update_hit = wb_valid && (wb_channel == ch);

        aci_clock_gate u_context_gate (
            .clk         (clk),
            .enable      (locator_hit | update_hit),
            .test_enable (scan_en),
            .gated_clk   (context_clk)
        );

        always_ff @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                active <= 1'b0;
                x <= '0;
                a_re <= 16'sd0;
                a_im <= 16'sd0;
                omega <= 16'd0;
            end else if (locator_hit && lw_assign) begin
                active <= 1'b1;
                x <= lw_x;
                a_re <= 16'sd0;
                a_im <= 16'sd0;
                omega <= lw_omega;
            end else if (locator_hit) begin
                active <= 1'b0;
                a_re <= 16'sd0;
                a_im <= 16'sd0;
            end else begin
                a_re <= wb_a_re;
                a_im <= wb_a_im;
                omega <= wb_omega;
            end
        end

        assign ctx_active[ch] = active;
        assign ctx_x[19*ch +: 19] = x;
        assign ctx_a_re[16*ch +: 16] = a_re;
        assign ctx_a_im[16*ch +: 16] = a_im;
        assign ctx_omega[16*ch +: 16] = omega;
    end

endmodule
