module aci_locator_match #(
    parameter int NUM_SLOTS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      start,
    input  logic                      write_allowed,
    input  logic [1:0]                channel,
    input  logic [15:0]               located,
    input  logic [16*19-1:0]          position,
    input  logic [16*8-1:0]           level,
    input  logic [NUM_SLOTS-1:0]      slot_enable,
    input  logic [NUM_SLOTS*4-1:0]    ctx_active_all,
    input  logic [NUM_SLOTS*4*19-1:0] ctx_x_all,
    output logic                      done,
    output logic                      lw_valid,
    output logic [1:0]                lw_channel,
    output logic [2:0]                lw_slot,
    output logic                      lw_release,
    output logic                      lw_assign,
    output logic [18:0]               lw_x,
    output logic [NUM_SLOTS*4*2-1:0]  slot_class_all,
    output logic [NUM_SLOTS*4*8-1:0]  slot_power_all
);

    localparam int CONTEXTS = NUM_SLOTS * 4;
    localparam int SLOT_BITS = $clog2(NUM_SLOTS);
    localparam int CONTEXT_BITS = $clog2(CONTEXTS);
    localparam int SLOT_SPAN = 1 << SLOT_BITS;
    localparam int CONTEXT_SPAN = 1 << CONTEXT_BITS;

    typedef enum logic [3:0] {
        IDLE,
        WAIT,
        RELEASE,
        MATCH,
        DECIDE,
        ASSIGN_READ,
        ASSIGN_CHECK,
        ASSIGN_WRITE,
        FINISH
    } state_t;

    state_t                 state;
    logic [SLOT_BITS-1:0]   slot;
    logic [4:0]             index;
    logic [15:0]            matched;
    logic [NUM_SLOTS-1:0]   active;
    logic                   found;
    logic                   found_late;
    logic [3:0]             found_index;
    logic [1:0]             found_class;
    logic [7:0]             found_level;
    logic [18:0]            slot_x;
    logic                   m1_valid;
    logic [3:0]             m1_index;
    logic [18:0]            m1_position;
    logic [7:0]             m1_level;
    logic [SLOT_BITS-1:0]   free_slot;
    logic                   free_any;
    logic [NUM_SLOTS-1:0]   free;
    logic                   last_slot;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [CONTEXTS-1:0]    miss;
    logic                   miss_we;
    logic                   miss_value;
    logic                   info_we;
    logic [SLOT_BITS-1:0]   info_slot;
    logic [1:0]             info_class;
    logic [7:0]             info_power;
    logic [1:0]             m1_class;
    logic [1:0]             m2_class;
    logic [19:0]            separation;
    logic                   near;
    logic                   hit;

    // reads by a counter see whole powers of two, so no index passes the end
    logic [SLOT_SPAN-1:0]       enable_read;
    logic [SLOT_SPAN-1:0]       active_read;
    logic [CONTEXT_SPAN-1:0]    miss_read;
    logic [19*CONTEXT_SPAN-1:0] x_read;

    assign enable_read = SLOT_SPAN'(slot_enable);
    assign active_read = SLOT_SPAN'(active);
    assign miss_read   = CONTEXT_SPAN'(miss);
    assign x_read      = (19*CONTEXT_SPAN)'(ctx_x_all);

    assign last_slot     = slot == SLOT_BITS'(NUM_SLOTS - 1);
    assign context_index = CONTEXT_BITS'(channel) * CONTEXT_BITS'(NUM_SLOTS) + CONTEXT_BITS'(slot);
    assign free          = slot_enable & ~active;
    assign free_any      = free != '0;

    always_comb begin
        free_slot = '0;
        for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
            if (free[s]) begin
                free_slot = SLOT_BITS'(s);
            end
        end
    end

    // vision first, colour and sound by their spacing to the vision carrier
    always_comb begin
        logic [13:0] spacing;
        spacing = {1'b0, m1_position[18:6]} - {1'b0, position[18:6]};
        if (m1_index == 4'd0) begin
            m1_class = 2'd1;
        end else if ((spacing >= 14'd3964) & (spacing <= 14'd3980)) begin
            m1_class = 2'd2;
        end else if ((spacing >= 14'd4920) & (spacing <= 14'd4936)) begin
            m1_class = 2'd3;
        end else begin
            m1_class = 2'd0;
        end
    end

    assign separation = {1'b0, m1_position} - {1'b0, slot_x};
    assign near       = separation[19] ? (separation >= 20'hffe00) : (separation <= 20'd512);
    assign hit        = m1_valid & located[m1_index] & ~matched[m1_index] & near;

    always_comb begin
        miss_we    = 1'b0;
        miss_value = 1'b0;
        info_we    = 1'b0;
        info_slot  = slot;
        info_class = found_class;
        info_power = found_level;
        case (state)
            RELEASE: begin
                miss_we = ~enable_read[slot];
            end
            DECIDE: begin
                miss_we    = 1'b1;
                miss_value = ~found & ~miss_read[context_index];
                info_we    = found;
            end
            ASSIGN_WRITE: begin
                miss_we    = 1'b1;
                info_we    = 1'b1;
                info_slot  = free_slot;
                info_class = m2_class;
                info_power = m1_level;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            slot        <= '0;
            index       <= '0;
            matched     <= '0;
            active      <= '0;
            found       <= 1'b0;
            found_late  <= 1'b0;
            found_index <= '0;
            found_class <= '0;
            found_level <= '0;
            slot_x      <= '0;
            m1_valid    <= 1'b0;
            m2_class    <= '0;
            m1_index    <= '0;
            m1_position <= '0;
            m1_level    <= '0;
            done        <= 1'b0;
            lw_valid    <= 1'b0;
            lw_channel  <= '0;
            lw_slot     <= '0;
            lw_release  <= 1'b0;
            lw_assign   <= 1'b0;
            lw_x        <= '0;
        end else begin
            done       <= 1'b0;
            lw_valid   <= 1'b0;
            lw_release <= 1'b0;
            lw_assign  <= 1'b0;
            m1_valid   <= 1'b0;
            m2_class   <= m1_class;
            found_late <= 1'b0;
            if (found_late) begin
                found_class <= m2_class;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (write_allowed) begin
                        state   <= RELEASE;
                        slot    <= '0;
                        matched <= '0;
                        active  <= ctx_active_all[channel*NUM_SLOTS +: NUM_SLOTS];
                    end
                end

                // disabled slots
                RELEASE: begin
                    if (~enable_read[slot]) begin
                        lw_valid     <= 1'b1;
                        lw_release   <= 1'b1;
                        lw_channel   <= channel;
                        lw_slot      <= 3'(slot);
                        active[slot] <= 1'b0;
                    end
                    slot  <= last_slot ? '0 : slot + 1'b1;
                    index <= '0;
                    if (last_slot) begin
                        state <= MATCH;
                    end
                end

                // active slots: the first unmatched carrier within 512 (eight carriers)
                MATCH: begin
                    if ((index == 5'd0) & ~active_read[slot]) begin
                        slot <= last_slot ? '0 : slot + 1'b1;
                        if (last_slot) begin
                            state <= ASSIGN_READ;
                        end
                    end else begin
                        if (index == 5'd0) begin
                            slot_x <= x_read[19*context_index +: 19];
                            found  <= 1'b0;
                        end else if (hit & ~found) begin
                            found       <= 1'b1;
                            found_late  <= 1'b1;
                            found_index <= m1_index;
                            found_level <= m1_level;
                        end
                        if (index < 5'd16) begin
                            m1_valid    <= 1'b1;
                            m1_index    <= index[3:0];
                            m1_position <= position[19*index[3:0] +: 19];
                            m1_level    <= level[8*index[3:0] +: 8];
                        end
                        index <= index + 5'd1;
                        if (index == 5'd17) begin
                            state <= DECIDE;
                        end
                    end
                end

                DECIDE: begin
                    if (found) begin
                        matched[found_index] <= 1'b1;
                    end else if (miss_read[context_index]) begin
                        lw_valid     <= 1'b1;
                        lw_release   <= 1'b1;
                        lw_channel   <= channel;
                        lw_slot      <= 3'(slot);
                        active[slot] <= 1'b0;
                    end
                    slot  <= last_slot ? '0 : slot + 1'b1;
                    index <= '0;
                    state <= last_slot ? ASSIGN_READ : MATCH;
                end

                // unmatched carriers in list order to the lowest free slot
                ASSIGN_READ: begin
                    m1_index    <= index[3:0];
                    m1_position <= position[19*index[3:0] +: 19];
                    m1_level    <= level[8*index[3:0] +: 8];
                    state       <= ASSIGN_CHECK;
                end

                ASSIGN_CHECK: begin
                    if (~located[m1_index] | ~free_any) begin
                        state <= FINISH;
                    end else if (matched[m1_index]) begin
                        index <= index + 5'd1;
                        state <= (index == 5'd15) ? FINISH : ASSIGN_READ;
                    end else begin
                        index <= index + 5'd1;
                        state <= ASSIGN_WRITE;
                    end
                end

                ASSIGN_WRITE: begin
                    lw_valid          <= 1'b1;
                    lw_assign         <= 1'b1;
                    lw_channel        <= channel;
                    lw_slot           <= 3'(free_slot);
                    lw_x              <= m1_position;
                    active[free_slot] <= 1'b1;
                    state             <= (index == 5'd16) ? FINISH : ASSIGN_READ;
                end

                FINISH: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read-back class and power, and the miss flag, per channel and slot
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
        localparam int CH = i / NUM_SLOTS;
        localparam int S = i % NUM_SLOTS;

        logic       info_clk;
        logic       miss_q;
        logic [1:0] class_q;
        logic [7:0] power_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                miss_q <= 1'b0;
            end else if (miss_we & (channel == 2'(CH)) & (info_slot == SLOT_BITS'(S))) begin
                miss_q <= miss_value;
            end
        end

        aci_clock_gate u_gate_info (
            .clk         (clk),
            .enable      (info_we & (channel == 2'(CH)) & (info_slot == SLOT_BITS'(S))),
            .test_enable (scan_en),
            .gated_clk   (info_clk)
        );

        always_ff @(posedge info_clk or negedge rst_n) begin
            if (!rst_n) begin
                class_q <= '0;
                power_q <= '0;
            end else begin
                class_q <= info_class;
                power_q <= info_power;
            end
        end

        assign miss[i]                 = miss_q;
        assign slot_class_all[2*i +: 2] = class_q;
        assign slot_power_all[8*i +: 8] = power_q;
    end

endmodule
