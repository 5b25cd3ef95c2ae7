diff --git a/rtl/aci_locator_match.sv b/rtl/aci_locator_match.sv
index 7fdd910..3d0ae02 100644
--- a/rtl/aci_locator_match.sv
+++ b/rtl/aci_locator_match.sv
@@ -26,10 +26,9 @@ module aci_locator_match #(
 
     localparam int CONTEXTS = NUM_SLOTS * 4;
     localparam int SLOT_BITS = $clog2(NUM_SLOTS);
-    localparam int CONTEXT_BITS = $clog2(CONTEXTS);
     localparam int SLOT_SPAN = 1 << SLOT_BITS;
-    localparam int CONTEXT_SPAN = 1 << CONTEXT_BITS;
 
+    // states added for 1.1 follow the 1.0 ones, so that the 1.0 encodings stand
     typedef enum logic [3:0] {
         IDLE,
         WAIT,
@@ -39,17 +38,25 @@ module aci_locator_match #(
         ASSIGN_READ,
         ASSIGN_CHECK,
         ASSIGN_WRITE,
-        FINISH
+        FINISH,
+        MATCH_END,
+        SPACING,
+        SPACING_CHECK,
+        ASSIGN_CLEAR
     } state_t;
 
     state_t                 state;
     logic [SLOT_BITS-1:0]   slot;
     logic [4:0]             index;
     logic [15:0]            matched;
+    logic [NUM_SLOTS-1:0]   slot_matched;
+    logic                   second;
     logic [NUM_SLOTS-1:0]   active;
     logic                   found;
     logic                   found_late;
     logic [3:0]             found_index;
+    logic [SLOT_BITS-1:0]   found_slot;
+    logic [10:0]            found_distance;
     logic [1:0]             found_class;
     logic [7:0]             found_level;
     logic [18:0]            slot_x;
@@ -61,7 +68,9 @@ module aci_locator_match #(
     logic                   free_any;
     logic [NUM_SLOTS-1:0]   free;
     logic                   last_slot;
-    logic [CONTEXT_BITS-1:0] context_index;
+    logic                   check_done;
+    logic                   taken;
+    logic [SLOT_BITS-1:0]   read_slot;
     logic [CONTEXTS-1:0]    miss;
     logic                   miss_we;
     logic                   miss_value;
@@ -72,23 +81,80 @@ module aci_locator_match #(
     logic [1:0]             m1_class;
     logic [1:0]             m2_class;
     logic [19:0]            separation;
+    logic [10:0]            distance;
+    logic                   wide;
     logic                   near;
     logic                   hit;
+    logic                   closer;
+    logic                   missed;
 
     // reads by a counter see whole powers of two, so no index passes the end
     logic [SLOT_SPAN-1:0]       enable_read;
     logic [SLOT_SPAN-1:0]       active_read;
-    logic [CONTEXT_SPAN-1:0]    miss_read;
-    logic [19*CONTEXT_SPAN-1:0] x_read;
+    logic [SLOT_SPAN-1:0]       matched_read;
+    logic [SLOT_SPAN-1:0]       miss_read;
+    logic [19*SLOT_SPAN-1:0]    x_read;
+    logic [NUM_SLOTS-1:0]       channel_miss;
+    logic [19*NUM_SLOTS-1:0]    channel_x;
+    logic [19*NUM_SLOTS-1:0]    channel_x_q;
 
     assign enable_read = SLOT_SPAN'(slot_enable);
     assign active_read = SLOT_SPAN'(active);
-    assign miss_read   = CONTEXT_SPAN'(miss);
-    assign x_read      = (19*CONTEXT_SPAN)'(ctx_x_all);
+    assign matched_read = SLOT_SPAN'(slot_matched);
+    assign miss_read   = SLOT_SPAN'(channel_miss);
+    assign x_read      = (19*SLOT_SPAN)'(channel_x_q);
 
