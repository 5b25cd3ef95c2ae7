module aci_locator #(
    parameter int NUM_SLOTS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      b_valid,
    input  logic [1:0]                b_channel,
    input  logic [8:0]                b_addr,
    input  logic [63:0]               b_word,
    input  logic                      s_done,
    input  logic                      s_abort,
    input  logic                      e_scan,
    input  logic [7:0]                e_threshold,
    input  logic [NUM_SLOTS-1:0]      e_slot_enable,
    input  logic [NUM_SLOTS*4-1:0]    ctx_active_all,
    input  logic [NUM_SLOTS*4*19-1:0] ctx_x_all,
    output logic                      lw_valid,
    output logic [1:0]                lw_channel,
    output logic [2:0]                lw_slot,
    output logic                      lw_release,
    output logic                      lw_assign,
    output logic [18:0]               lw_x,
    output logic                      cw_en,
    output logic                      cw_we,
    output logic [2:0]                cw_bank,
    output logic [8:0]                cw_addr,
    output logic [63:0]               cw_wdata,
    output logic [3:0]                table_valid,
    output logic [31:0]               noise_all,
    output logic [NUM_SLOTS*4*2-1:0]  slot_class_all,
    output logic [NUM_SLOTS*4*8-1:0]  slot_power_all
);

    // streaming pass over the scan
    logic             busy;
    logic             accept;
    logic [1:0]       accept_channel;
    logic [20:0]      accept_sum;
    logic [11:0]      accept_count;
    logic             list_ready;
    logic [15:0]      list_valid;
    logic [16*10-1:0] list_q;
    logic [16*19-1:0] list_position;

    aci_locator_scan u_scan (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .b_valid        (b_valid),
        .b_channel      (b_channel),
        .b_addr         (b_addr),
        .b_word         (b_word),
        .s_done         (s_done),
        .s_abort        (s_abort),
        .busy           (busy),
        .accept         (accept),
        .accept_channel (accept_channel),
        .accept_sum     (accept_sum),
        .accept_count   (accept_count),
        .list_ready     (list_ready),
        .list_valid     (list_valid),
        .list_q         (list_q),
        .list_position  (list_position)
    );

    // scan configuration, and the wait for the slots' own update
    logic [7:0]           threshold;
    logic [NUM_SLOTS-1:0] slot_enable;
    logic [8:0]           settle;
    logic                 config_clk;

    aci_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (e_scan),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold   <= '0;
            slot_enable <= '0;
        end else begin
            threshold   <= e_threshold;
            slot_enable <= e_slot_enable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= '0;
        end else if (e_scan) begin
            settle <= '0;
        end else if (~settle[8]) begin
            settle <= settle + 9'd1;
        end
    end

    // list held for processing
    logic [1:0]       channel;
    logic [20:0]      sum_q;
    logic [11:0]      pilot_bins;
    logic [15:0]      held_valid;
    logic [16*10-1:0] held_q;
    logic [16*19-1:0] held_position;
    logic [16*13-1:0] carrier;
    logic [16*8-1:0]  level;
    logic             accept_clk;
    logic             list_clk;

    aci_clock_gate u_gate_accept (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
        channel    <= accept_channel;
        sum_q      <= accept_sum;
        pilot_bins <= accept_count;
    end

    aci_clock_gate u_gate_list (
        .clk         (clk),
        .enable      (list_ready),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= '0;
        end else begin
            held_valid <= list_valid;
        end
    end

    always_ff @(posedge list_clk) begin
        held_q        <= list_q;
        held_position <= list_position;
    end

    always_comb begin
        for (int t = 0; t < 16; t++) begin
            carrier[13*t +: 13] = held_position[19*t+6 +: 13];
            level[8*t +: 8]     = held_q[10*t+9] ? 8'd255 : held_q[10*t+1 +: 8];
        end
    end

    // floor = sum_q / pilot_bins, one quotient bit per cycle
    logic        dividing;
    logic [3:0]  divide_step;
    logic [20:0] remainder;
    logic [20:0] divisor;
    logic [8:0]  quotient;
    logic [21:0] trial;
    logic        quotient_bit;
    logic [9:0]  floor_q;
    logic        thresholding;

    assign trial        = {1'b0, remainder} - {1'b0, divisor};
    assign quotient_bit = ~trial[21];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing     <= 1'b0;
            divide_step  <= '0;
            remainder    <= '0;
            divisor      <= '0;
            quotient     <= '0;
            floor_q      <= '0;
            thresholding <= 1'b0;
        end else begin
            thresholding <= 1'b0;
            if (list_ready) begin
                dividing    <= 1'b1;
                divide_step <= '0;
                remainder   <= sum_q;
                divisor     <= {pilot_bins, 9'd0};
            end else if (dividing) begin
                if (quotient_bit) begin
                    remainder <= trial[20:0];
                end
                divisor     <= divisor >> 1;
                quotient    <= {quotient[7:0], quotient_bit};
                divide_step <= divide_step + 4'd1;
                if (divide_step == 4'd9) begin
                    dividing     <= 1'b0;
                    thresholding <= 1'b1;
                    floor_q      <= (pilot_bins == 12'd0) ? 10'd0 : {quotient, quotient_bit};
                end
            end
        end
    end

    // located carriers: a prefix of the list, q - floor >= threshold
    logic [10:0] limit;
    logic [15:0] located;
    logic        table_start;
    logic        table_done;
    logic        match_done;
    logic        table_finished;
    logic        match_finished;

    assign limit = {1'b0, floor_q} + {3'd0, threshold};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            located        <= '0;
            table_start    <= 1'b0;
            table_finished <= 1'b0;
            match_finished <= 1'b0;
            busy           <= 1'b0;
            table_valid    <= '0;
            noise_all      <= '0;
        end else begin
            table_start <= thresholding;
            if (thresholding) begin
                for (int t = 0; t < 16; t++) begin
                    located[t] <= held_valid[t] & ({1'b0, held_q[10*t +: 10]} >= limit);
                end
                table_finished <= 1'b0;
                match_finished <= 1'b0;
            end
            if (table_done) begin
                table_finished <= 1'b1;
            end
            if (match_done) begin
                match_finished <= 1'b1;
            end
            if (accept) begin
                busy <= 1'b1;
            end else if (table_finished & match_finished) begin
                busy                   <= 1'b0;
                table_finished         <= 1'b0;
                match_finished         <= 1'b0;
                table_valid[channel]   <= 1'b1;
                for (int ch = 0; ch < 4; ch++) begin
                    if (channel == 2'(ch)) begin
                        noise_all[8*ch +: 8] <= floor_q[9] ? 8'd255 : floor_q[8:1];
                    end
                end
            end
        end
    end

    // table of the channel
    aci_locator_table u_table (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (table_start),
        .channel  (channel),
        .located  (located),
        .carrier  (carrier),
        .level    (level),
        .done     (table_done),
        .cw_en    (cw_en),
        .cw_we    (cw_we),
        .cw_bank  (cw_bank),
        .cw_addr  (cw_addr),
        .cw_wdata (cw_wdata)
    );

    // slots of the channel
    aci_locator_match #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_match (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (table_start),
        .write_allowed  (settle[8]),
        .channel        (channel),
        .located        (located),
        .position       (held_position),
        .level          (level),
        .slot_enable    (slot_enable),
        .ctx_active_all (ctx_active_all),
        .ctx_x_all      (ctx_x_all),
        .done           (match_done),
        .lw_valid       (lw_valid),
        .lw_channel     (lw_channel),
        .lw_slot        (lw_slot),
        .lw_release     (lw_release),
        .lw_assign      (lw_assign),
        .lw_x           (lw_x),
        .slot_class_all (slot_class_all),
        .slot_power_all (slot_power_all)
    );

endmodule
