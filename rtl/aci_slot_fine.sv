module aci_slot_fine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cell_first,
    input  logic        candidate,
    input  logic        candidate_left,
    input  logic [5:0]  candidate_distance,

    input  logic        e_end,
    input  logic        e_correct,
    input  logic        e_complete,

    input  logic [25:0] residual,
    input  logic [10:0] residual_power,

    output logic [3:0]  held_valid,
    output logic [23:0] held_distance,
    output logic [43:0] held_power,
    output logic [51:0] held_residual
);

    // Candidates are kept in the order L0, L1, R0, R1. The distance of each is known with the
    // cell, its residual twelve cycles later and the residual's power three cycles after that. The
    // cell side decides where each candidate goes and sends that choice down a delay line, so
    // the residual and its power land in the same place. Only L0 and R0 keep the residual.
    localparam logic [1:0] TO_NONE = 2'd0;
    localparam logic [1:0] TO_LEFT = 2'd1;
    localparam logic [1:0] TO_R0   = 2'd2;
    localparam logic [1:0] TO_R1   = 2'd3;

    // distances of the open symbol, restarted by its first cell
    logic [3:0]  valid;
    logic [23:0] distance;
    logic [3:0]  base_valid;
    logic [3:0]  next_valid;
    logic [23:0] next_distance;
    logic [1:0]  route;
    logic        distance_clk;

    assign base_valid = cell_first ? 4'd0 : valid;

    always_comb begin
        next_valid = base_valid;
        next_distance = distance;
        route = TO_NONE;
        if (candidate && candidate_left) begin
            next_valid[1:0] = {base_valid[0], 1'b1};
            next_distance[11:0] = {distance[5:0], candidate_distance};
            route = TO_LEFT;
        end else if (candidate && !base_valid[2]) begin
            next_valid[2] = 1'b1;
            next_distance[17:12] = candidate_distance;
            route = TO_R0;
        end else if (candidate && !base_valid[3]) begin
            next_valid[3] = 1'b1;
            next_distance[23:18] = candidate_distance;
            route = TO_R1;
        end
    end

    aci_clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (candidate | cell_first),
        .test_enable (scan_en),
        .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
        end else begin
            valid <= next_valid;
        end
    end

    always_ff @(posedge distance_clk) begin
        distance <= next_distance;
    end

    // route and complete end, from the cell to the residual and its power
    logic [1:0]  route_delay [15];
    logic [14:0] complete_delay;
    logic        complete_end;

    assign complete_end = e_end & e_correct & e_complete;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 15; i++) begin
                route_delay[i] <= TO_NONE;
            end
            complete_delay <= '0;
        end else begin
            route_delay[0] <= route;
            for (int i = 1; i < 15; i++) begin
                route_delay[i] <= route_delay[i-1];
            end
            complete_delay <= {complete_delay[13:0], complete_end};
        end
    end

    // residuals of L0 and R0, in the places their cells chose
    logic [51:0] kept;
    logic [51:0] next_kept;
    logic        kept_clk;

    always_comb begin
        next_kept = kept;
        if (route_delay[11] == TO_LEFT) begin
            next_kept[25:0] = residual;
        end else if (route_delay[11] == TO_R0) begin
            next_kept[51:26] = residual;
        end
    end

    aci_clock_gate u_kept_gate (
        .clk         (clk),
        .enable      ((route_delay[11] == TO_LEFT) | (route_delay[11] == TO_R0)),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        kept <= next_kept;
    end

    // powers, three cycles later
    logic [43:0] power;
    logic [43:0] next_power;
    logic        power_clk;

    always_comb begin
        next_power = power;
        case (route_delay[14])
            TO_LEFT: begin
                next_power[21:0] = {power[10:0], residual_power};
            end
            TO_R0: begin
                next_power[32:22] = residual_power;
            end
            TO_R1: begin
                next_power[43:33] = residual_power;
            end
            default: begin
            end
        endcase
    end

    aci_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (route_delay[14] != TO_NONE),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        power <= next_power;
    end

    // Candidates of a complete symbol are held for its update. A complete end comes with the
    // last member cell, never with a start, and the next one is a whole symbol later.
    logic held_distance_clk;
    logic held_residual_clk;
    logic held_power_clk;

    aci_clock_gate u_held_distance_gate (
        .clk         (clk),
        .enable      (complete_end),
        .test_enable (scan_en),
        .gated_clk   (held_distance_clk)
    );

    always_ff @(posedge held_distance_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 4'd0;
        end else begin
            held_valid <= next_valid;
        end
    end

    always_ff @(posedge held_distance_clk) begin
        held_distance <= next_distance;
    end

    aci_clock_gate u_held_residual_gate (
        .clk         (clk),
        .enable      (complete_delay[11]),
        .test_enable (scan_en),
        .gated_clk   (held_residual_clk)
    );

    always_ff @(posedge held_residual_clk) begin
        held_residual <= next_kept;
    end

    aci_clock_gate u_held_power_gate (
        .clk         (clk),
        .enable      (complete_delay[14]),
        .test_enable (scan_en),
        .gated_clk   (held_power_clk)
    );

    always_ff @(posedge held_power_clk) begin
        held_power <= next_power;
    end

endmodule
