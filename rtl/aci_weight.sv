module aci_weight
    import aci_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 c_correct,
    input  logic                 c_error,
    input  logic                 c_first,
    input  logic [CARRIER_W-1:0] c_carrier,
    input  logic [CHANNEL_W-1:0] c_channel,
    input  logic [7:0]           cur_weight_ref,
    input  logic [CHANNELS-1:0]  table_valid,
    input  logic [CHANNELS*8-1:0] noise_all,

    input  logic                 cw_en,
    input  logic                 cw_we,
    input  logic [2:0]           cw_bank,
    input  logic [8:0]           cw_addr,
    input  logic [63:0]          cw_wdata,

    output logic [7:0]           weight
);

    localparam int BANKS = 2 * CHANNELS;

    // table valid and noise of the current symbol
    logic       symbol_table_valid;
    logic [7:0] symbol_noise;
    logic       table_now;
    logic [7:0] noise_now;

    // an early start keeps the noise of the channel's last start that was not early, because the
    // locator may still be updating it
    logic       early_start;
    logic [7:0] held_noise [CHANNELS];

    assign early_start = c_first & ~c_correct & (c_carrier == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < CHANNELS; i++) begin
                held_noise[i] <= '0;
            end
        end else if (c_first & ~early_start) begin
            held_noise[c_channel] <= noise_all[8*c_channel +: 8];
        end
    end

    assign table_now = c_first ? table_valid[c_channel] : symbol_table_valid;
    assign noise_now = !c_first ? symbol_noise : early_start ? held_noise[c_channel] : noise_all[8*c_channel +: 8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_table_valid <= 1'b0;
            symbol_noise       <= '0;
        end else if (c_first) begin
            symbol_table_valid <= table_now;
            symbol_noise       <= noise_now;
        end
    end

    // one csi word per 8 carriers
    logic       cell_read;
    logic [2:0] cell_bank;

    assign cell_read = c_correct & table_now & ((c_carrier[2:0] == '0) | c_first);
    assign cell_bank = {c_channel, c_carrier[12]};

    // csi memories, the locator writes win a collision
    logic [BANKS-1:0] read_issued;
    logic [7:0]       byte_held [BANKS];

    logic [2:0]       use_bank [2:4];
    logic [2:0]       use_byte [2:3];
    logic             use_table [2:4];

    for (genvar m = 0; m < BANKS; m++) begin : g_bank
        logic        locator_hit;
        logic        ram_en;
        logic        ram_we;
        logic [8:0]  ram_addr;
        logic [63:0] ram_rdata;
        logic        word_clk;
        logic        byte_enable;
        logic        byte_clk;

        assign locator_hit = cw_en & (cw_bank == 3'(m));
        assign ram_en      = locator_hit | (cell_read & (cell_bank == 3'(m)));
        assign ram_we      = locator_hit & cw_we;
        assign ram_addr    = locator_hit ? cw_addr : c_carrier[11:3];

        aci_sram_512x64 u_ram (
            .clk   (clk),
            .en    (ram_en),
            .we    (ram_we),
            .addr  (ram_addr),
            .wdata (cw_wdata),
            .rdata (ram_rdata)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_issued[m] <= 1'b0;
            end else begin
                read_issued[m] <= ram_en & ~ram_we;
            end
        end

        // read data is taken at the first edge after the read, beside the macro
        aci_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (read_issued[m]),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [63:0] word_q;

        always_ff @(posedge word_clk) begin
            word_q <= ram_rdata;
        end

        // byte select
        assign byte_enable = use_table[3] & (use_bank[3] == 3'(m));

        aci_clock_gate u_byte_gate (
            .clk         (clk),
            .enable      (byte_enable),
            .test_enable (scan_en),
            .gated_clk   (byte_clk)
        );

        logic [7:0] byte_q;

        always_ff @(posedge byte_clk) begin
            byte_q <= word_q[8*use_byte[3] +: 8];
        end

        assign byte_held[m] = byte_q;
    end

    // cell pipeline to the bank select
    logic       error_q [2:8];
    logic [7:0] noise_q [2:5];
    logic [7:0] reference_q [2:7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_table[2] <= 1'b0;
            use_table[3] <= 1'b0;
            use_table[4] <= 1'b0;
            for (int i = 2; i <= 8; i++) begin
                error_q[i] <= 1'b0;
            end
        end else begin
            use_table[2] <= c_correct & table_now;
            use_table[3] <= use_table[2];
            use_table[4] <= use_table[3];
            error_q[2]   <= c_error;
            for (int i = 3; i <= 8; i++) begin
                error_q[i] <= error_q[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        use_bank[2]    <= cell_bank;
        use_bank[3]    <= use_bank[2];
        use_bank[4]    <= use_bank[3];
        use_byte[2]    <= c_carrier[2:0];
        use_byte[3]    <= use_byte[2];
        noise_q[2]     <= noise_now;
        reference_q[2] <= cur_weight_ref;
        for (int i = 3; i <= 5; i++) begin
            noise_q[i] <= noise_q[i-1];
        end
        for (int i = 3; i <= 7; i++) begin
            reference_q[i] <= reference_q[i-1];
        end
    end

    // eight-way bank select
    logic [7:0] table_power;

    always_ff @(posedge clk) begin
        table_power <= use_table[4] ? byte_held[use_bank[4]] : 8'd0;
    end

    // log-domain sum with the noise
    logic [8:0] power_diff;
    logic [7:0] power_max;
    logic [7:0] power_gap;
    logic       power_zero;
    logic [4:0] ls_index;
    logic [3:0] ls_value;
    logic [8:0] total;

    assign power_diff = {1'b0, table_power} - {1'b0, noise_q[5]};
    assign power_gap  = power_diff[8] ? noise_q[5] - table_power : power_diff[7:0];

    always_ff @(posedge clk) begin
        power_max  <= power_diff[8] ? noise_q[5] : table_power;
        ls_index   <= (power_gap > 8'd31) ? 5'd31 : power_gap[4:0];
        power_zero <= table_power == '0;
    end

    always_comb begin
        case (ls_index)
            5'd0, 5'd1:                             ls_value = 4'd8;
            5'd2, 5'd3:                             ls_value = 4'd7;
            5'd4, 5'd5:                             ls_value = 4'd6;
            5'd6, 5'd7, 5'd8:                       ls_value = 4'd5;
            5'd9, 5'd10, 5'd11:                     ls_value = 4'd4;
            5'd12, 5'd13, 5'd14, 5'd15, 5'd16:      ls_value = 4'd3;
            5'd17, 5'd18, 5'd19, 5'd20, 5'd21,
            5'd22:                                  ls_value = 4'd2;
            default:                                ls_value = 4'd1;
        endcase
    end

    always_ff @(posedge clk) begin
        total <= power_zero ? {1'b0, power_max} : {1'b0, power_max} + 9'(ls_value);
    end

    // excess over the reference
    logic [9:0] excess;
    logic       excess_positive;
    logic [7:0] excess_clamped;

    assign excess = {1'b0, total} - {2'b00, reference_q[7]};

    always_ff @(posedge clk) begin
        excess_positive <= ~excess[9] & (excess != '0);
        excess_clamped  <= (excess[8] & ~excess[9]) ? 8'd255 : excess[7:0];
    end

    // reciprocal table
    logic [8:0] reciprocal;
    logic [7:0] shifted;
    logic [7:0] weight_next;
    logic [7:0] weight_delay [9:10];

    always_comb begin
        case (excess_clamped[2:0])
            3'd0:    reciprocal = 9'd256;
            3'd1:    reciprocal = 9'd235;
            3'd2:    reciprocal = 9'd215;
            3'd3:    reciprocal = 9'd197;
            3'd4:    reciprocal = 9'd181;
            3'd5:    reciprocal = 9'd166;
            3'd6:    reciprocal = 9'd152;
            default: reciprocal = 9'd140;
        endcase
    end

    // a positive excess with a zero fraction shifts by one at least, so no result exceeds 255
    assign shifted = 8'(reciprocal >> excess_clamped[7:3]);

    always_comb begin
        if (error_q[8]) begin
            weight_next = 8'd0;
        end else if (!excess_positive) begin
            weight_next = 8'd255;
        end else begin
            weight_next = shifted;
        end
    end

    always_ff @(posedge clk) begin
        weight_delay[9]  <= weight_next;
        weight_delay[10] <= weight_delay[9];
        weight           <= weight_delay[10];
    end

endmodule
