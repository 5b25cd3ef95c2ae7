diff --git a/rtl/aci_input.sv b/rtl/aci_input.sv
index 5ff9255..ee45ea1 100644
--- a/rtl/aci_input.sv
+++ b/rtl/aci_input.sv
@@ -132,7 +132,7 @@ module aci_input
     logic [NUM_SLOTS-1:0] cfg_slot_enable;
     logic [15:0]          cfg_guard;
     logic [7:0]           cfg_weight_ref;
-    logic [7:0]           cfg_frame;
+    logic [8:0]           cfg_frame;
     logic [12:0]          cfg_p2_pilots;
 
     assign cfg_cancel      = cfg_image[CFG_CANCEL];
@@ -143,7 +143,7 @@ module aci_input
     assign cfg_slot_enable = cfg_image[CFG_SLOT_ENABLE +: NUM_SLOTS];
     assign cfg_guard       = cfg_image[CFG_GUARD +: 16];
     assign cfg_weight_ref  = cfg_image[CFG_WEIGHT_REF +: 8];
-    assign cfg_frame       = cfg_image[CFG_FRAME +: 8];
+    assign cfg_frame       = {cfg_image[CFG_FRAME_HIGH], cfg_image[CFG_FRAME +: 8]};
     assign cfg_p2_pilots   = cfg_image[CFG_P2_PILOTS +: 13];
 
     // current symbol
@@ -161,7 +161,7 @@ module aci_input
     logic [3:0]           cur_kf;
     logic [7:0]           cur_threshold;
     logic [15:0]          cur_guard;
-    logic [7:0]           cur_frame;
+    logic [8:0]           cur_frame;
 
     // per channel state
     logic [GAP_W-1:0]     gap [CHANNELS];
@@ -169,8 +169,11 @@ module aci_input
     logic [3:0]           window_max [CHANNELS];
     logic [11:0]          last_field [CHANNELS];
     logic [CHANNELS-1:0]  bins_valid;
-    logic [7:0]           frame_pos [CHANNELS];
+    logic [8:0]           frame_pos [CHANNELS];
     logic [CHANNELS-1:0]  prev_p2;
+    logic [CHANNELS-1:0]  dense_pair;
+    logic [CHANNELS-1:0]  closing;
+    logic [CHANNELS-1:0]  frame_changed;
 
     // symbol start
     logic                 start;
@@ -231,12 +234,44 @@ module aci_input
 
     // frame position
     logic       frame_on;
-    logic [7:0] frame_step;
-    logic [7:0] frame_next;
+    logic       frame_restart;
+    logic       frame_differs;
+    logic [8:0] count_pos;
+    logic       count_prev;
+    logic       count_pair;
+    logic       count_closing;
+    logic [8:0] frame_count;
+    logic       dense_rise;
+    logic       dense_third;
+    logic [8:0] frame_step;
+    logic [8:0] frame_next;
+
+    assign frame_on      = cur_frame != '0;
+    assign frame_differs = start & (cfg_frame != cur_frame);
+
+    // a channel marked by a changed FRAME counts from the reset state
+    assign frame_restart = frame_changed[cur_channel];
+    assign count_pos     = frame_restart ? 9'd0 : frame_pos[cur_channel];
+    assign count_prev    = prev_p2[cur_channel] & ~frame_restart;
+    assign count_pair    = dense_pair[cur_channel] & ~frame_restart;
+    assign count_closing = closing[cur_channel] & ~frame_restart;
+
+    assign frame_count = count_pos + 9'd1;
+    assign dense_rise  = is_p2 & ~count_prev;
+    // the third dense symbol in a row is the second P2 symbol after a dense closing symbol
+    assign dense_third = is_p2 & count_pair & ~count_closing;
+
+    always_comb begin
+        if (dense_rise) begin
+            frame_step = (count_closing && frame_count == cur_frame) ? cur_frame : 9'd1;
+        end else if (dense_third) begin
+            frame_step = 9'd2;
+        end else begin
+            frame_step = frame_count;
+        end
+    end
 