+    // the channel's contexts first, by a select that holds still while a window end is processed,
+    // then the slot. The positions are read through a register, a cycle late, which the assignment
+    // step allows for: a new slot's x reaches the context two cycles after its write, and the
+    // register holds it by the first read, three cycles after
+    always_comb begin
+        for (int s = 0; s < NUM_SLOTS; s++) begin
+            case (channel)
+                2'd0: begin
+                    channel_x[19*s +: 19] = ctx_x_all[19*s +: 19];
+                    channel_miss[s]       = miss[s];
+                end
+                2'd1: begin
+                    channel_x[19*s +: 19] = ctx_x_all[19*(NUM_SLOTS + s) +: 19];
+                    channel_miss[s]       = miss[NUM_SLOTS + s];
+                end
+                2'd2: begin
+                    channel_x[19*s +: 19] = ctx_x_all[19*(2*NUM_SLOTS + s) +: 19];
+                    channel_miss[s]       = miss[2*NUM_SLOTS + s];
+                end
+                default: begin
+                    channel_x[19*s +: 19] = ctx_x_all[19*(3*NUM_SLOTS + s) +: 19];
+                    channel_miss[s]       = miss[3*NUM_SLOTS + s];
+                end
+            endcase
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            channel_x_q <= '0;
+        end else begin
+            channel_x_q <= channel_x;
+        end
+    end
+
+    // the spacing check reads the other slots by index, every other state the slot in hand
     assign last_slot     = slot == SLOT_BITS'(NUM_SLOTS - 1);
-    assign context_index = CONTEXT_BITS'(channel) * CONTEXT_BITS'(NUM_SLOTS) + CONTEXT_BITS'(slot);
+    assign check_done    = second ? (index == 5'(NUM_SLOTS)) : (index == 5'(slot));
+    assign read_slot     = (state == SPACING_CHECK) ? index[SLOT_BITS-1:0] : slot;
     assign free          = slot_enable & ~active;
+
+    // matched slots are taken first, each after the lower ones, then the others
+    always_comb begin
+        logic lower;
+        lower = index < 5'(slot);
+        if (matched_read[index[SLOT_BITS-1:0]]) begin
+            taken = second | lower;
+        end else begin
+            taken = second & lower;
+        end
+    end
     assign free_any      = free != '0;
 
     always_comb begin
@@ -115,9 +181,14 @@ module aci_locator_match #(
         end
     end
 
+    // within 512 (8 carriers) of slot_x, or 1024 for a new slot, and the distance when so
+    assign wide       = state != SPACING_CHECK;
     assign separation = {1'b0, m1_position} - {1'b0, slot_x};
-    assign near       = separation[19] ? (separation >= 20'hffe00) : (separation <= 20'd512);
-    assign hit        = m1_valid & located[m1_index] & ~matched[m1_index] & near;
+    assign near       = separation[19] ? (separation >= (wide ? 20'hffc00 : 20'hffe00)) : (separation <= (wide ? 20'd1024 : 20'd512));
+    assign distance   = separation[19] ? 11'd0 - separation[10:0] : separation[10:0];
+    assign hit        = m1_valid & near;
+    assign closer     = ~found | (distance < found_distance);
+    assign missed     = active_read[slot] & ~slot_matched[slot];
 
     always_comb begin
         miss_we    = 1'b0;
@@ -131,13 +202,20 @@ module aci_locator_match #(
                 miss_we = ~enable_read[slot];
             end
             DECIDE: begin
-                miss_we    = 1'b1;
-                miss_value = ~found & ~miss_read[context_index];
-                info_we    = found;
+                miss_we   = found;
+                info_we   = found;
+                info_slot = found_slot;
+            end
+            SPACING: begin
+                miss_we    = missed & second;
+                miss_value = ~miss_read[read_slot];
+            end
+            SPACING_CHECK: begin
+                miss_we = hit;
             end
             ASSIGN_WRITE: begin
-                miss_we    = 1'b1;
-                info_we    = 1'b1;
+                miss_we    = ~hit;
+                info_we    = ~hit;
                 info_slot  = free_slot;
                 info_class = m2_class;
                 info_power = m1_level;
