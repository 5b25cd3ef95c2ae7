module aci_locator_table (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             start,
    input  logic [1:0]       channel,
    input  logic [15:0]      located,
    input  logic [16*13-1:0] carrier,
    input  logic [16*8-1:0]  level,
    output logic             done,
    output logic             cw_en,
    output logic             cw_we,
    output logic [2:0]       cw_bank,
    output logic [8:0]       cw_addr,
    output logic [63:0]      cw_wdata
);

    // round(8 log2(pi^2 d^2)), 0 at d = 0
    function automatic logic [6:0] attenuation(logic [5:0] distance);
        case (distance)
            6'd0: attenuation = 7'd0;
            6'd1: attenuation = 7'd26;
            6'd2: attenuation = 7'd42;
            6'd3: attenuation = 7'd52;
            6'd4: attenuation = 7'd58;
            6'd5: attenuation = 7'd64;
            6'd6: attenuation = 7'd68;
            6'd7: attenuation = 7'd71;
            6'd8: attenuation = 7'd74;
            6'd9: attenuation = 7'd77;
            6'd10: attenuation = 7'd80;
            6'd11: attenuation = 7'd82;
            6'd12: attenuation = 7'd84;
            6'd13: attenuation = 7'd86;
            6'd14: attenuation = 7'd87;
            6'd15: attenuation = 7'd89;
            6'd16: attenuation = 7'd90;
            6'd17: attenuation = 7'd92;
            6'd18: attenuation = 7'd93;
            6'd19: attenuation = 7'd94;
            6'd20: attenuation = 7'd96;
            6'd21: attenuation = 7'd97;
            6'd22: attenuation = 7'd98;
            6'd23: attenuation = 7'd99;
            6'd24: attenuation = 7'd100;
            6'd25: attenuation = 7'd101;
            6'd26: attenuation = 7'd102;
            6'd27: attenuation = 7'd103;
            6'd28: attenuation = 7'd103;
            6'd29: attenuation = 7'd104;
            6'd30: attenuation = 7'd105;
            6'd31: attenuation = 7'd106;
            6'd32: attenuation = 7'd106;
            default: attenuation = 7'd0;
        endcase
    endfunction

    // carriers within 32 of word w: m + 32 >= 8w and m <= 8w + 39
    function automatic logic [15:0] near_mask(logic [9:0] word);
        logic [15:0] near;
        for (int t = 0; t < 16; t++) begin
            logic [13:0] m;
            m = {1'b0, carrier[13*t +: 13]};
            near[t] = located[t] & ((m + 14'd32) >= {1'b0, word, 3'd0}) & (m <= ({1'b0, word, 3'd0} + 14'd39));
        end
        return near;
    endfunction

    // word walk: one cycle per carrier near the word, one for a word with none
    logic        priming;
    logic        walking;
    logic        fresh;
    logic [9:0]  word;
    logic [9:0]  mask_word;
    logic [15:0] next_mask;
    logic [15:0] remaining;
    logic [15:0] current;
    logic [15:0] lowest;
    logic [15:0] rest;
    logic [3:0]  pick;
    logic        word_last;

    assign current   = fresh ? next_mask : remaining;
    assign lowest    = current & (~current + 16'd1);
    assign rest      = current & ~lowest;
    assign word_last = rest == 16'd0;

    always_comb begin
        pick = '0;
        for (int t = 0; t < 16; t++) begin
            if (lowest[t]) begin
                pick = 4'(t);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priming   <= 1'b0;
            walking   <= 1'b0;
            fresh     <= 1'b0;
            word      <= '0;
            mask_word <= '0;
            next_mask <= '0;
            remaining <= '0;
        end else begin
            priming <= start;
            if (start) begin
                word      <= '0;
                mask_word <= '0;
            end
            if (priming | (walking & fresh)) begin
                next_mask <= near_mask(mask_word);
                mask_word <= mask_word + 10'd1;
            end
            if (priming) begin
                walking <= 1'b1;
                fresh   <= 1'b1;
            end else if (walking) begin
                remaining <= rest;
                fresh     <= word_last;
                if (word_last) begin
                    word <= word + 10'd1;
                    if (word == 10'd1023) begin
                        walking <= 1'b0;
                    end
                end
            end
        end
    end

    // carrier read: distance base 8w + 32 - m
    logic        p1_valid;
    logic        p1_pair;
    logic        p1_first;
    logic        p1_last;
    logic [9:0]  p1_word;
    logic [3:0]  p1_pick;
    logic        p2_valid;
    logic        p2_pair;
    logic        p2_first;
    logic        p2_last;
    logic [9:0]  p2_word;
    logic [14:0] p2_base;
    logic [7:0]  p2_level;
    logic        p2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_pair  <= 1'b0;
            p1_first <= 1'b0;
            p1_last  <= 1'b0;
            p1_word  <= '0;
            p1_pick  <= '0;
            p2_valid <= 1'b0;
            p2_first <= 1'b0;
            p2_last  <= 1'b0;
            p2_word  <= '0;
        end else begin
            p1_valid <= walking;
            p1_pair  <= current != 16'd0;
            p1_first <= fresh;
            p1_last  <= word_last;
            p1_word  <= word;
            p1_pick  <= pick;
            p2_valid <= p1_valid;
            p2_first <= p1_first;
            p2_last  <= p1_last;
            p2_word  <= p1_word;
        end
    end

    aci_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (p1_valid),
        .test_enable (scan_en),
        .gated_clk   (p2_clk)
    );

    always_ff @(posedge p2_clk) begin
        p2_pair  <= p1_pair;
        p2_base  <= {2'd0, p1_word, 3'd0} + 15'd32 - {2'd0, carrier[13*p1_pick +: 13]};
        p2_level <= level[8*p1_pick +: 8];
    end

    // distance of each carrier of the word
    logic           p3_valid;
    logic           p3_first;
    logic           p3_last;
    logic [9:0]     p3_word;
    logic [7:0]     p3_near;
    logic [7:0][5:0] p3_distance;
    logic [7:0]     p3_level;
    logic           p3_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_valid <= 1'b0;
            p3_first <= 1'b0;
            p3_last  <= 1'b0;
            p3_word  <= '0;
        end else begin
            p3_valid <= p2_valid;
            p3_first <= p2_first;
            p3_last  <= p2_last;
            p3_word  <= p2_word;
        end
    end

    aci_clock_gate u_gate_distance (
        .clk         (clk),
        .enable      (p2_valid),
        .test_enable (scan_en),
        .gated_clk   (p3_clk)
    );

    always_ff @(posedge p3_clk) begin
        for (int i = 0; i < 8; i++) begin
            logic [14:0] u;
            u = p2_base + 15'(i);
            p3_near[i]     <= p2_pair & ~u[14] & (u[13:0] <= 14'd64);
            p3_distance[i] <= (u[6] | u[5]) ? 6'(u[6:0] - 7'd32) : 6'(7'd32 - u[6:0]);
        end
        p3_level <= p2_level;
    end

    // attenuation
    logic            p4_valid;
    logic            p4_first;
    logic            p4_last;
    logic [9:0]      p4_word;
    logic [7:0]      p4_near;
    logic [7:0][6:0] p4_attenuation;
    logic [7:0]      p4_level;
    logic            p4_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p4_valid <= 1'b0;
            p4_first <= 1'b0;
            p4_last  <= 1'b0;
            p4_word  <= '0;
        end else begin
            p4_valid <= p3_valid;
            p4_first <= p3_first;
            p4_last  <= p3_last;
            p4_word  <= p3_word;
        end
    end

    aci_clock_gate u_gate_attenuation (
        .clk         (clk),
        .enable      (p3_valid),
        .test_enable (scan_en),
        .gated_clk   (p4_clk)
    );

    always_ff @(posedge p4_clk) begin
        for (int i = 0; i < 8; i++) begin
            p4_attenuation[i] <= attenuation(p3_distance[i]);
        end
        p4_near  <= p3_near;
        p4_level <= p3_level;
    end

    // byte maximum, written when the word is complete
    logic [7:0][7:0] merged;
    logic            merge_clk;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [7:0] value;
            value = (p4_near[i] & (p4_level > {1'b0, p4_attenuation[i]})) ? (p4_level - {1'b0, p4_attenuation[i]}) : 8'd0;
            merged[i] = (p4_first | (value > cw_wdata[8*i +: 8])) ? value : cw_wdata[8*i +: 8];
        end
    end

    aci_clock_gate u_gate_merge (
        .clk         (clk),
        .enable      (p4_valid),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        cw_wdata <= merged;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_en   <= 1'b0;
            cw_bank <= '0;
            cw_addr <= '0;
            done    <= 1'b0;
        end else begin
            cw_en   <= p4_valid & p4_last;
            cw_bank <= {channel, p4_word[9]};
            cw_addr <= p4_word[8:0];
            done    <= p4_valid & p4_last & (p4_word == 10'd1023);
        end
    end

    assign cw_we = cw_en;

endmodule
