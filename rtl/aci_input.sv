module aci_input
    import aci_pkg::*;
#(
    parameter int NUM_SLOTS   = 6,
    parameter int SLOT_COPIES = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 in_valid,
    input  logic                 in_pilot,
    input  logic                 in_symbol_start,
    input  logic [CELL_W-1:0]    in_cell_re,
    input  logic [CELL_W-1:0]    in_cell_im,
    input  logic [CELL_W-1:0]    in_est_re,
    input  logic [CELL_W-1:0]    in_est_im,
    input  logic [CARRIER_W-1:0] in_carrier,
    input  logic [CHANNEL_W-1:0] in_channel,

    input  logic [CFG_BITS-1:0]  cfg_image,

    output logic [SLOT_COPIES-1:0]           slot_c_valid,
    output logic [SLOT_COPIES-1:0]           slot_c_correct,
    output logic [SLOT_COPIES-1:0]           slot_c_pilot,
    output logic [SLOT_COPIES-1:0]           slot_c_first,
    output logic [SLOT_COPIES*CARRIER_W-1:0] slot_c_carrier,
    output logic [SLOT_COPIES*CHANNEL_W-1:0] slot_c_channel,

    output logic                 sum_c_valid,
    output logic                 sum_c_pilot,
    output logic                 sum_c_symbol_start,
    output logic                 sum_c_correct,
    output logic [CELL_W-1:0]    sum_c_cell_re,
    output logic [CELL_W-1:0]    sum_c_cell_im,
    output logic [CELL_W-1:0]    sum_c_est_re,
    output logic [CELL_W-1:0]    sum_c_est_im,
    output logic [CARRIER_W-1:0] sum_c_carrier,
    output logic [CHANNEL_W-1:0] sum_c_channel,

    output logic                 pilot_c_valid,
    output logic                 pilot_c_correct,
    output logic                 pilot_c_pilot,
    output logic                 pilot_c_first,
    output logic                 pilot_c_last,
    output logic                 pilot_c_window_start,
    output logic                 pilot_c_scan,
    output logic [CELL_W-1:0]    pilot_c_cell_re,
    output logic [CELL_W-1:0]    pilot_c_cell_im,
    output logic [CELL_W-1:0]    pilot_c_est_re,
    output logic [CELL_W-1:0]    pilot_c_est_im,
    output logic [CARRIER_W-1:0] pilot_c_carrier,
    output logic [CHANNEL_W-1:0] pilot_c_channel,

    output logic                 weight_c_correct,
    output logic                 weight_c_error,
    output logic                 weight_c_first,
    output logic [CARRIER_W-1:0] weight_c_carrier,
    output logic [CHANNEL_W-1:0] weight_c_channel,

    output logic                 cur_cancel,
    output logic [NUM_SLOTS-1:0] cur_slot_enable,
    output logic [7:0]           cur_weight_ref,

    output logic                 e_end,
    output logic [CHANNEL_W-1:0] e_channel,
    output logic                 e_correct,
    output logic                 e_complete,
    output logic                 e_scan,
    output logic                 e_frame_next_first,
    output logic [3:0]           e_kp,
    output logic [3:0]           e_kf,
    output logic [NUM_SLOTS-1:0] e_slot_enable,
    output logic [7:0]           e_threshold,
    output logic [15:0]          e_guard,

    output logic [CHANNELS-1:0]  proto_error,
    output logic [CHANNELS-1:0]  early_seen,

    output logic [CHANNELS*CFG_LAST_W-1:0] last_all
);

    localparam int GAP_W = $clog2(G_MIN);
    localparam logic [GAP_W-1:0] GAP_OLD = GAP_W'(G_MIN - 1);

    // input registers
    logic                 valid_q;
    logic                 pilot_q;
    logic                 start_q;
    logic [CELL_W-1:0]    cell_re_q;
    logic [CELL_W-1:0]    cell_im_q;
    logic [CELL_W-1:0]    est_re_q;
    logic [CELL_W-1:0]    est_im_q;
    logic [CARRIER_W-1:0] carrier_q;
    logic [CHANNEL_W-1:0] channel_q;
    logic                 input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            pilot_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
            pilot_q <= in_valid & in_pilot;
            start_q <= in_valid & in_symbol_start;
        end
    end

    aci_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        cell_re_q <= in_cell_re;
        cell_im_q <= in_cell_im;
        est_re_q  <= in_est_re;
        est_im_q  <= in_est_im;
        carrier_q <= in_carrier;
        channel_q <= in_channel;
    end

    // pending configuration fields
    logic                 cfg_cancel;
    logic [15:0]          cfg_window;
    logic [7:0]           cfg_threshold;
    logic [3:0]           cfg_kp;
    logic [3:0]           cfg_kf;
    logic [NUM_SLOTS-1:0] cfg_slot_enable;
    logic [15:0]          cfg_guard;
    logic [7:0]           cfg_weight_ref;
    logic [7:0]           cfg_frame;
    logic [12:0]          cfg_p2_pilots;

    assign cfg_cancel      = cfg_image[CFG_CANCEL];
    assign cfg_window      = cfg_image[CFG_WINDOW +: 16];
    assign cfg_threshold   = cfg_image[CFG_THRESHOLD +: 8];
    assign cfg_kp          = cfg_image[CFG_KP +: 4];
    assign cfg_kf          = cfg_image[CFG_KF +: 4];
    assign cfg_slot_enable = cfg_image[CFG_SLOT_ENABLE +: NUM_SLOTS];
    assign cfg_guard       = cfg_image[CFG_GUARD +: 16];
    assign cfg_weight_ref  = cfg_image[CFG_WEIGHT_REF +: 8];
    assign cfg_frame       = cfg_image[CFG_FRAME +: 8];
    assign cfg_p2_pilots   = cfg_image[CFG_P2_PILOTS +: 13];

    // current symbol
    logic                 cur_active;
    logic [CHANNEL_W-1:0] cur_channel;
    logic [CARRIER_W-1:0] cur_expected;
    logic [CARRIER_W-1:0] cur_last;
    logic                 cur_pass;
    logic                 cur_broken;
    logic                 cur_window_start;
    logic                 cur_scan;
    logic [12:0]          p2_remaining;

    logic [3:0]           cur_kp;
    logic [3:0]           cur_kf;
    logic [7:0]           cur_threshold;
    logic [15:0]          cur_guard;
    logic [7:0]           cur_frame;

    // per channel state
    logic [GAP_W-1:0]     gap [CHANNELS];
    logic [3:0]           window_count [CHANNELS];
    logic [3:0]           window_max [CHANNELS];
    logic [11:0]          last_field [CHANNELS];
    logic [CHANNELS-1:0]  bins_valid;
    logic [7:0]           frame_pos [CHANNELS];
    logic [CHANNELS-1:0]  prev_p2;

    // symbol start
    logic                 start;
    logic                 gap_ok;
    logic                 start_normal;
    logic                 cut;
    logic                 cut_correct;
    logic                 cut_own_channel;
    logic                 start_window_start;
    logic                 start_scan;
    logic [11:0]          cfg_last_channel;
    logic [CARRIER_W-1:0] start_last;
    logic [12:0]          start_p2;

    assign start           = valid_q & start_q;
    // a start that cuts its own channel's open symbol ends that symbol now, so its gap is zero
    assign gap_ok          = (gap[channel_q] == GAP_OLD) & ~(cut & (cur_channel == channel_q));
    assign start_normal    = (carrier_q == '0) & gap_ok;
    assign cut             = start & cur_active;
    assign cut_correct     = cut & ~cur_pass;
    assign cut_own_channel = cut_correct & (cur_channel == channel_q);

    // a cut of the same channel restarts its window in this very cycle
    assign start_window_start = start_normal & (cut_own_channel | (window_count[channel_q] == '0));
    assign cfg_last_channel = cfg_image[CFG_LAST + CFG_LAST_W*channel_q +: CFG_LAST_W];

    // a window that ended with another last carrier left words this scan cannot trust
    assign start_scan = start_window_start & ~cut_own_channel & bins_valid[channel_q]
                      & (cfg_last_channel == last_field[channel_q]);

    assign start_last       = start_window_start ? {1'b1, cfg_last_channel} : {1'b1, last_field[channel_q]};
    assign start_p2         = (pilot_q && cfg_p2_pilots != '0) ? cfg_p2_pilots - 13'd1 : cfg_p2_pilots;

    // member and error cells
    logic follow;
    logic error_cell;
    logic member;
    logic member_pass;
    logic at_last;
    logic last_cell;

    assign follow      = valid_q & ~start_q & cur_active & (channel_q == cur_channel) & (carrier_q == cur_expected);
    assign error_cell  = valid_q & ~start_q & ~follow;
    assign member      = start | follow;
    assign member_pass = start ? ~start_normal : cur_pass;
    assign at_last     = carrier_q == (start ? start_last : cur_last);
    assign last_cell   = member & at_last;

    // symbol end, a pass symbol ends without an event
    logic end_event;
    logic end_complete;
    logic is_p2;

    assign end_event    = cut_correct | (follow & at_last & ~cur_pass);
    assign end_complete = follow & at_last & ~cur_pass & ~cur_broken;
    // only read at an end event, where a cell without the start flag is the last member
    assign is_p2        = (p2_remaining == '0) | ((p2_remaining == 13'd1) & ~start_q & pilot_q);

    // frame position
    logic       frame_on;
    logic [7:0] frame_step;
    logic [7:0] frame_next;

    assign frame_on   = cur_frame != '0;
    assign frame_step = (is_p2 & ~prev_p2[cur_channel]) ? 8'd1 : frame_pos[cur_channel] + 8'd1;
    assign frame_next = (frame_step == cur_frame) ? 8'd0 : frame_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_active       <= 1'b0;
            cur_channel      <= '0;
            cur_expected     <= '0;
            cur_last         <= '0;
            cur_pass         <= 1'b0;
            cur_broken       <= 1'b0;
            cur_window_start <= 1'b0;
            cur_scan         <= 1'b0;
            p2_remaining     <= '0;
        end else if (start) begin
            cur_active       <= ~at_last;
            cur_channel      <= channel_q;
            cur_expected     <= carrier_q + 1'b1;
            cur_last         <= start_last;
            cur_pass         <= ~start_normal;
            cur_broken       <= 1'b0;
            cur_window_start <= start_window_start;
            cur_scan         <= start_scan;
            p2_remaining     <= start_p2;
        end else if (follow) begin
            cur_active   <= ~at_last;
            cur_expected <= carrier_q + 1'b1;
            if (pilot_q && p2_remaining != '0) begin
                p2_remaining <= p2_remaining - 13'd1;
            end
        end else if (error_cell && cur_active) begin
            cur_broken <= 1'b1;
        end
    end

    // configuration captured at each symbol start
    logic start_clk;

    aci_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_cancel      <= RST_CANCEL;
            cur_slot_enable <= '1;
            cur_weight_ref  <= RST_WEIGHT_REF;
            cur_kp          <= RST_KP;
            cur_kf          <= RST_KF;
            cur_threshold   <= RST_THRESHOLD;
            cur_guard       <= RST_GUARD;
            cur_frame       <= RST_FRAME;
        end else begin
            cur_cancel      <= cfg_cancel;
            cur_slot_enable <= cfg_slot_enable;
            cur_weight_ref  <= cfg_weight_ref;
            cur_kp          <= cfg_kp;
            cur_kf          <= cfg_kf;
            cur_threshold   <= cfg_threshold;
            cur_guard       <= cfg_guard;
            cur_frame       <= cfg_frame;
        end
    end

    // per channel gap, window and frame state
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
        logic here;
        logic capture;
        logic capture_clk;
        logic ended;

        assign here    = channel_q == CHANNEL_W'(ch);
        assign capture = start & here & start_window_start;
        assign ended   = end_event & (cur_channel == CHANNEL_W'(ch));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                gap[ch] <= GAP_OLD;
            end else if (member && here) begin
                gap[ch] <= '0;
            end else if (gap[ch] != GAP_OLD) begin
                gap[ch] <= gap[ch] + 1'b1;
            end
        end

        aci_clock_gate u_window_gate (
            .clk         (clk),
            .enable      (capture),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        // window length and last carrier, taken at the window start
        logic [3:0]  max_q;
        logic [11:0] last_q;

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                max_q  <= RST_WINDOW[4*ch +: 4];
                last_q <= RST_LAST;
            end else begin
                max_q  <= (cfg_window[4*ch +: 4] == '0) ? 4'd1 : cfg_window[4*ch +: 4];
                last_q <= cfg_last_channel;
            end
        end

        assign window_max[ch] = max_q;
        assign last_field[ch] = last_q;
        assign last_all[CFG_LAST_W*ch +: CFG_LAST_W] = last_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                window_count[ch] <= '0;
                bins_valid[ch]   <= 1'b0;
            end else if (ended) begin
                if (!end_complete) begin
                    window_count[ch] <= '0;
                    bins_valid[ch]   <= 1'b0;
                end else if (window_count[ch] == window_max[ch]) begin
                    window_count[ch] <= '0;
                    bins_valid[ch]   <= 1'b1;
                end else begin
                    window_count[ch] <= window_count[ch] + 1'b1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_pos[ch] <= '0;
                prev_p2[ch]   <= 1'b0;
            end else if (ended && frame_on) begin
                frame_pos[ch] <= frame_next;
                prev_p2[ch]   <= is_p2;
            end
        end

        // sticky flags
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                proto_error[ch] <= 1'b0;
                early_seen[ch]  <= 1'b0;
            end else begin
                if ((start && carrier_q != '0 && here) || (error_cell && here)) begin
                    proto_error[ch] <= 1'b1;
                end
                if (start && !gap_ok && here) begin
                    early_seen[ch] <= 1'b1;
                end
            end
        end
    end

    // symbol end event
    logic end_clk;

    aci_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (end_event),
        .test_enable (scan_en),
        .gated_clk   (end_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_end              <= 1'b0;
            e_channel          <= '0;
            e_complete         <= 1'b0;
            e_scan             <= 1'b0;
            e_frame_next_first <= 1'b0;
        end else begin
            e_end              <= end_event;
            e_channel          <= cur_channel;
            e_complete         <= end_complete;
            e_scan             <= end_complete & cur_scan;
            e_frame_next_first <= end_event & frame_on & (frame_next == '0);
        end
    end

    assign e_correct = e_end;

    always_ff @(posedge end_clk) begin
        e_kp          <= cur_kp;
        e_kf          <= cur_kf;
        e_slot_enable <= cur_slot_enable;
        e_threshold   <= cur_threshold;
        e_guard       <= cur_guard;
    end

    // cell bus copies, one per consumer
    logic c_correct;
    logic c_window_start;
    logic c_scan;

    assign c_correct      = member & ~member_pass;
    assign c_window_start = member & (start ? start_window_start : cur_window_start);
    assign c_scan         = member & (start ? start_scan : cur_scan);

    for (genvar i = 0; i < SLOT_COPIES; i++) begin : g_slot_copy
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_c_valid[i]   <= 1'b0;
                slot_c_correct[i] <= 1'b0;
                slot_c_pilot[i]   <= 1'b0;
                slot_c_first[i]   <= 1'b0;
            end else begin
                slot_c_valid[i]   <= valid_q;
                slot_c_correct[i] <= c_correct;
                slot_c_pilot[i]   <= pilot_q;
                slot_c_first[i]   <= start;
            end
        end

        logic copy_clk;

        aci_clock_gate u_copy_gate (
            .clk         (clk),
            .enable      (valid_q),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        logic [CARRIER_W-1:0] carrier_copy;
        logic [CHANNEL_W-1:0] channel_copy;

        always_ff @(posedge copy_clk) begin
            carrier_copy <= carrier_q;
            channel_copy <= channel_q;
        end

        assign slot_c_carrier[i*CARRIER_W +: CARRIER_W] = carrier_copy;
        assign slot_c_channel[i*CHANNEL_W +: CHANNEL_W] = channel_copy;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_c_valid          <= 1'b0;
            sum_c_pilot          <= 1'b0;
            sum_c_symbol_start   <= 1'b0;
            sum_c_correct        <= 1'b0;
            pilot_c_valid        <= 1'b0;
            pilot_c_correct      <= 1'b0;
            pilot_c_pilot        <= 1'b0;
            pilot_c_first        <= 1'b0;
            pilot_c_last         <= 1'b0;
            pilot_c_window_start <= 1'b0;
            pilot_c_scan         <= 1'b0;
            weight_c_correct     <= 1'b0;
            weight_c_error       <= 1'b0;
            weight_c_first       <= 1'b0;
        end else begin
            sum_c_valid          <= valid_q;
            sum_c_pilot          <= pilot_q;
            sum_c_symbol_start   <= start;
            sum_c_correct        <= c_correct;
            pilot_c_valid        <= valid_q;
            pilot_c_correct      <= c_correct;
            pilot_c_pilot        <= pilot_q;
            pilot_c_first        <= start;
            pilot_c_last         <= last_cell;
            pilot_c_window_start <= c_window_start;
            pilot_c_scan         <= c_scan;
            weight_c_correct     <= c_correct;
            weight_c_error       <= error_cell;
            weight_c_first       <= start;
        end
    end

    // copy data load only with a valid cell, each bank on its own gate near its consumer
    logic sum_clk;
    logic pilot_clk;
    logic weight_clk;

    aci_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    aci_clock_gate u_pilot_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (scan_en),
        .gated_clk   (pilot_clk)
    );

    aci_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_c_cell_re <= cell_re_q;
        sum_c_cell_im <= cell_im_q;
        sum_c_est_re  <= est_re_q;
        sum_c_est_im  <= est_im_q;
        sum_c_carrier <= carrier_q;
        sum_c_channel <= channel_q;
    end

    always_ff @(posedge pilot_clk) begin
        pilot_c_cell_re <= cell_re_q;
        pilot_c_cell_im <= cell_im_q;
        pilot_c_est_re  <= est_re_q;
        pilot_c_est_im  <= est_im_q;
        pilot_c_carrier <= carrier_q;
        pilot_c_channel <= channel_q;
    end

    always_ff @(posedge weight_clk) begin
        weight_c_carrier <= carrier_q;
        weight_c_channel <= channel_q;
    end

endmodule
