module pyrite_aci
    import aci_pkg::*;
#(
    parameter int         NUM_SLOTS = 5,
    parameter logic [3:0] RING_NODE = 4'h3
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        in_valid,
    input  logic        in_pilot,
    input  logic        in_symbol_start,
    input  logic [11:0] in_cell_re,
    input  logic [11:0] in_cell_im,
    input  logic [11:0] in_est_re,
    input  logic [11:0] in_est_im,
    input  logic [12:0] in_carrier,
    input  logic [1:0]  in_channel,

    output logic        out_valid,
    output logic        out_pilot,
    output logic        out_symbol_start,
    output logic [11:0] out_cell_re,
    output logic [11:0] out_cell_im,
    output logic [11:0] out_est_re,
    output logic [11:0] out_est_im,
    output logic [12:0] out_carrier,
    output logic [1:0]  out_channel,
    output logic [7:0]  out_weight,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    // chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    localparam int SLOT_COPIES = (NUM_SLOTS + 1) / 2;
    localparam int STATUS_BITS = status_bits(NUM_SLOTS);
    localparam int SLOT_CHANNELS = NUM_SLOTS * CHANNELS;

    assign scan_out = '0;

    // reset synchronizers
    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    aci_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_sync_n)
    );

    aci_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // configuration and status images
    logic [CFG_BITS-1:0]    cfg_ring;
    logic [CFG_BITS-1:0]    cfg_core;
    logic [STATUS_BITS-1:0] status_core;
    logic [STATUS_BITS-1:0] status_ring;
    logic                   cfg_received;
    logic                   cfg_synced;
    logic                   status_fresh;

    // cell bus copies
    logic [SLOT_COPIES-1:0]             slot_c_valid;
    logic [SLOT_COPIES-1:0]             slot_c_correct;
    logic [SLOT_COPIES-1:0]             slot_c_pilot;
    logic [SLOT_COPIES-1:0]             slot_c_first;
    logic [SLOT_COPIES*CARRIER_W-1:0]   slot_c_carrier;
    logic [SLOT_COPIES*CHANNEL_W-1:0]   slot_c_channel;

    logic                 sum_c_valid;
    logic                 sum_c_pilot;
    logic                 sum_c_symbol_start;
    logic                 sum_c_correct;
    logic [CELL_W-1:0]    sum_c_cell_re;
    logic [CELL_W-1:0]    sum_c_cell_im;
    logic [CELL_W-1:0]    sum_c_est_re;
    logic [CELL_W-1:0]    sum_c_est_im;
    logic [CARRIER_W-1:0] sum_c_carrier;
    logic [CHANNEL_W-1:0] sum_c_channel;

    logic                 pilot_c_valid;
    logic                 pilot_c_correct;
    logic                 pilot_c_pilot;
    logic                 pilot_c_first;
    logic                 pilot_c_last;
    logic                 pilot_c_window_start;
    logic                 pilot_c_scan;
    logic [CELL_W-1:0]    pilot_c_cell_re;
    logic [CELL_W-1:0]    pilot_c_cell_im;
    logic [CELL_W-1:0]    pilot_c_est_re;
    logic [CELL_W-1:0]    pilot_c_est_im;
    logic [CARRIER_W-1:0] pilot_c_carrier;
    logic [CHANNEL_W-1:0] pilot_c_channel;

    logic                 weight_c_correct;
    logic                 weight_c_error;
    logic                 weight_c_first;
    logic [CARRIER_W-1:0] weight_c_carrier;
    logic [CHANNEL_W-1:0] weight_c_channel;

    // captured configuration of the current symbol
    logic                 cur_cancel;
    logic [NUM_SLOTS-1:0] cur_slot_enable;
    logic [7:0]           cur_weight_ref;

    // symbol end event
    logic                 e_end;
    logic [CHANNEL_W-1:0] e_channel;
    logic                 e_correct;
    logic                 e_complete;
    logic                 e_scan;
    logic                 e_frame_next_first;
    logic [3:0]           e_kp;
    logic [3:0]           e_kf;
    logic [NUM_SLOTS-1:0] e_slot_enable;
    logic [7:0]           e_threshold;
    logic [15:0]          e_guard;

    logic [CHANNELS-1:0] proto_error;
    logic [CHANNELS-1:0] early_seen;

    // last carrier field of each channel's current window
    logic [CHANNELS*CFG_LAST_W-1:0] last_all;

    // slot outputs
    logic [NUM_SLOTS*16-1:0]     leak_re_all;
    logic [NUM_SLOTS*16-1:0]     leak_im_all;
    logic [SLOT_CHANNELS-1:0]    ctx_active_all;
    logic [SLOT_CHANNELS-1:0]    ctx_tracking_all;
    logic [SLOT_CHANNELS-1:0]    ctx_cancelling_all;
    logic [SLOT_CHANNELS*X_W-1:0] ctx_x_all;

    // residual at pilots
    logic        r_valid;
    logic [12:0] r_re;
    logic [12:0] r_im;
    logic [10:0] r_power;

    // bin stream and scan end
    logic                 b_valid;
    logic [CHANNEL_W-1:0] b_channel;
    logic [8:0]           b_addr;
    logic [63:0]          b_word;
    logic                 s_done;
    logic                 s_abort;

    // locator writes to slots and csi table
    logic                 lw_valid;
    logic [2:0]           lw_slot;
    logic [CHANNEL_W-1:0] lw_channel;
    logic                 lw_release;
    logic                 lw_assign;
    logic [X_W-1:0]       lw_x;

    logic        cw_en;
    logic        cw_we;
    logic [2:0]  cw_bank;
    logic [8:0]  cw_addr;
    logic [63:0] cw_wdata;

    logic [CHANNELS-1:0]        table_valid;
    logic [CHANNELS*8-1:0]      noise_all;
    logic [SLOT_CHANNELS*2-1:0] slot_class_all;
    logic [SLOT_CHANNELS*8-1:0] slot_power_all;

    logic [7:0] weight;

    // input stage
    aci_input #(
        .NUM_SLOTS   (NUM_SLOTS),
        .SLOT_COPIES (SLOT_COPIES)
    ) u_input (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .in_valid             (in_valid),
        .in_pilot             (in_pilot),
        .in_symbol_start      (in_symbol_start),
        .in_cell_re           (in_cell_re),
        .in_cell_im           (in_cell_im),
        .in_est_re            (in_est_re),
        .in_est_im            (in_est_im),
        .in_carrier           (in_carrier),
        .in_channel           (in_channel),
        .cfg_image            (cfg_core),
        .slot_c_valid         (slot_c_valid),
        .slot_c_correct       (slot_c_correct),
        .slot_c_pilot         (slot_c_pilot),
        .slot_c_first         (slot_c_first),
        .slot_c_carrier       (slot_c_carrier),
        .slot_c_channel       (slot_c_channel),
        .sum_c_valid          (sum_c_valid),
        .sum_c_pilot          (sum_c_pilot),
        .sum_c_symbol_start   (sum_c_symbol_start),
        .sum_c_correct        (sum_c_correct),
        .sum_c_cell_re        (sum_c_cell_re),
        .sum_c_cell_im        (sum_c_cell_im),
        .sum_c_est_re         (sum_c_est_re),
        .sum_c_est_im         (sum_c_est_im),
        .sum_c_carrier        (sum_c_carrier),
        .sum_c_channel        (sum_c_channel),
        .pilot_c_valid        (pilot_c_valid),
        .pilot_c_correct      (pilot_c_correct),
        .pilot_c_pilot        (pilot_c_pilot),
        .pilot_c_first        (pilot_c_first),
        .pilot_c_last         (pilot_c_last),
        .pilot_c_window_start (pilot_c_window_start),
        .pilot_c_scan         (pilot_c_scan),
        .pilot_c_cell_re      (pilot_c_cell_re),
        .pilot_c_cell_im      (pilot_c_cell_im),
        .pilot_c_est_re       (pilot_c_est_re),
        .pilot_c_est_im       (pilot_c_est_im),
        .pilot_c_carrier      (pilot_c_carrier),
        .pilot_c_channel      (pilot_c_channel),
        .weight_c_correct     (weight_c_correct),
        .weight_c_error       (weight_c_error),
        .weight_c_first       (weight_c_first),
        .weight_c_carrier     (weight_c_carrier),
        .weight_c_channel     (weight_c_channel),
        .cur_cancel           (cur_cancel),
        .cur_slot_enable      (cur_slot_enable),
        .cur_weight_ref       (cur_weight_ref),
        .e_end                (e_end),
        .e_channel            (e_channel),
        .e_correct            (e_correct),
        .e_complete           (e_complete),
        .e_scan               (e_scan),
        .e_frame_next_first   (e_frame_next_first),
        .e_kp                 (e_kp),
        .e_kf                 (e_kf),
        .e_slot_enable        (e_slot_enable),
        .e_threshold          (e_threshold),
        .e_guard              (e_guard),
        .proto_error          (proto_error),
        .early_seen           (early_seen),
        .last_all             (last_all)
    );

    // interferer slots, two to a copy of the cell bus
    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
        localparam int C = s / 2;

        logic [CHANNELS-1:0]     ctx_active;
        logic [CHANNELS-1:0]     ctx_tracking;
        logic [CHANNELS-1:0]     ctx_cancelling;
        logic [CHANNELS*X_W-1:0] ctx_x;

        aci_slot #(
            .SLOT_INDEX (s)
        ) u_slot (
            .clk                (core_clk),
            .rst_n              (core_rst_sync_n),
            .scan_en            (scan_en),
            .c_valid            (slot_c_valid[C]),
            .c_correct          (slot_c_correct[C]),
            .c_pilot            (slot_c_pilot[C]),
            .c_carrier          (slot_c_carrier[C*CARRIER_W +: CARRIER_W]),
            .c_channel          (slot_c_channel[C*CHANNEL_W +: CHANNEL_W]),
            .c_first            (slot_c_first[C]),
            .cur_cancel         (cur_cancel),
            .cur_enable         (cur_slot_enable[s]),
            .r_valid            (r_valid),
            .r_re               (r_re),
            .r_im               (r_im),
            .r_power            (r_power),
            .e_end              (e_end),
            .e_channel          (e_channel),
            .e_correct          (e_correct),
            .e_complete         (e_complete),
            .e_frame_next_first (e_frame_next_first),
            .e_kp               (e_kp),
            .e_kf               (e_kf),
            .e_guard            (e_guard),
            .noise_all          (noise_all),
            .last_all           (last_all),
            .lw_valid           (lw_valid),
            .lw_slot            (lw_slot),
            .lw_channel         (lw_channel),
            .lw_release         (lw_release),
            .lw_assign          (lw_assign),
            .lw_x               (lw_x),
            .leak_re            (leak_re_all[s*16 +: 16]),
            .leak_im            (leak_im_all[s*16 +: 16]),
            .ctx_active         (ctx_active),
            .ctx_tracking       (ctx_tracking),
            .ctx_cancelling     (ctx_cancelling),
            .ctx_x              (ctx_x)
        );

        // slot contexts indexed ch * NUM_SLOTS + s
        for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
            localparam int I = ch * NUM_SLOTS + s;

            assign ctx_active_all[I] = ctx_active[ch];
            assign ctx_tracking_all[I] = ctx_tracking[ch];
            assign ctx_cancelling_all[I] = ctx_cancelling[ch];
            assign ctx_x_all[I*X_W +: X_W] = ctx_x[ch*X_W +: X_W];
        end
    end

    // sum and subtract, output registers
    aci_sum_subtract #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_sum_subtract (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .leak_re_all      (leak_re_all),
        .leak_im_all      (leak_im_all),
        .c_valid          (sum_c_valid),
        .c_pilot          (sum_c_pilot),
        .c_symbol_start   (sum_c_symbol_start),
        .c_correct        (sum_c_correct),
        .c_cell_re        (sum_c_cell_re),
        .c_cell_im        (sum_c_cell_im),
        .c_est_re         (sum_c_est_re),
        .c_est_im         (sum_c_est_im),
        .c_carrier        (sum_c_carrier),
        .c_channel        (sum_c_channel),
        .weight           (weight),
        .out_valid        (out_valid),
        .out_pilot        (out_pilot),
        .out_symbol_start (out_symbol_start),
        .out_cell_re      (out_cell_re),
        .out_cell_im      (out_cell_im),
        .out_est_re       (out_est_re),
        .out_est_im       (out_est_im),
        .out_carrier      (out_carrier),
        .out_channel      (out_channel),
        .out_weight       (out_weight),
        .r_valid          (r_valid),
        .r_re             (r_re),
        .r_im             (r_im),
        .r_power          (r_power)
    );

    // pilot errors and bin memories
    aci_pilot_error u_pilot_error (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .c_valid        (pilot_c_valid),
        .c_correct      (pilot_c_correct),
        .c_pilot        (pilot_c_pilot),
        .c_first        (pilot_c_first),
        .c_last         (pilot_c_last),
        .c_window_start (pilot_c_window_start),
        .c_scan         (pilot_c_scan),
        .c_cell_re      (pilot_c_cell_re),
        .c_cell_im      (pilot_c_cell_im),
        .c_est_re       (pilot_c_est_re),
        .c_est_im       (pilot_c_est_im),
        .c_carrier      (pilot_c_carrier),
        .c_channel      (pilot_c_channel),
        .e_end          (e_end),
        .e_channel      (e_channel),
        .e_complete     (e_complete),
        .b_valid        (b_valid),
        .b_channel      (b_channel),
        .b_addr         (b_addr),
        .b_word         (b_word),
        .s_done         (s_done),
        .s_abort        (s_abort)
    );

    // interferer locator
    aci_locator #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_locator (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .b_valid        (b_valid),
        .b_channel      (b_channel),
        .b_addr         (b_addr),
        .b_word         (b_word),
        .s_done         (s_done),
        .s_abort        (s_abort),
        .e_scan         (e_scan),
        .e_threshold    (e_threshold),
        .e_slot_enable  (e_slot_enable),
        .ctx_active_all (ctx_active_all),
        .ctx_x_all      (ctx_x_all),
        .lw_valid       (lw_valid),
        .lw_slot        (lw_slot),
        .lw_channel     (lw_channel),
        .lw_release     (lw_release),
        .lw_assign      (lw_assign),
        .lw_x           (lw_x),
        .cw_en          (cw_en),
        .cw_we          (cw_we),
        .cw_bank        (cw_bank),
        .cw_addr        (cw_addr),
        .cw_wdata       (cw_wdata),
        .table_valid    (table_valid),
        .noise_all      (noise_all),
        .slot_class_all (slot_class_all),
        .slot_power_all (slot_power_all)
    );

    // weight unit and csi memories
    aci_weight u_weight (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .c_correct      (weight_c_correct),
        .c_error        (weight_c_error),
        .c_first        (weight_c_first),
        .c_carrier      (weight_c_carrier),
        .c_channel      (weight_c_channel),
        .cur_weight_ref (cur_weight_ref),
        .table_valid    (table_valid),
        .noise_all      (noise_all),
        .cw_en          (cw_en),
        .cw_we          (cw_we),
        .cw_bank        (cw_bank),
        .cw_addr        (cw_addr),
        .cw_wdata       (cw_wdata),
        .weight         (weight)
    );

    // status image for read-back
    assign status_core[ST_TABLE_VALID +: CHANNELS]   = table_valid;
    assign status_core[ST_PROTO_ERROR +: CHANNELS]   = proto_error;
    assign status_core[ST_EARLY_SEEN +: CHANNELS]    = early_seen;
    assign status_core[ST_NOISE +: CHANNELS*8]       = noise_all;
    assign status_core[ST_CFG_RECEIVED]              = cfg_received;

    for (genvar i = 0; i < SLOT_CHANNELS; i++) begin : g_status
        localparam int B = ST_SLOTS + ST_SLOT_W * i;

        assign status_core[B + ST_SLOT_ACTIVE]      = ctx_active_all[i];
        assign status_core[B + ST_SLOT_CLASS +: 2]  = slot_class_all[i*2 +: 2];
        assign status_core[B + ST_SLOT_X +: X_W]    = ctx_x_all[i*X_W +: X_W];
        assign status_core[B + ST_SLOT_POWER +: 8]  = slot_power_all[i*8 +: 8];
        assign status_core[B + ST_SLOT_TRACKING]    = ctx_tracking_all[i];
        assign status_core[B + ST_SLOT_CANCELLING]  = ctx_cancelling_all[i];
    end

    // register ring
    aci_ring #(
        .NUM_SLOTS (NUM_SLOTS),
        .RING_NODE (RING_NODE)
    ) u_ring (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_ring       (cfg_ring),
        .status_ring    (status_ring),
        .cfg_synced     (cfg_synced),
        .status_fresh   (status_fresh)
    );

    aci_ring_sync #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_ring_sync (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_sync_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_sync_n),
        .scan_en      (scan_en),
        .cfg_ring     (cfg_ring),
        .cfg_core     (cfg_core),
        .status_core  (status_core),
        .status_ring  (status_ring),
        .cfg_received (cfg_received),
        .cfg_synced   (cfg_synced),
        .status_fresh (status_fresh)
    );

endmodule