-    assign frame_on   = cur_frame != '0;
-    assign frame_step = (is_p2 & ~prev_p2[cur_channel]) ? 8'd1 : frame_pos[cur_channel] + 8'd1;
-    assign frame_next = (frame_step == cur_frame) ? 8'd0 : frame_step;
+    assign frame_next = (frame_step == cur_frame) ? 9'd0 : frame_step;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -375,6 +410,27 @@ module aci_input
             end
         end
 
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                dense_pair[ch] <= 1'b0;
+                closing[ch]    <= 1'b0;
+            end else if (ended && frame_on) begin
+                dense_pair[ch] <= is_p2 & count_prev;
+                closing[ch]    <= (is_p2 & count_prev) ? count_pair : count_closing;
+            end
+        end
+
+        // a start that cuts this channel's symbol marks it for the next one, so the mark wins over the end
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                frame_changed[ch] <= 1'b0;
+            end else if (frame_differs) begin
+                frame_changed[ch] <= 1'b1;
+            end else if (ended && frame_on) begin
+                frame_changed[ch] <= 1'b0;
+            end
+        end
+
         // sticky flags
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
diff --git a/rtl/aci_locator_match.sv b/rtl/aci_locator_match.sv
index 3d0ae02..8175f65 100644
--- a/rtl/aci_locator_match.sv
+++ b/rtl/aci_locator_match.sv
@@ -27,6 +27,7 @@ module aci_locator_match #(
     localparam int CONTEXTS = NUM_SLOTS * 4;
     localparam int SLOT_BITS = $clog2(NUM_SLOTS);
     localparam int SLOT_SPAN = 1 << SLOT_BITS;
+    localparam int POWER_MARGIN = 24;
 
     // states added for 1.1 follow the 1.0 ones, so that the 1.0 encodings stand
     typedef enum logic [3:0] {
@@ -42,7 +43,8 @@ module aci_locator_match #(
         MATCH_END,
         SPACING,
         SPACING_CHECK,
-        ASSIGN_CLEAR
+        ASSIGN_CLEAR,
+        ASSIGN_RELEASE
     } state_t;
 
     state_t                 state;
@@ -60,6 +62,7 @@ module aci_locator_match #(
     logic [1:0]             found_class;
     logic [7:0]             found_level;
     logic [18:0]            slot_x;
+    logic [7:0]             slot_level;
     logic                   m1_valid;
     logic [3:0]             m1_index;
     logic [18:0]            m1_position;
@@ -87,6 +90,22 @@ module aci_locator_match #(
     logic                   hit;
     logic                   closer;
     logic                   missed;
+    logic                   stronger;
+    logic                   weaker;
+    logic                   blocking;
+    logic                   replace;
+    logic [SLOT_BITS-1:0]   checked_slot;
+    logic [SLOT_BITS-1:0]   write_slot;
+    logic                   write_any;
+    logic                   close_hit;
+    logic [NUM_SLOTS-1:0]   close_slots;
+    logic [NUM_SLOTS-1:0]   close_next;
+    logic [NUM_SLOTS-1:0]   missed_close;
+    logic [SLOT_SPAN-1:0]   missed_close_read;
+    logic [NUM_SLOTS-1:0]   other_close;
+    logic                   claim;
+    logic [SLOT_BITS-1:0]   claim_slot;
+    logic [SLOT_BITS-1:0]   release_slot;
 
     // reads by a counter see whole powers of two, so no index passes the end
     logic [SLOT_SPAN-1:0]       enable_read;
@@ -97,12 +116,15 @@ module aci_locator_match #(
     logic [NUM_SLOTS-1:0]       channel_miss;
     logic [19*NUM_SLOTS-1:0]    channel_x;
     logic [19*NUM_SLOTS-1:0]    channel_x_q;
+    logic [8*SLOT_SPAN-1:0]     level_read;
+    logic [8*NUM_SLOTS-1:0]     channel_level;
 
     assign enable_read = SLOT_SPAN'(slot_enable);
     assign active_read = SLOT_SPAN'(active);
     assign matched_read = SLOT_SPAN'(slot_matched);
     assign miss_read   = SLOT_SPAN'(channel_miss);
     assign x_read      = (19*SLOT_SPAN)'(channel_x_q);
+    assign level_read  = (8*SLOT_SPAN)'(channel_level);
 
     // the channel's contexts first, by a select that holds still while a window end is processed,
     // then the slot. The positions are read through a register, a cycle late, which the assignment
@@ -114,18 +136,22 @@ module aci_locator_match #(
                 2'd0: begin
                     channel_x[19*s +: 19] = ctx_x_all[19*s +: 19];
                     channel_miss[s]       = miss[s];
+                    channel_level[8*s +: 8] = slot_power_all[8*s +: 8];
                 end
                 2'd1: begin
                     channel_x[19*s +: 19] = ctx_x_all[19*(NUM_SLOTS + s) +: 19];
                     channel_miss[s]       = miss[NUM_SLOTS + s];
