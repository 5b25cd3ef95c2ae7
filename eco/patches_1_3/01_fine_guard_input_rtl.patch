diff --git a/rtl/aci_input.sv b/rtl/aci_input.sv
index ee45ea1..89b0492 100644
--- a/rtl/aci_input.sv
+++ b/rtl/aci_input.sv
@@ -82,6 +82,7 @@ module aci_input
 
     localparam int GAP_W = $clog2(G_MIN);
     localparam logic [GAP_W-1:0] GAP_OLD = GAP_W'(G_MIN - 1);
+    localparam logic [GAP_W-1:0] GAP_CUT = GAP_W'(G_MIN - G_CUT);
 
     // input registers
     logic                 valid_q;
@@ -285,7 +286,8 @@ module aci_input
             cur_scan         <= 1'b0;
             p2_remaining     <= '0;
         end else if (start) begin
-            cur_active       <= ~at_last;
+            // a start at or beyond the last carrier has no further member
+            cur_active       <= carrier_q < start_last;
             cur_channel      <= channel_q;
             cur_expected     <= carrier_q + 1'b1;
             cur_last         <= start_last;
@@ -348,11 +350,14 @@ module aci_input
         assign capture = start & here & start_window_start;
         assign ended   = end_event & (cur_channel == CHANNEL_W'(ch));
 
+        // a cut symbol's slot update starts at the cut, so the next start must keep G_CUT from it
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 gap[ch] <= GAP_OLD;
             end else if (member && here) begin
                 gap[ch] <= '0;
+            end else if (cut_correct && cur_channel == CHANNEL_W'(ch) && gap[ch] >= GAP_CUT) begin
+                gap[ch] <= GAP_CUT;
             end else if (gap[ch] != GAP_OLD) begin
                 gap[ch] <= gap[ch] + 1'b1;
             end
diff --git a/rtl/aci_pkg.sv b/rtl/aci_pkg.sv
index dd0b228..1837af3 100644
--- a/rtl/aci_pkg.sv
+++ b/rtl/aci_pkg.sv
@@ -6,8 +6,10 @@ package aci_pkg;
     localparam int CHANNEL_W = 2;
     localparam int CHANNELS  = 4;
 
-    // minimum gap between two symbols of one channel, in core clocks
+    // minimum gap between two symbols of one channel, and from a cut of a channel's symbol to the
+    // channel's next start, in core clocks
     localparam int G_MIN = 1536;
+    localparam int G_CUT = 256;
 
     // configuration image; the top bit of the frame length sits above the fields of release 1.1,
     // so that no earlier field moves
diff --git a/rtl/aci_slot_update.sv b/rtl/aci_slot_update.sv
index e1450c3..5aaa592 100644
--- a/rtl/aci_slot_update.sv
+++ b/rtl/aci_slot_update.sv
@@ -531,6 +531,8 @@ module aci_slot_update (
     logic               outer;
     logic               sure;
     logic               quiet;
+    logic               partner_weak;
+    logic               sign_clear;
     logic               strongest;
     logic               near_new;
     logic [9:0]         q_held [4];
@@ -813,7 +815,7 @@ module aci_slot_update (
     logic signed [2:0] vote_start;
     logic signed [2:0] vote_next;
 
-    assign sign_test = held_valid[0] && held_valid[2]
+    assign sign_test = held_valid[0] && held_valid[2] && sign_clear
                        && (held_distance[5:0] == entries[19:14]) && (held_distance[17:12] == entries[59:54]);
     assign vote_start = inserted ? 3'sd0 : vote;
 
@@ -846,9 +848,11 @@ module aci_slot_update (
     logic [10:0] score_far;
     logic [10:0] score_cross;
     logic [10:0] score_margin;
+    logic [10:0] floor_clear;
     logic [7:0]  q_quarter;
     logic [5:0]  j;
     logic [11:0] offset;
+    logic        near_next;
     logic [12:0] m;
     logic [13:0] k_a;
     logic        upward;
@@ -881,7 +885,19 @@ module aci_slot_update (
     assign q_quarter = (q_a > q_b) ? 8'((q_a - q_b) >> 2) : 8'd0;
     assign j = (q_quarter[7:6] != 2'd0) ? 6'd63 : q_quarter[5:0];
 
+    // One compare against four octaves above the floor serves the residual of L0 at step 1, that
+    // of R0 at step 2 and the partner b at step 7.
+    logic [10:0] clear_power;
+    logic [9:0]  clear_level;
+    logic        clear_pass;
+
+    assign floor_clear = {2'b00, noise, 1'b0} + 11'd64;
+    assign clear_power = step[1] ? held_power[32:22] : held_power[10:0];
+    assign clear_level = step[2] ? q_b : entry_q({3'd1, clear_power});
+    assign clear_pass = {1'b0, clear_level} >= floor_clear;
+
     assign offset = quiet ? 12'd0 : product[13:2];
+    assign near_next = !quiet && (offset <= 12'd128) && ((sure && !partner_weak) || offset <= 12'd12) && !band_edge;
     assign m = x[24:12];
     assign k_a = right ? 14'(m) + 14'(right_near[19:14]) : 14'(m) - 14'(left_near[19:14]);
     assign upward = right == outer;
@@ -903,8 +919,8 @@ module aci_slot_update (
     assign take_pos = held | ctx_pass[channel];
 
     // subtraction guard: a watched slot's vote holds its strikes in a row, and K of them restart
-    // the fine stage, one more than a phase jump alone can give. pass marks a stopped slot, whose
-    // settle counts up from 8 - K over the updates without a strike.
+    // the fine stage, one more than a phase jump alone can give. Every strike stops the
+    // subtraction, which pass marks, and settle counts up from 8 - K over the updates without one.
     logic       watched;
     logic [2:0] row;
     logic [2:0] row_last;
@@ -916,9 +932,9 @@ module aci_slot_update (
     assign row = vote;
     assign row_last = (kp <= 4'd1) ? 3'd2 : ((kp == 4'd2) ? 3'd3 : 3'd6);
     assign drop = strike && (row == row_last);
-    assign stopped = gradient && (ctx_pass[channel] || (strike && (row == 3'd1)));
+    assign stopped = gradient && (ctx_pass[channel] || strike);
 
-    // near is set in the fine stage only after a restart, and a quiet placement then ends no pass
+    // near is set in the fine stage only after a restart, and then only a placement that sets near ends a pass
     assign skip = quiet && ctx_near[channel];
 
     always_ff @(posedge engine_clk) begin
@@ -1030,6 +1046,15 @@ module aci_slot_update (
             inserted <= 1'b1;
         end
 
+        // the sign test counts only when both residuals of the symbol stand clear of the noise
+        if (fine && step == 5'd1) begin
+            sign_clear <= clear_pass;
+        end
+
+        if (fine && step == 5'd2) begin
+            sign_clear <= sign_clear && clear_pass;
+        end
+
         // the entries hold still after the merges, so their powers are taken once
         if (fine && step == 5'd4) begin
             vote_work <= vote_next;
@@ -1058,6 +1083,7 @@ module aci_slot_update (
             a_re <= outer ? 16'(spacing_far) : 16'(spacing_cross);
             b_first <= 18'(interp_step(j));
             quiet <= {1'b0, q_b} < {2'b00, noise, 1'b0} + 11'd16;
+            partner_weak <= !clear_pass;
             strongest <= !((left_near[13:11] != 3'd0 && q_left > q_a)
                            || (left_far[13:11] != 3'd0 && q_left_far > q_a)
                            || (right_near[13:11] != 3'd0 && q_right > q_a)
@@ -1066,7 +1092,10 @@ module aci_slot_update (
 
         if (fine && step == 5'd10) begin
             x_work <= {pos, 6'd32};
-            near_new <= !quiet && (offset <= 12'd128) && (sure || offset <= 12'd12) && !band_edge;
+            near_new <= near_next;
+            // a restarted slot ends no pass with a placement that sets no near; quiet, read next only by
+            // skip, marks it
+            quiet <= quiet || (ctx_near[channel] && !near_next);
         end
     end
 
@@ -1104,6 +1133,12 @@ module aci_slot_update (
                 assert (channel == $past(channel))
                     else $error("update: the multiplier takes the channel's GUARD on the edge after channel changed");
             end
+            // a_re, a_im, x_work and flip load from the channel's position and place only from the
+            // job's step 7 on, and only the locator, whose write aborts the job, changes them meanwhile
+            if (busy && !abort && (step != 5'd0)) begin
+                assert ((x == $past(x)) && (x_placed == $past(x_placed)))
+                    else $error("update: the channel's position or place changed during its job");
+            end
         end
     end
 