@@ -149,29 +227,33 @@ module aci_locator_match #(
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            state       <= IDLE;
-            slot        <= '0;
-            index       <= '0;
-            matched     <= '0;
-            active      <= '0;
-            found       <= 1'b0;
-            found_late  <= 1'b0;
-            found_index <= '0;
-            found_class <= '0;
-            found_level <= '0;
-            slot_x      <= '0;
-            m1_valid    <= 1'b0;
-            m2_class    <= '0;
-            m1_index    <= '0;
-            m1_position <= '0;
-            m1_level    <= '0;
-            done        <= 1'b0;
-            lw_valid    <= 1'b0;
-            lw_channel  <= '0;
-            lw_slot     <= '0;
-            lw_release  <= 1'b0;
-            lw_assign   <= 1'b0;
-            lw_x        <= '0;
+            state          <= IDLE;
+            slot           <= '0;
+            index          <= '0;
+            matched        <= '0;
+            slot_matched   <= '0;
+            second         <= 1'b0;
+            active         <= '0;
+            found          <= 1'b0;
+            found_late     <= 1'b0;
+            found_index    <= '0;
+            found_slot     <= '0;
+            found_distance <= '0;
+            found_class    <= '0;
+            found_level    <= '0;
+            slot_x         <= '0;
+            m1_valid       <= 1'b0;
+            m2_class       <= '0;
+            m1_index       <= '0;
+            m1_position    <= '0;
+            m1_level       <= '0;
+            done           <= 1'b0;
+            lw_valid       <= 1'b0;
+            lw_channel     <= '0;
+            lw_slot        <= '0;
+            lw_release     <= 1'b0;
+            lw_assign      <= 1'b0;
+            lw_x           <= '0;
         end else begin
             done       <= 1'b0;
             lw_valid   <= 1'b0;
@@ -192,10 +274,12 @@ module aci_locator_match #(
 
                 WAIT: begin
                     if (write_allowed) begin
-                        state   <= RELEASE;
-                        slot    <= '0;
-                        matched <= '0;
-                        active  <= ctx_active_all[channel*NUM_SLOTS +: NUM_SLOTS];
+                        state        <= RELEASE;
+                        slot         <= '0;
+                        matched      <= '0;
+                        slot_matched <= '0;
+                        found        <= 1'b0;
+                        active       <= ctx_active_all[channel*NUM_SLOTS +: NUM_SLOTS];
                     end
                 end
 
@@ -215,53 +299,109 @@ module aci_locator_match #(
                     end
                 end
 
-                // active slots: the first unmatched carrier within 512 (eight carriers)
+                // one pass per match for the nearest unmatched pair, on equal distance the lower slot and then the earlier carrier
                 MATCH: begin