+                    channel_level[8*s +: 8] = slot_power_all[8*(NUM_SLOTS + s) +: 8];
                 end
                 2'd2: begin
                     channel_x[19*s +: 19] = ctx_x_all[19*(2*NUM_SLOTS + s) +: 19];
                     channel_miss[s]       = miss[2*NUM_SLOTS + s];
+                    channel_level[8*s +: 8] = slot_power_all[8*(2*NUM_SLOTS + s) +: 8];
                 end
                 default: begin
                     channel_x[19*s +: 19] = ctx_x_all[19*(3*NUM_SLOTS + s) +: 19];
                     channel_miss[s]       = miss[3*NUM_SLOTS + s];
+                    channel_level[8*s +: 8] = slot_power_all[8*(3*NUM_SLOTS + s) +: 8];
                 end
             endcase
         end
@@ -190,6 +216,49 @@ module aci_locator_match #(
     assign closer     = ~found | (distance < found_distance);
     assign missed     = active_read[slot] & ~slot_matched[slot];
 
+    // power test, against the slot whose x and power were read a cycle before
+    assign stronger     = {2'b00, m1_level} > {2'b00, slot_level} + 10'(POWER_MARGIN);
+    assign weaker       = {2'b00, slot_level} > {2'b00, m1_level} + 10'(POWER_MARGIN);
+    assign blocking     = hit & ~stronger;
+    assign replace      = hit & stronger;
+    assign checked_slot = (state == ASSIGN_WRITE) ? SLOT_BITS'(NUM_SLOTS - 1) : slot - 1'b1;
+
+    // the nearest slot that the carrier outweighs, else the lowest free one
+    always_comb begin
+        write_slot = free_slot;
+        write_any  = free_any;
+        if (replace & closer) begin
+            write_slot = checked_slot;
+            write_any  = 1'b1;
+        end else if (found) begin
+            write_slot = found_slot;
+            write_any  = 1'b1;
+        end
+    end
+
+    // outweighed slots within 512 of the carrier
+    assign close_hit         = replace & (distance <= 11'd512);
+    assign close_next        = close_slots | ({NUM_SLOTS{close_hit}} & (NUM_SLOTS'(1) << checked_slot));
+    assign missed_close      = close_next & ~slot_matched;
+    assign missed_close_read = SLOT_SPAN'(missed_close);
+    assign other_close       = close_next & ~(NUM_SLOTS'(1) << write_slot);
+    assign claim             = missed_close != '0;
+
+    // step c leaves the active slots more than 512 apart, so at most two lie within 512 of a carrier. The
+    // nearest missed one is then the nearest slot or else the only other, and a replacement releases at most one
+    always_comb begin
+        claim_slot   = write_slot;
+        release_slot = '0;
+        for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
+            if (missed_close[s] & ~missed_close_read[write_slot]) begin
+                claim_slot = SLOT_BITS'(s);
+            end
+            if (close_slots[s]) begin
+                release_slot = SLOT_BITS'(s);
+            end
+        end
+    end
+
     always_comb begin
         miss_we    = 1'b0;
         miss_value = 1'b0;
@@ -214,12 +283,16 @@ module aci_locator_match #(
                 miss_we = hit;
             end
             ASSIGN_WRITE: begin
-                miss_we    = ~hit;
-                info_we    = ~hit;
-                info_slot  = free_slot;
+                miss_we    = ~blocking & write_any;
+                info_we    = ~blocking & write_any;
+                info_slot  = claim ? claim_slot : write_slot;
                 info_class = m2_class;
                 info_power = m1_level;
             end
+            ASSIGN_RELEASE: begin
+                miss_we   = 1'b1;
+                info_slot = release_slot;
+            end
             default: begin
             end
         endcase
@@ -242,11 +315,13 @@ module aci_locator_match #(
             found_class    <= '0;
             found_level    <= '0;
             slot_x         <= '0;
+            slot_level     <= '0;
             m1_valid       <= 1'b0;
             m2_class       <= '0;
             m1_index       <= '0;
             m1_position    <= '0;
             m1_level       <= '0;
+            close_slots    <= '0;
             done           <= 1'b0;
             lw_valid       <= 1'b0;
             lw_channel     <= '0;
@@ -308,9 +383,10 @@ module aci_locator_match #(
                         end
                     end else begin
                         if (index == 5'd0) begin
-                            slot_x <= x_read[19*read_slot +: 19];
+                            slot_x     <= x_read[19*read_slot +: 19];
+                            slot_level <= level_read[8*read_slot +: 8];
                         end
-                        if (hit & closer) begin
+                        if (hit & ~stronger & ~weaker & closer) begin
                             found          <= 1'b1;
                             found_late     <= 1'b1;
                             found_index    <= m1_index;
@@ -399,17 +475,20 @@ module aci_locator_match #(
                     end
                 end
 
-                // unmatched carriers in list order to the lowest free slot, none within 1024 of an active slot
+                // unmatched carriers in list order, kept out by an active slot within 1024 unless they outweigh it,
+                // to a missed slot within 512 that they outweigh, else the nearest slot they outweigh, else the lowest free one
                 ASSIGN_READ: begin
                     slot        <= '0;
+                    close_slots <= '0;
                     m1_index    <= index[3:0];
                     m1_position <= position[19*index[3:0] +: 19];
                     m1_level    <= level[8*index[3:0] +: 8];
                     state       <= ASSIGN_CHECK;
                 end
 
+                // a carrier can replace an active slot, so the step goes on with no slot free
                 ASSIGN_CHECK: begin
-                    if (~located[m1_index] | ~free_any) begin
+                    if (~located[m1_index]) begin
                         state <= FINISH;
                     end else if (matched[m1_index]) begin
                         index <= index + 5'd1;
@@ -424,9 +503,17 @@ module aci_locator_match #(
                 // The next slot's x and flag load whatever the comparison gives: after a hit, ASSIGN_READ
                 // and FINISH read neither, and m1_valid falls there
                 ASSIGN_CLEAR: begin
-                    slot_x   <= x_read[19*read_slot +: 19];
-                    m1_valid <= active_read[slot];
-                    if (hit) begin
+                    slot_x      <= x_read[19*read_slot +: 19];
+                    slot_level  <= level_read[8*read_slot +: 8];
+                    m1_valid    <= active_read[slot];
+                    close_slots <= close_next;
+                    if (replace & closer) begin
+                        found          <= 1'b1;
+                        found_slot     <= checked_slot;
+                        found_distance <= distance;
+                    end
+                    if (blocking) begin
+                        found <= 1'b0;
                         state <= (index == 5'd16) ? FINISH : ASSIGN_READ;
                     end else begin
                         slot <= last_slot ? '0 : slot + 1'b1;
@@ -436,16 +523,33 @@ module aci_locator_match #(
                     end
                 end
 
+                // a missed slot within 512 is matched in place, with no slot write
                 ASSIGN_WRITE: begin
-                    if (~hit) begin
-                        lw_valid          <= 1'b1;
-                        lw_assign         <= 1'b1;
-                        lw_channel        <= channel;
-                        lw_slot           <= 3'(free_slot);
-                        lw_x              <= m1_position;
-                        active[free_slot] <= 1'b1;
+                    if (~blocking & write_any & ~claim) begin
+                        lw_valid           <= 1'b1;
+                        lw_assign          <= 1'b1;
+                        lw_channel         <= channel;
+                        lw_slot            <= 3'(write_slot);
+                        lw_x               <= m1_position;
+                        active[write_slot] <= 1'b1;
                     end
-                    state <= (index == 5'd16) ? FINISH : ASSIGN_READ;
+                    close_slots <= other_close;
+                    found       <= 1'b0;
+                    if (~blocking & write_any & ~claim & (other_close != '0)) begin
+                        state <= ASSIGN_RELEASE;
+                    end else begin
+                        state <= (index == 5'd16) ? FINISH : ASSIGN_READ;
+                    end
+                end
+
+                // the other slot within 512 of a replacement
+                ASSIGN_RELEASE: begin
+                    lw_valid             <= 1'b1;
+                    lw_release           <= 1'b1;
+                    lw_channel           <= channel;
+                    lw_slot              <= 3'(release_slot);
+                    active[release_slot] <= 1'b0;
+                    state                <= (index == 5'd16) ? FINISH : ASSIGN_READ;
                 end
 
                 FINISH: begin
diff --git a/rtl/aci_pkg.sv b/rtl/aci_pkg.sv
index 071d3c8..dd0b228 100644
--- a/rtl/aci_pkg.sv
+++ b/rtl/aci_pkg.sv
@@ -9,8 +9,9 @@ package aci_pkg;
     // minimum gap between two symbols of one channel, in core clocks
     localparam int G_MIN = 1536;
 
-    // configuration image
-    localparam int CFG_BITS        = 134;
+    // configuration image; the top bit of the frame length sits above the fields of release 1.1,
+    // so that no earlier field moves
+    localparam int CFG_BITS        = 135;
     localparam int CFG_CANCEL      = 0;
     localparam int CFG_WINDOW      = 1;
     localparam int CFG_THRESHOLD   = 17;
@@ -23,6 +24,7 @@ package aci_pkg;
     localparam int CFG_P2_PILOTS   = 73;
     localparam int CFG_LAST        = 86;
     localparam int CFG_LAST_W      = 12;
+    localparam int CFG_FRAME_HIGH  = 134;
 
     // register reset values
     localparam logic        RST_CANCEL     = 1'b1;
@@ -32,14 +34,15 @@ package aci_pkg;
     localparam logic [3:0]  RST_KF         = 4'd4;
     localparam logic [15:0] RST_GUARD      = 16'h4000;
     localparam logic [7:0]  RST_WEIGHT_REF = 8'h40;
-    localparam logic [7:0]  RST_FRAME      = 8'd0;
+    localparam logic [8:0]  RST_FRAME      = 9'd0;
     localparam logic [12:0] RST_P2_PILOTS  = 13'd1000;
     localparam logic [11:0] RST_LAST       = 12'd2720;
 
     // reset image, slot enables above NUM_SLOTS are not used
     localparam logic [CFG_BITS-1:0] CFG_RESET = {
+        RST_FRAME[8],
         RST_LAST, RST_LAST, RST_LAST, RST_LAST,
-        RST_P2_PILOTS, RST_FRAME, RST_WEIGHT_REF, RST_GUARD,
+        RST_P2_PILOTS, RST_FRAME[7:0], RST_WEIGHT_REF, RST_GUARD,
         8'hff, RST_KF, RST_KP, RST_THRESHOLD, RST_WINDOW, RST_CANCEL
     };
 
diff --git a/rtl/aci_ring.sv b/rtl/aci_ring.sv
index abc3147..5337192 100644
--- a/rtl/aci_ring.sv
+++ b/rtl/aci_ring.sv
@@ -45,7 +45,7 @@ module aci_ring
     logic [NUM_SLOTS-1:0] slot_enable;
     logic [15:0]          guard;
     logic [7:0]           weight_ref;
-    logic [7:0]           frame;
+    logic [8:0]           frame;
     logic [12:0]          p2_pilots;
     logic [11:0]          last_carrier [CHANNELS];
 
@@ -174,7 +174,7 @@ module aci_ring
         if (!rst_n) begin
             frame <= RST_FRAME;
         end else begin
-            frame <= frame_data[7:0];
+            frame <= frame_data[8:0];
         end
     end
 
@@ -210,8 +210,9 @@ module aci_ring
     end
 
     assign cfg_ring = {
+        frame[8],
         last_carrier[3], last_carrier[2], last_carrier[1], last_carrier[0],
-        p2_pilots, frame, weight_ref, guard,
+        p2_pilots, frame[7:0], weight_ref, guard,
         8'(slot_enable), loop_gain, threshold, window, control
     };
 
@@ -272,7 +273,7 @@ module aci_ring
             ADDR_SLOT_ENABLE: response_value = frame_write ? 16'(frame_data[NUM_SLOTS-1:0]) : 16'(slot_enable);
             ADDR_GUARD:       response_value = frame_write ? frame_data : guard;
             ADDR_WEIGHT_REF:  response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, weight_ref};
-            ADDR_FRAME:       response_value = frame_write ? {8'd0, frame_data[7:0]} : {8'd0, frame};
+            ADDR_FRAME:       response_value = frame_write ? {7'd0, frame_data[8:0]} : {7'd0, frame};
             ADDR_P2_PILOTS:   response_value = frame_write ? {3'd0, frame_data[12:0]} : {3'd0, p2_pilots};
             ADDR_STATUS:      response_value = status_word;
             default: begin
diff --git a/rtl/aci_slot.sv b/rtl/aci_slot.sv
index 7d0eea3..86a5e7f 100644
--- a/rtl/aci_slot.sv
+++ b/rtl/aci_slot.sv
@@ -347,7 +347,7 @@ module aci_slot #(
 
         assign ctx_active[ch] = active;
         assign ctx_tracking[ch] = tracking;
-        assign ctx_cancelling[ch] = tracking & near & (settle == 3'd7);
+        assign ctx_cancelling[ch] = tracking & near & (settle == 3'd7) & ~pass;
         assign ctx_pass[ch] = pass;
         assign ctx_near[ch] = near;
         assign ctx_settle[3*ch +: 3] = settle;
diff --git a/rtl/aci_slot_update.sv b/rtl/aci_slot_update.sv
index 0069f69..e1450c3 100644
--- a/rtl/aci_slot_update.sv
+++ b/rtl/aci_slot_update.sv
@@ -223,6 +223,16 @@ module aci_slot_update (
         end
     endfunction
 
+    function automatic logic signed [17:0] floor_margin(input logic signed [15:0] value);
+        if (value < 0) begin
+            floor_margin = -18'sd3;
+        end else if (value != 0) begin
+            floor_margin = 18'sd3;
+        end else begin
+            floor_margin = 18'sd0;
+        end
+    endfunction
+
     // 16 msb(x) + four bits below the msb, x < 128
     function automatic logic [6:0] log_small(input logic [6:0] value);
         logic [2:0] top;
@@ -435,6 +445,11 @@ module aci_slot_update (
         end
     end
 
+    // the scaler's operand and shift choices follow step, decoded a step ahead
+    logic scale_product;
+    logic scale_im;
+    logic scale_turn;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             busy <= 1'b0;
@@ -442,16 +457,25 @@ module aci_slot_update (
             abort <= 1'b0;
             step <= 5'd0;
             channel <= 2'd0;
+            scale_product <= 1'b0;
+            scale_im <= 1'b0;
+            scale_turn <= 1'b0;
         end else if (start) begin
             busy <= start_loop | start_fine;
             fine <= start_fine;
             abort <= cancel_valid && (cancel_channel == select);
             step <= 5'd0;
             channel <= select;
+            scale_product <= 1'b0;
+            scale_im <= 1'b0;
+            scale_turn <= 1'b0;
         end else if (busy) begin
             busy <= !last_step;
             abort <= abort || (cancel_valid && (cancel_channel == channel));
             step <= step + 5'd1;
+            scale_product <= (step == 5'd2) || (step == 5'd3);
+            scale_im <= step == 5'd5;
+            scale_turn <= step == 5'd9;
         end
     end
 
@@ -499,6 +523,7 @@ module aci_slot_update (
     logic               nonzero;
     logic               keep;
     logic               steady;
+    logic               strike;
     logic               flip;
     logic               inserted;
     logic signed [2:0]  vote_work;
@@ -546,15 +571,25 @@ module aci_slot_update (
         end
     end
 
-    // sat16((v <<< 13) >>> amount), shared by the amplitude and position steps
+    // sat16((v <<< 13) >>> amount), shared by the amplitude, guard and position steps
+    logic signed [33:0] product;
     logic signed [33:0] scale_value;
     logic [5:0]         scale_amount;
     logic signed [46:0] scale_wide;
     logic signed [46:0] scale_shifted;
     logic signed [15:0] scale_result;
 
-    assign scale_value = (step == 5'd5) ? acc_im : acc_re;
-    assign scale_amount = (step == 5'd10) ? shift_turn : shift_gradient;
+    // the slot's own fit at steps 3 and 4 is scaled straight from the product
+    always_comb begin
+        if (scale_product) begin
+            scale_value = product;
+        end else if (scale_im) begin
+            scale_value = acc_im;
+        end else begin
+            scale_value = acc_re;
+        end
+    end
+    assign scale_amount = scale_turn ? shift_turn : shift_gradient;
     assign scale_wide = {scale_value, 13'd0};
     assign scale_shifted = scale_wide >>> scale_amount;
 
@@ -571,7 +606,6 @@ module aci_slot_update (
     // shared multiplier, product two steps after its operands
     logic signed [15:0] multiply_a;
     logic signed [17:0] multiply_b;
-    logic signed [33:0] product;
     logic signed [17:0] guard_operand;
     logic               guard_alone;
 
@@ -597,9 +631,10 @@ module aci_slot_update (
             pick_second <= step_next == 5'd1;
             pick_guard <= 1'b0;
         end else begin
-            pick_im <= (step_next == 5'd2) || (step_next == 5'd6) || (step_next == 5'd13)
-                       || (step_next == 5'd21) || (step_next == 5'd22);
-            pick_second <= (step_next == 5'd7) || (step_next == 5'd20) || (step_next == 5'd22);
+            pick_im <= (step_next == 5'd2) || (step_next == 5'd5) || (step_next == 5'd6) || (step_next == 5'd9)
+                       || (step_next == 5'd13) || (step_next == 5'd21) || (step_next == 5'd22);
+            pick_second <= (step_next == 5'd4) || (step_next == 5'd7) || (step_next == 5'd9)
+                           || (step_next == 5'd20) || (step_next == 5'd22);
             pick_guard <= (step_next == 5'd12) || (step_next == 5'd13) || (step_next == 5'd14);
         end
     end
@@ -659,6 +694,13 @@ module aci_slot_update (
                     next_to_im = 1'b1;
                     next_negate = 1'b1;
                 end
+                5'd6: begin
+                    next_to_im = 1'b1;
+                    next_restart = 1'b1;
+                end
+                5'd7, 5'd10, 5'd11: begin
+                    next_to_im = 1'b1;
+                end
                 5'd8, 5'd16: begin
                     next_negate = 1'b1;
                 end
@@ -706,6 +748,8 @@ module aci_slot_update (
             addend = product >>> 12;
         end else if (!fine && ((step == 5'd3) || (step == 5'd4))) begin
             addend = {product[33:3], 3'd0};
+        end else if (!fine && ((step == 5'd10) || (step == 5'd11))) begin
+            addend = product <<< 1;
         end else begin
             addend = product;
         end
@@ -858,6 +902,25 @@ module aci_slot_update (
 
     assign take_pos = held | ctx_pass[channel];
 
+    // subtraction guard: a watched slot's vote holds its strikes in a row, and K of them restart
+    // the fine stage, one more than a phase jump alone can give. pass marks a stopped slot, whose
+    // settle counts up from 8 - K over the updates without a strike.
+    logic       watched;
+    logic [2:0] row;
+    logic [2:0] row_last;
+    logic       drop;
+    logic       stopped;
+    logic       skip;
+
+    assign watched = ctx_near[channel] && ((settle == 3'd7) || ctx_pass[channel]);
+    assign row = vote;
+    assign row_last = (kp <= 4'd1) ? 3'd2 : ((kp == 4'd2) ? 3'd3 : 3'd6);
+    assign drop = strike && (row == row_last);
+    assign stopped = gradient && (ctx_pass[channel] || (strike && (row == 3'd1)));
+
+    // near is set in the fine stage only after a restart, and a quiet placement then ends no pass
+    assign skip = quiet && ctx_near[channel];
+
     always_ff @(posedge engine_clk) begin
         // residuals of the nearest pilots for the fine stage's sign test, or the amplitude
         if (start && start_fine) begin
@@ -884,25 +947,36 @@ module aci_slot_update (
             acc_im <= {g_im[29], g_im, 3'd0};
         end
 
-        // amplitude step from the fitted sums
+        // A E scaled like the amplitude step, for the guard, with 3 sgn(A) to make up for the floors
+        if (!fine && step == 5'd3) begin
+            b_second <= 18'(scale_result) + floor_margin(a_re);
+        end
+
         if (!fine && step == 5'd4) begin
-            b_first <= gradient ? 18'(scale_result) : 18'sd0;
+            b_first <= 18'(scale_result) + floor_margin(a_im);
         end
 
+        // amplitude step from the fitted sums
         if (!fine && step == 5'd5) begin
-            b_second <= gradient ? 18'(scale_result) : 18'sd0;
+            b_first <= gradient ? 18'(scale_result) : 18'sd0;
         end
 
         if (!fine && step == 5'd6) begin
+            b_second <= gradient ? 18'(scale_result) : 18'sd0;
             acc_re <= 34'sd0;
         end
 
-        // A1 moves to the b operands once the cross products have their operands
-        if (!fine && step == 5'd7) begin
+        // A1 moves to the b operands once the guard's products have their operands
+        if (!fine && step == 5'd9) begin
             b_first <= 18'(saturate_sum(a_re, b_first[15:0]));
             b_second <= 18'(saturate_sum(a_im, b_second[15:0]));
         end
 
+        // acc_im holds Re(A* (2 dA + A E scaled)), below 0 when the subtraction raised the residual
+        if (!fine && step == 5'd12) begin
+            strike <= watched && gradient && acc_im[33];
+        end
+
         // position step and its limits, then X in two parts for the phase step
         if (!fine && step == 5'd10) begin
             a_re <= (gradient && nonzero) ? scale_result : 16'sd0;
@@ -996,6 +1070,43 @@ module aci_slot_update (
         end
     end
 
+    // Two-cycle paths. channel reaches a_re only in the fine stage's spacing (step 7), the
+    // position step (11) and the centre carrier's share (12); scale_turn, shift_turn and
+    // shift_gradient reach b_first and b_second only through the scaler at steps 3 to 6, and
+    // shift_gradient loads only at step 0; right reaches b_first only at
+    // the fine stage's step 7; channel reaches the multiplier's first stage only through GUARD,
+    // which it takes at steps 12 to 14 (pick_guard, cleared by a start), and sure and near_new
+    // only at the fine stage's steps 6 and 10. Each such load comes at least two edges after its source last
+    // changed (channel changes only on a start, which sets step to 0), and the constraints of
+    // the functional mode give these paths two cycles. These assertions check it on every edge.
+    always_ff @(posedge clk) begin
+        if (rst_n && (start || busy)) begin
+            if (fine ? (step == 5'd7) : ((step == 5'd11) || (step == 5'd12))) begin
+                assert (channel == $past(channel))
+                    else $error("update: a_re loads from the channel's context on the edge after channel changed");
+            end
+            if (!fine && (step >= 5'd3) && (step <= 5'd6)) begin
+                assert ((scale_turn == $past(scale_turn)) && (shift_turn == $past(shift_turn))
+                        && (shift_gradient == $past(shift_gradient)))
+                    else $error("update: b_first or b_second loads from the scaler on the edge after its shift choice changed");
+            end
+            if (fine && (step == 5'd7)) begin
+                assert (right == $past(right))
+                    else $error("update: b_first loads the interpolation step on the edge after right changed");
+            end
+            // the fine stage's sure and near_new load from the channel's context at its steps 6 and 10
+            if (fine && ((step == 5'd6) || (step == 5'd10))) begin
+                assert (channel == $past(channel))
+                    else $error("update: sure or near_new loads from the channel's context on the edge after channel changed");
+            end
+            // the multiplier takes the channel's GUARD only while pick_guard is set, never on a start's next edge
+            if (pick_guard) begin
+                assert (channel == $past(channel))
+                    else $error("update: the multiplier takes the channel's GUARD on the edge after channel changed");
+            end
+        end
+    end
+
     // write back, the entries at each merge and the rest at the end
     logic write_state;
     logic write_entries;
@@ -1024,29 +1135,53 @@ module aci_slot_update (
         if (!fine) begin
             wb_position = x_work;
         end
-        if (!fine && gradient && settle != 3'd7) begin
+        if (!fine && gradient && settle != 3'd7 && !ctx_pass[channel]) begin
             wb_settle = steady ? settle + 3'd1 : 3'd0;
         end
         if (!fine && !gradient && complete_bank[channel]) begin
             wb_settle = 3'd0;
+            wb_pass = 1'b0;
+        end
+        if (!fine && stopped && strike) begin
+            wb_settle = 3'd7 - row_last;
+            wb_pass = 1'b1;
+        end
+        if (!fine && stopped && !strike) begin
+            wb_settle = settle + 3'd1;
+            wb_pass = settle != 3'd6;
         end
         if (fine) begin
             wb_tracking = 1'b0;
             wb_vote = vote_work;
         end
         if (fine && step == FINE_LAST) begin
-            wb_position = x_work;
             wb_vote = 3'sd0;
         end
-        if (fine && step == FINE_LAST && take_pos) begin
+        if (fine && step == FINE_LAST && !skip) begin
+            wb_position = x_work;
+        end
+        if (fine && step == FINE_LAST && !skip && take_pos) begin
             wb_placed = x_work[24:6];
             wb_tracking = 1'b1;
+            wb_pass = 1'b0;
             wb_near = near_new;
             wb_settle = 3'd0;
         end
-        if (fine && step == FINE_LAST && !take_pos) begin
+        if (fine && step == FINE_LAST && !skip && !take_pos) begin
             wb_pass = 1'b1;
         end
+        if (!fine && complete_bank[channel]) begin
+            wb_vote = strike ? row + 3'd1 : 3'd0;
+        end
+        if (!fine && drop) begin
+            wb_a_re = 16'sd0;
+            wb_a_im = 16'sd0;
+            wb_tracking = 1'b0;
+            wb_pass = 1'b0;
+            wb_settle = 3'd0;
+            wb_near = 1'b1;
+            wb_vote = 3'sd0;
+        end
     end
 
 endmodule
