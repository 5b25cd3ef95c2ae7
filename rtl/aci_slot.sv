module aci_slot #(
    parameter int SLOT_INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               c_valid,
    input  logic               c_correct,
    input  logic               c_pilot,
    input  logic [12:0]        c_carrier,
    input  logic [1:0]         c_channel,
    input  logic               c_first,
    input  logic               cur_cancel,
    input  logic               cur_enable,

    input  logic               r_valid,
    input  logic signed [12:0] r_re,
    input  logic signed [12:0] r_im,
    input  logic [10:0]        r_power,

    input  logic               e_end,
    input  logic [1:0]         e_channel,
    input  logic               e_correct,
    input  logic               e_complete,
    input  logic               e_frame_next_first,
    input  logic [3:0]         e_kp,
    input  logic [3:0]         e_kf,
    input  logic [15:0]        e_guard,

    input  logic [31:0]        noise_all,
    input  logic [47:0]        last_all,

    input  logic               lw_valid,
    input  logic [2:0]         lw_slot,
    input  logic [1:0]         lw_channel,
    input  logic               lw_release,
    input  logic               lw_assign,
    input  logic [18:0]        lw_x,

    output logic signed [15:0] leak_re,
    output logic signed [15:0] leak_im,
    output logic [3:0]         ctx_active,
    output logic [3:0]         ctx_tracking,
    output logic [3:0]         ctx_cancelling,
    output logic [4*19-1:0]    ctx_x
);

    logic [3:0]      ctx_pass;
    logic [3:0]      ctx_near;
    logic [4*3-1:0]  ctx_settle;
    logic [4*3-1:0]  ctx_vote;
    logic [4*25-1:0] ctx_position;
    logic [4*19-1:0] ctx_placed;
    logic [4*80-1:0] ctx_entries;
    logic [4*16-1:0] ctx_a_re;
    logic [4*16-1:0] ctx_a_im;

    // locator writes to this slot
    logic lw_write;

    assign lw_write = lw_valid && (lw_slot == 3'(SLOT_INDEX)) && (lw_release || lw_assign);

    // kernel and leakage
    logic               cell_first;
    logic               candidate;
    logic               candidate_left;
    logic [5:0]         candidate_distance;
    logic signed [11:0] h;
    logic               h_first;

    aci_slot_kernel u_kernel (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .c_valid            (c_valid),
        .c_correct          (c_correct),
        .c_pilot            (c_pilot),
        .c_first            (c_first),
        .c_carrier          (c_carrier),
        .c_channel          (c_channel),
        .cur_cancel         (cur_cancel),
        .cur_enable         (cur_enable),
        .ctx_active         (ctx_active),
        .ctx_tracking       (ctx_tracking),
        .ctx_cancelling     (ctx_cancelling),
        .ctx_x              (ctx_x),
        .ctx_a_re           (ctx_a_re),
        .ctx_a_im           (ctx_a_im),
        .cell_first         (cell_first),
        .candidate          (candidate),
        .candidate_left     (candidate_left),
        .candidate_distance (candidate_distance),
        .h                  (h),
        .h_first            (h_first),
        .leak_re            (leak_re),
        .leak_im            (leak_im)
    );

    // correlation with the pilot residuals
    logic [10:0]        residual_power;
    logic [25:0]        residual;
    logic               snap_valid;
    logic [1:0]         snap_channel;
    logic signed [29:0] snap_g_re;
    logic signed [29:0] snap_g_im;
    logic [16:0]        snap_e;

    aci_slot_correlator u_correlator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .h              (h),
        .h_first        (h_first),
        .e_end          (e_end),
        .e_correct      (e_correct),
        .e_channel      (e_channel),
        .r_valid        (r_valid),
        .r_re           (r_re),
        .r_im           (r_im),
        .r_power        (r_power),
        .residual       (residual),
        .residual_power (residual_power),
        .snap_valid     (snap_valid),
        .snap_channel   (snap_channel),
        .snap_g_re      (snap_g_re),
        .snap_g_im      (snap_g_im),
        .snap_e         (snap_e)
    );

    // fine-stage candidates of the symbol
    logic [3:0]  held_valid;
    logic [23:0] held_distance;
    logic [43:0] held_power;
    logic [51:0] held_residual;

    aci_slot_fine u_fine (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cell_first         (cell_first),
        .candidate          (candidate),
        .candidate_left     (candidate_left),
        .candidate_distance (candidate_distance),
        .e_end              (e_end),
        .e_correct          (e_correct),
        .e_complete         (e_complete),
        .residual           (residual),
        .residual_power     (residual_power),
        .held_valid         (held_valid),
        .held_distance      (held_distance),
        .held_power         (held_power),
        .held_residual         (held_residual)
    );

    // fine stage and loop update once per symbol
    logic               wb_valid;
    logic [1:0]         wb_channel;
    logic signed [15:0] wb_a_re;
    logic signed [15:0] wb_a_im;
    logic [24:0]        wb_position;
    logic [18:0]        wb_placed;
    logic               wb_tracking;
    logic               wb_pass;
    logic [2:0]         wb_settle;
    logic               wb_near;
    logic [2:0]         wb_vote;
    logic               wb_left;
    logic               wb_right;
    logic [39:0]        wb_entries;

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
        .e_guard            (e_guard),
        .snap_valid         (snap_valid),
        .snap_channel       (snap_channel),
        .snap_g_re          (snap_g_re),
        .snap_g_im          (snap_g_im),
        .snap_e             (snap_e),
        .held_valid         (held_valid),
        .held_distance      (held_distance),
        .held_power         (held_power),
        .held_residual         (held_residual),
        .noise_all          (noise_all),
        .last_all           (last_all),
        .ctx_active         (ctx_active),
        .ctx_tracking       (ctx_tracking),
        .ctx_cancelling     (ctx_cancelling),
        .ctx_pass           (ctx_pass),
        .ctx_near           (ctx_near),
        .ctx_settle         (ctx_settle),
        .ctx_vote           (ctx_vote),
        .ctx_position       (ctx_position),
        .ctx_placed         (ctx_placed),
        .ctx_entries        (ctx_entries),
        .ctx_a_re           (ctx_a_re),
        .ctx_a_im           (ctx_a_im),
        .cancel_valid       (lw_write),
        .cancel_channel     (lw_channel),
        .wb_valid           (wb_valid),
        .wb_channel         (wb_channel),
        .wb_a_re            (wb_a_re),
        .wb_a_im            (wb_a_im),
        .wb_position        (wb_position),
        .wb_placed          (wb_placed),
        .wb_tracking        (wb_tracking),
        .wb_pass            (wb_pass),
        .wb_settle          (wb_settle),
        .wb_near            (wb_near),
        .wb_vote            (wb_vote),
        .wb_left            (wb_left),
        .wb_right           (wb_right),
        .wb_entries         (wb_entries)
    );

    // stored context per channel, where a locator write wins over an update of the same channel
    for (genvar ch = 0; ch < 4; ch++) begin : g_context
        logic               locator_hit;
        logic               assign_hit;
        logic               update_hit;
        logic               left_hit;
        logic               right_hit;
        logic               state_clk;
        logic               position_clk;
        logic               left_clk;
        logic               right_clk;
        logic               active;
        logic               tracking;
        logic               pass;
        logic [2:0]         settle;
        logic               near;
        logic [2:0]         vote;
        logic [24:0]        position;
        logic [18:0]        placed;
        logic signed [15:0] a_re;
        logic signed [15:0] a_im;
        logic [39:0]        left;
        logic [39:0]        right;

        assign locator_hit = lw_write && (lw_channel == ch);
        assign assign_hit = locator_hit && lw_assign;
        assign update_hit = wb_valid && (wb_channel == ch);
        assign left_hit = wb_left && (wb_channel == ch);
        assign right_hit = wb_right && (wb_channel == ch);

        aci_clock_gate u_state_gate (
            .clk         (clk),
            .enable      (locator_hit | update_hit),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                active <= 1'b0;
                tracking <= 1'b0;
                pass <= 1'b0;
                settle <= 3'd0;
                near <= 1'b0;
                vote <= 3'd0;
                a_re <= 16'sd0;
                a_im <= 16'sd0;
            end else if (locator_hit) begin
                active <= lw_assign;
                tracking <= 1'b0;
                pass <= 1'b0;
                settle <= 3'd0;
                near <= 1'b0;
                vote <= 3'd0;
                a_re <= 16'sd0;
                a_im <= 16'sd0;
            end else begin
                tracking <= wb_tracking;
                pass <= wb_pass;
                settle <= wb_settle;
                near <= wb_near;
                vote <= wb_vote;
                a_re <= wb_a_re;
                a_im <= wb_a_im;
            end
        end

        // X is held as X + 32, so the rounded x is its upper part, and a release keeps it
        aci_clock_gate u_position_gate (
            .clk         (clk),
            .enable      (assign_hit | (update_hit & ~locator_hit)),
            .test_enable (scan_en),
            .gated_clk   (position_clk)
        );

        always_ff @(posedge position_clk or negedge rst_n) begin
            if (!rst_n) begin
                position <= 25'd32;
                placed <= 19'd0;
            end else if (assign_hit) begin
                position <= {lw_x, 6'd32};
                placed <= lw_x;
            end else begin
                position <= wb_position;
                placed <= wb_placed;
            end
        end

        // fine-stage entries by side
        aci_clock_gate u_left_gate (
            .clk         (clk),
            .enable      (locator_hit | left_hit),
            .test_enable (scan_en),
            .gated_clk   (left_clk)
        );

        aci_clock_gate u_right_gate (
            .clk         (clk),
            .enable      (locator_hit | right_hit),
            .test_enable (scan_en),
            .gated_clk   (right_clk)
        );

        always_ff @(posedge left_clk or negedge rst_n) begin
            if (!rst_n) begin
                left <= 40'd0;
            end else if (locator_hit) begin
                left <= 40'd0;
            end else begin
                left <= wb_entries;
            end
        end

        always_ff @(posedge right_clk or negedge rst_n) begin
            if (!rst_n) begin
                right <= 40'd0;
            end else if (locator_hit) begin
                right <= 40'd0;
            end else begin
                right <= wb_entries;
            end
        end

        assign ctx_active[ch] = active;
        assign ctx_tracking[ch] = tracking;
        assign ctx_cancelling[ch] = tracking & near & (settle == 3'd7);
        assign ctx_pass[ch] = pass;
        assign ctx_near[ch] = near;
        assign ctx_settle[3*ch +: 3] = settle;
        assign ctx_vote[3*ch +: 3] = vote;
        assign ctx_position[25*ch +: 25] = position;
        assign ctx_x[19*ch +: 19] = position[24:6];
        assign ctx_placed[19*ch +: 19] = placed;
        assign ctx_entries[80*ch +: 80] = {right, left};
        assign ctx_a_re[16*ch +: 16] = a_re;
        assign ctx_a_im[16*ch +: 16] = a_im;
    end

endmodule