-                    if ((index == 5'd0) & ~active_read[slot]) begin
+                    if ((index == 5'd0) & (~active_read[slot] | slot_matched[slot])) begin
                         slot <= last_slot ? '0 : slot + 1'b1;
                         if (last_slot) begin
-                            state <= ASSIGN_READ;
+                            state <= MATCH_END;
                         end
                     end else begin
                         if (index == 5'd0) begin
-                            slot_x <= x_read[19*context_index +: 19];
-                            found  <= 1'b0;
-                        end else if (hit & ~found) begin
-                            found       <= 1'b1;
-                            found_late  <= 1'b1;
-                            found_index <= m1_index;
-                            found_level <= m1_level;
+                            slot_x <= x_read[19*read_slot +: 19];
                         end
-                        if (index < 5'd16) begin
-                            m1_valid    <= 1'b1;
+                        if (hit & closer) begin
+                            found          <= 1'b1;
+                            found_late     <= 1'b1;
+                            found_index    <= m1_index;
+                            found_slot     <= slot;
+                            found_distance <= distance;
+                            found_level    <= m1_level;
+                        end
+                        if (~index[4] & located[index[3:0]]) begin
+                            m1_valid    <= ~matched[index[3:0]];
                             m1_index    <= index[3:0];
                             m1_position <= position[19*index[3:0] +: 19];
                             m1_level    <= level[8*index[3:0] +: 8];
-                        end
-                        index <= index + 5'd1;
-                        if (index == 5'd17) begin
-                            state <= DECIDE;
+                            index       <= index + 5'd1;
+                        end else begin
+                            slot  <= last_slot ? '0 : slot + 1'b1;
+                            index <= '0;
+                            if (last_slot) begin
+                                state <= MATCH_END;
+                            end
                         end
                     end
                 end
 
+                // found_class follows one cycle after the last hit
+                MATCH_END: begin
+                    state <= DECIDE;
+                end
+
                 DECIDE: begin
                     if (found) begin
-                        matched[found_index] <= 1'b1;
-                    end else if (miss_read[context_index]) begin
+                        matched[found_index]     <= 1'b1;
+                        slot_matched[found_slot] <= 1'b1;
+                        found                    <= 1'b0;
+                        state                    <= MATCH;
+                    end else begin
+                        second <= 1'b0;
+                        state  <= SPACING;
+                    end
+                end
+
+                // matched slots first, then misses, each released within 512 of a slot taken before it
+                SPACING: begin
+                    index  <= '0;
+                    slot_x <= x_read[19*read_slot +: 19];
+                    if (second & missed & miss_read[read_slot]) begin
                         lw_valid     <= 1'b1;
                         lw_release   <= 1'b1;
                         lw_channel   <= channel;
                         lw_slot      <= 3'(slot);
                         active[slot] <= 1'b0;
                     end
-                    slot  <= last_slot ? '0 : slot + 1'b1;
-                    index <= '0;
-                    state <= last_slot ? ASSIGN_READ : MATCH;
+                    if (second ? (missed & ~miss_read[read_slot]) : (active_read[slot] & slot_matched[slot] & (slot != '0))) begin
+                        state <= SPACING_CHECK;
+                    end else begin
+                        slot <= last_slot ? '0 : slot + 1'b1;
+                        if (last_slot) begin
+                            second <= 1'b1;
+                        end
+                        if (last_slot & second) begin
+                            state <= ASSIGN_READ;
+                        end
+                    end
                 end
 
-                // unmatched carriers in list order to the lowest free slot
+                SPACING_CHECK: begin
+                    if (hit) begin
+                        lw_valid     <= 1'b1;
+                        lw_release   <= 1'b1;
+                        lw_channel   <= channel;
+                        lw_slot      <= 3'(slot);
+                        active[slot] <= 1'b0;
+                    end
+                    // the next slot's position and flag load whatever the comparison gives: after a hit or
+                    // the last slot, SPACING and ASSIGN_READ read neither, and m1_valid falls in SPACING
+                    m1_valid    <= active_read[index[SLOT_BITS-1:0]] & (index != 5'(slot)) & taken;
+                    m1_position <= x_read[19*read_slot +: 19];
+                    if (hit | check_done) begin
+                        slot  <= last_slot ? '0 : slot + 1'b1;
+                        index <= '0;
+                        if (last_slot) begin
+                            second <= 1'b1;
+                        end
+                        state <= (last_slot & second) ? ASSIGN_READ : SPACING;
+                    end else begin
+                        index <= index + 5'd1;
+                    end
+                end
+
+                // unmatched carriers in list order to the lowest free slot, none within 1024 of an active slot
                 ASSIGN_READ: begin
+                    slot        <= '0;
                     m1_index    <= index[3:0];
                     m1_position <= position[19*index[3:0] +: 19];
                     m1_level    <= level[8*index[3:0] +: 8];
@@ -276,18 +416,36 @@ module aci_locator_match #(
                         state <= (index == 5'd15) ? FINISH : ASSIGN_READ;
                     end else begin
                         index <= index + 5'd1;
-                        state <= ASSIGN_WRITE;
+                        state <= ASSIGN_CLEAR;
+                    end
+                end
+
+                // the x of a slot assigned for an earlier carrier reaches x_read three cycles after its write, in time for the first read here.
+                // The next slot's x and flag load whatever the comparison gives: after a hit, ASSIGN_READ
+                // and FINISH read neither, and m1_valid falls there
+                ASSIGN_CLEAR: begin
+                    slot_x   <= x_read[19*read_slot +: 19];
+                    m1_valid <= active_read[slot];
+                    if (hit) begin
+                        state <= (index == 5'd16) ? FINISH : ASSIGN_READ;
+                    end else begin
+                        slot <= last_slot ? '0 : slot + 1'b1;
+                        if (last_slot) begin
+                            state <= ASSIGN_WRITE;
+                        end
                     end
                 end
 
                 ASSIGN_WRITE: begin
-                    lw_valid          <= 1'b1;
-                    lw_assign         <= 1'b1;
-                    lw_channel        <= channel;
-                    lw_slot           <= 3'(free_slot);
-                    lw_x              <= m1_position;
-                    active[free_slot] <= 1'b1;
-                    state             <= (index == 5'd16) ? FINISH : ASSIGN_READ;
+                    if (~hit) begin
+                        lw_valid          <= 1'b1;
+                        lw_assign         <= 1'b1;
+                        lw_channel        <= channel;
+                        lw_slot           <= 3'(free_slot);
+                        lw_x              <= m1_position;
+                        active[free_slot] <= 1'b1;
+                    end
+                    state <= (index == 5'd16) ? FINISH : ASSIGN_READ;
                 end
 
                 FINISH: begin
