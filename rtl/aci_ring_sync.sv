module aci_ring_sync
    import aci_pkg::*;
#(
    parameter int NUM_SLOTS = 6
) (
    input  logic                              ring_clk,
    input  logic                              ring_rst_n,
    input  logic                              core_clk,
    input  logic                              core_rst_n,
    input  logic                              scan_en,

    input  logic [CFG_BITS-1:0]               cfg_ring,
    output logic [CFG_BITS-1:0]               cfg_core,
    input  logic [status_bits(NUM_SLOTS)-1:0] status_core,
    output logic [status_bits(NUM_SLOTS)-1:0] status_ring,
    output logic                              cfg_received,
    output logic                              cfg_synced,
    output logic                              status_fresh
);

    localparam int STATUS_BITS = status_bits(NUM_SLOTS);

    // out of reset
    logic ring_running;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_running <= 1'b0;
        end else begin
            ring_running <= 1'b1;
        end
    end

    // configuration, ring to core
    logic                cfg_req;
    logic                cfg_ack;
    logic                cfg_ack_ring;
    logic                cfg_req_core;
    logic                cfg_load;
    logic                cfg_held_clk;
    logic [CFG_BITS-1:0] cfg_held;
    logic                cfg_same;
    logic                cfg_acked;

    aci_sync u_cfg_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (cfg_ack),
        .sync_out (cfg_ack_ring)
    );

    // the held word changes only between handshakes, never in reset
    assign cfg_load = ~cfg_req & ~cfg_ack_ring & ring_running;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_req <= 1'b0;
        end else if (cfg_load) begin
            cfg_req <= 1'b1;
        end else if (cfg_ack_ring) begin
            cfg_req <= 1'b0;
        end
    end

    aci_clock_gate u_cfg_held_gate (
        .clk         (ring_clk),
        .enable      (cfg_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_held_clk)
    );

    always_ff @(posedge cfg_held_clk) begin
        cfg_held <= cfg_ring;
    end

    assign cfg_same = cfg_held == cfg_ring;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_acked <= 1'b0;
        end else if (cfg_load && !cfg_same) begin
            cfg_acked <= 1'b0;
        end else if (cfg_req && cfg_ack_ring) begin
            cfg_acked <= 1'b1;
        end
    end

    // the core reports in its status image whether it holds a configuration since its reset
    assign cfg_synced = cfg_acked & cfg_same & status_fresh & status_ring[ST_CFG_RECEIVED];

    aci_sync u_cfg_req_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (cfg_req),
        .sync_out (cfg_req_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= cfg_req_core;
        end
    end

    logic cfg_core_clk;

    aci_clock_gate u_cfg_core_gate (
        .clk         (core_clk),
        .enable      (cfg_req_core & ~cfg_ack),
        .test_enable (scan_en),
        .gated_clk   (cfg_core_clk)
    );

    always_ff @(posedge cfg_core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_core <= CFG_RESET;
        end else begin
            cfg_core <= cfg_held;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_received <= 1'b0;
        end else if (cfg_req_core && !cfg_ack) begin
            cfg_received <= 1'b1;
        end
    end

    // status, core to ring
    logic                   status_req;
    logic                   status_ack;
    logic                   status_ack_core;
    logic                   status_req_ring;
    logic                   status_load;
    logic                   status_held_clk;
    logic [STATUS_BITS-1:0] status_held;

    aci_sync u_status_ack_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (status_ack),
        .sync_out (status_ack_core)
    );

    // after a core reset the ring may still show the old request for a few of its cycles and
    // capture the held word then, so the word is left alone for STATUS_HOLDOFF core cycles
    localparam int HOLDOFF_W = $clog2(STATUS_HOLDOFF + 1);

    logic [HOLDOFF_W-1:0] holdoff;
    logic                 holdoff_done;

    assign holdoff_done = holdoff == HOLDOFF_W'(STATUS_HOLDOFF);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            holdoff <= '0;
        end else if (!holdoff_done) begin
            holdoff <= holdoff + 1'b1;
        end
    end

    assign status_load = ~status_req & ~status_ack_core & holdoff_done;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_req <= 1'b0;
        end else if (status_load) begin
            status_req <= 1'b1;
        end else if (status_ack_core) begin
            status_req <= 1'b0;
        end
    end

    aci_clock_gate u_status_held_gate (
        .clk         (core_clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_held_clk)
    );

    always_ff @(posedge status_held_clk) begin
        status_held <= status_core;
    end

    aci_sync u_status_req_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (status_req),
        .sync_out (status_req_ring)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_req_ring;
        end
    end

    logic status_capture;
    logic status_ring_clk;

    assign status_capture = status_req_ring & ~status_ack;

    aci_clock_gate u_status_ring_gate (
        .clk         (ring_clk),
        .enable      (status_capture),
        .test_enable (scan_en),
        .gated_clk   (status_ring_clk)
    );

    always_ff @(posedge status_ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_ring <= '0;
        end else begin
            status_ring <= status_held;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_fresh <= 1'b0;
        end else if (status_capture) begin
            status_fresh <= 1'b1;
        end
    end

endmodule
