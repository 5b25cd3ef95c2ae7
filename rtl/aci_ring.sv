module aci_ring
    import aci_pkg::*;
#(
    parameter int         NUM_SLOTS = 6,
    parameter logic [3:0] RING_NODE = 4'h3
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,

    input  logic                               ring_in_valid,
    input  logic [RING_W-1:0]                  ring_in_data,
    output logic                               ring_out_valid,
    output logic [RING_W-1:0]                  ring_out_data,

    output logic [CFG_BITS-1:0]                cfg_ring,
    input  logic [status_bits(NUM_SLOTS)-1:0]  status_ring,
    input  logic                               cfg_synced,
    input  logic                               status_fresh
);

    // frame fields
    logic [3:0]  frame_node;
    logic        frame_write;
    logic        frame_response;
    logic [7:0]  frame_address;
    logic [15:0] frame_data;
    logic        serve;
    logic        write_strobe;

    assign frame_node     = ring_in_data[31:28];
    assign frame_write    = ring_in_data[27];
    assign frame_response = ring_in_data[26];
    assign frame_address  = ring_in_data[23:16];
    assign frame_data     = ring_in_data[15:0];

    assign serve        = ring_in_valid & (frame_node == RING_NODE) & ~frame_response;
    assign write_strobe = serve & frame_write;

    // configuration registers
    logic                 control;
    logic [15:0]          window;
    logic [7:0]           threshold;
    logic [7:0]           loop_gain;
    logic [NUM_SLOTS-1:0] slot_enable;
    logic [15:0]          guard;
    logic [7:0]           weight_ref;
    logic [7:0]           frame;
    logic [12:0]          p2_pilots;
    logic [11:0]          last_carrier [CHANNELS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= RST_CANCEL;
        end else if (write_strobe && frame_address == ADDR_CONTROL) begin
            control <= frame_data[0];
        end
    end

    logic window_clk;
    logic threshold_clk;
    logic loop_gain_clk;
    logic slot_enable_clk;
    logic guard_clk;
    logic weight_ref_clk;
    logic frame_clk;
    logic p2_pilots_clk;

    aci_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_WINDOW),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    aci_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_THRESHOLD),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    aci_clock_gate u_loop_gain_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_LOOP_GAIN),
        .test_enable (scan_en),
        .gated_clk   (loop_gain_clk)
    );

    aci_clock_gate u_slot_enable_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_SLOT_ENABLE),
        .test_enable (scan_en),
        .gated_clk   (slot_enable_clk)
    );

    aci_clock_gate u_guard_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_GUARD),
        .test_enable (scan_en),
        .gated_clk   (guard_clk)
    );

    aci_clock_gate u_weight_ref_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_WEIGHT_REF),
        .test_enable (scan_en),
        .gated_clk   (weight_ref_clk)
    );

    aci_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_FRAME),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    aci_clock_gate u_p2_pilots_gate (
        .clk         (clk),
        .enable      (write_strobe && frame_address == ADDR_P2_PILOTS),
        .test_enable (scan_en),
        .gated_clk   (p2_pilots_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= RST_WINDOW;
        end else begin
            window <= frame_data;
        end
    end

    always_ff @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= RST_THRESHOLD;
        end else begin
            threshold <= frame_data[7:0];
        end
    end

    always_ff @(posedge loop_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_gain <= {RST_KF, RST_KP};
        end else begin
            loop_gain <= frame_data[7:0];
        end
    end

    always_ff @(posedge slot_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enable <= '1;
        end else begin
            slot_enable <= frame_data[NUM_SLOTS-1:0];
        end
    end

    always_ff @(posedge guard_clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= RST_GUARD;
        end else begin
            guard <= frame_data;
        end
    end

    always_ff @(posedge weight_ref_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_ref <= RST_WEIGHT_REF;
        end else begin
            weight_ref <= frame_data[7:0];
        end
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= RST_FRAME;
        end else begin
            frame <= frame_data[7:0];
        end
    end

    always_ff @(posedge p2_pilots_clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_pilots <= RST_P2_PILOTS;
        end else begin
            p2_pilots <= frame_data[12:0];
        end
    end

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_last
        logic last_clk;

        aci_clock_gate u_last_gate (
            .clk         (clk),
            .enable      (write_strobe && frame_address == ADDR_LAST_CARRIER + 8'(ch)),
            .test_enable (scan_en),
            .gated_clk   (last_clk)
        );

        logic [11:0] last_q;

        always_ff @(posedge last_clk or negedge rst_n) begin
            if (!rst_n) begin
                last_q <= RST_LAST;
            end else begin
                last_q <= frame_data[11:0];
            end
        end

        assign last_carrier[ch] = last_q;
    end

    assign cfg_ring = {
        last_carrier[3], last_carrier[2], last_carrier[1], last_carrier[0],
        p2_pilots, frame, weight_ref, guard,
        8'(slot_enable), loop_gain, threshold, window, control
    };

    // read-back from the status image
    logic [15:0] status_word;
    logic [15:0] noise_word [CHANNELS];
    logic [15:0] slot_pos_word [32];
    logic [15:0] slot_frac_word [32];

    assign status_word = {
        2'b00,
        status_ring[ST_EARLY_SEEN +: CHANNELS],
        status_ring[ST_PROTO_ERROR +: CHANNELS],
        status_ring[ST_TABLE_VALID +: CHANNELS],
        status_fresh,
        cfg_synced
    };

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_noise
        assign noise_word[ch] = {8'd0, status_ring[ST_NOISE + 8*ch +: 8]};

        for (genvar s = 0; s < 8; s++) begin : g_slot
            if (s < NUM_SLOTS) begin : g_present
                localparam int B = ST_SLOTS + ST_SLOT_W * (ch * NUM_SLOTS + s);

                logic [X_W-1:0] position;

                assign position = status_ring[B + ST_SLOT_X +: X_W];

                assign slot_pos_word[8*ch + s] = {
                    status_ring[B + ST_SLOT_ACTIVE],
                    status_ring[B + ST_SLOT_CLASS +: 2],
                    position[X_W-1:6]
                };
                assign slot_frac_word[8*ch + s] = {
                    status_ring[B + ST_SLOT_POWER +: 8],
                    status_ring[B + ST_SLOT_CANCELLING],
                    status_ring[B + ST_SLOT_TRACKING],
                    position[5:0]
                };
            end else begin : g_absent
                assign slot_pos_word[8*ch + s]  = '0;
                assign slot_frac_word[8*ch + s] = '0;
            end
        end
    end

    // value returned in a response, after any write
    logic [15:0] response_value;

    always_comb begin
        response_value = '0;
        case (frame_address)
            ADDR_CONTROL:     response_value = frame_write ? {15'd0, frame_data[0]} : {15'd0, control};
            ADDR_WINDOW:      response_value = frame_write ? frame_data : window;
            ADDR_THRESHOLD:   response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, threshold};
            ADDR_LOOP_GAIN:   response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, loop_gain};
            ADDR_SLOT_ENABLE: response_value = frame_write ? 16'(frame_data[NUM_SLOTS-1:0]) : 16'(slot_enable);
            ADDR_GUARD:       response_value = frame_write ? frame_data : guard;
            ADDR_WEIGHT_REF:  response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, weight_ref};
            ADDR_FRAME:       response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, frame};
            ADDR_P2_PILOTS:   response_value = frame_write ? {3'd0, frame_data[12:0]} : {3'd0, p2_pilots};
            ADDR_STATUS:      response_value = status_word;
            default: begin
                if (frame_address[7:2] == ADDR_LAST_CARRIER[7:2]) begin
                    response_value = frame_write ? {4'd0, frame_data[11:0]} : {4'd0, last_carrier[frame_address[1:0]]};
                end else if (frame_address >= ADDR_NOISE && frame_address < ADDR_NOISE + 8'(CHANNELS)) begin
                    response_value = noise_word[2'(frame_address - ADDR_NOISE)];
                end else if (frame_address[7:5] == ADDR_SLOT_POS[7:5]) begin
                    response_value = slot_pos_word[frame_address[4:0]];
                end else if (frame_address[7:5] == ADDR_SLOT_FRAC[7:5]) begin
                    response_value = slot_frac_word[frame_address[4:0]];
                end
            end
        endcase
    end

    // one stage on the ring, nothing leaves while in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else if (serve) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {ring_in_data[31:27], 1'b1, ring_in_data[25:16], response_value};
        end else if (ring_in_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= ring_in_data;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end
    end

endmodule
