diff --git a/rtl/aci_slot.sv b/rtl/aci_slot.sv
index 738be35..4e622bd 100644
--- a/rtl/aci_slot.sv
+++ b/rtl/aci_slot.sv
@@ -48,6 +48,7 @@ module aci_slot #(
 
     logic [3:0]      ctx_pass;
     logic [3:0]      ctx_near;
+    logic [3:0]      ctx_doubt;
     logic [4*3-1:0]  ctx_settle;
     logic [4*3-1:0]  ctx_vote;
     logic [4*25-1:0] ctx_position;
@@ -164,6 +165,7 @@ module aci_slot #(
     logic [18:0]        wb_placed;
     logic               wb_tracking;
     logic               wb_pass;
+    logic               wb_doubt;
     logic [2:0]         wb_settle;
     logic               wb_near;
     logic [2:0]         wb_vote;
@@ -200,6 +202,7 @@ module aci_slot #(
         .ctx_cancelling     (ctx_cancelling),
         .ctx_pass           (ctx_pass),
         .ctx_near           (ctx_near),
+        .ctx_doubt          (ctx_doubt),
         .ctx_settle         (ctx_settle),
         .ctx_vote           (ctx_vote),
         .ctx_position       (ctx_position),
@@ -219,6 +222,7 @@ module aci_slot #(
         .wb_pass            (wb_pass),
         .wb_settle          (wb_settle),
         .wb_near            (wb_near),
+        .wb_doubt           (wb_doubt),
         .wb_vote            (wb_vote),
         .wb_left            (wb_left),
         .wb_right           (wb_right),
@@ -241,6 +245,7 @@ module aci_slot #(
         logic               pass;
         logic [2:0]         settle;
         logic               near;
+        logic               doubt;
         logic [2:0]         vote;
         logic [24:0]        position;
         logic [18:0]        placed;
@@ -269,6 +274,7 @@ module aci_slot #(
                 pass <= 1'b0;
                 settle <= 3'd0;
                 near <= 1'b0;
+                doubt <= 1'b0;
                 vote <= 3'd0;
                 a_re <= 16'sd0;
                 a_im <= 16'sd0;
@@ -278,6 +284,7 @@ module aci_slot #(
                 pass <= 1'b0;
                 settle <= 3'd0;
                 near <= 1'b0;
+                doubt <= 1'b0;
                 vote <= 3'd0;
                 a_re <= 16'sd0;
                 a_im <= 16'sd0;
@@ -286,6 +293,7 @@ module aci_slot #(
                 pass <= wb_pass;
                 settle <= wb_settle;
                 near <= wb_near;
+                doubt <= wb_doubt;
                 vote <= wb_vote;
                 a_re <= wb_a_re;
                 a_im <= wb_a_im;
@@ -353,6 +361,7 @@ module aci_slot #(
         assign ctx_cancelling[ch] = tracking & near & (settle == 3'd7) & ~pass;
         assign ctx_pass[ch] = pass;
         assign ctx_near[ch] = near;
+        assign ctx_doubt[ch] = doubt;
         assign ctx_settle[3*ch +: 3] = settle;
         assign ctx_vote[3*ch +: 3] = vote;
         assign ctx_position[25*ch +: 25] = position;
diff --git a/rtl/aci_slot_update.sv b/rtl/aci_slot_update.sv
index 68635a1..cdeec9f 100644
--- a/rtl/aci_slot_update.sv
+++ b/rtl/aci_slot_update.sv
@@ -31,6 +31,7 @@ module aci_slot_update (
     input  logic [3:0]         ctx_cancelling,
     input  logic [3:0]         ctx_pass,
     input  logic [3:0]         ctx_near,
+    input  logic [3:0]         ctx_doubt,
     input  logic [4*3-1:0]     ctx_settle,
     input  logic [4*3-1:0]     ctx_vote,
     input  logic [4*25-1:0]    ctx_position,
@@ -52,6 +53,7 @@ module aci_slot_update (
     output logic               wb_pass,
     output logic [2:0]         wb_settle,
     output logic               wb_near,
+    output logic               wb_doubt,
     output logic [2:0]         wb_vote,
     output logic               wb_left,
     output logic               wb_right,
@@ -543,7 +545,13 @@ module aci_slot_update (
     logic               steady;
     logic               strike;
     logic [4:0]         own_level;
+    logic [2:0]         own_below;
+    logic [35:0]        strike_bound;
+    logic [32:0]        doubt_bound;
+    logic [32:0]        help_bound;
     logic               large_strike;
+    logic               doubt_work;
+    logic               helps;
     logic               flip;
     logic               inserted;
     logic signed [2:0]  vote_work;
@@ -598,8 +606,15 @@ module aci_slot_update (
     // highest set bit of acc_im, inverted when negative: that of A.V at step 8 and of -D - 1 at step 12
     logic [33:0] acc_im_folded;
     logic [5:0]  level;
+    logic [35:0] folded_low;
 
     assign acc_im_folded = acc_im ^ {34{acc_im[33]}};
+    assign folded_low = {acc_im_folded[32:0], 3'd0};
+
+    // A.V rounded up past its four highest bits, times 8, and the powers of two below it
+    assign strike_bound = 36'(5'd9 + 5'(own_below)) << own_level;
+    assign doubt_bound = 33'd1 << (own_level - 5'd3);
+    assign help_bound = 33'd1 << (own_level - 5'd1);
 
     always_comb begin
         level = 6'd0;
@@ -996,10 +1011,10 @@ module aci_slot_update (
     assign take_pos = held | ctx_pass[channel];
 
     // subtraction guard: a watched slot's vote holds its strikes in a row, and K of them restart
-    // the fine stage, one more than a phase jump alone can give. A large strike or one right after
-    // another stops the subtraction, which pass marks, and settle counts up from 8 - K over the
-    // updates without a strike. A single strike above -2^msb(A.V), at most about the slot's own
-    // leakage power, may come from a neighbour's beat and leaves the slot subtracting.
+    // the fine stage, one more than a phase jump alone can give. A large strike, or any strike
+    // after a doubtful update, stops the subtraction, which pass marks, and settle counts up from
+    // 8 - K over the updates that find it would help. A smaller strike after an update that found
+    // the subtraction helpful may come from a neighbour's beat and leaves the slot subtracting.
     logic       watched;
     logic [2:0] row;
     logic [2:0] row_last;
@@ -1011,7 +1026,7 @@ module aci_slot_update (
     assign row = vote;
     assign row_last = (kp <= 4'd1) ? 3'd2 : ((kp == 4'd2) ? 3'd3 : 3'd6);
     assign drop = strike && (row == row_last);
-    assign stopped = gradient && (ctx_pass[channel] || (strike && (large_strike || (row != 3'd0))));
+    assign stopped = gradient && (ctx_pass[channel] || (strike && (large_strike || ctx_doubt[channel])));
 
     // near is set in the fine stage only after a restart, and then only a placement that sets near ends a pass
     assign skip = quiet && ctx_near[channel];
@@ -1067,15 +1082,27 @@ module aci_slot_update (
             b_second <= 18'(saturate_sum(a_im, b_second[15:0]));
         end
 
-        // acc_im holds A.V at step 8 and D = Re(A* (2 dA + V)) at step 12, below 0 when the
-        // subtraction raised the residual. A large strike has D < -2^msb(A.V), so -D - 1 reaches it.
+        // acc_im holds A.V from step 8 to step 10 and D = Re(A* (2 dA + V)) from step 12 to step 17,
+        // below 0 when the subtraction raised the residual. -D - 1 of a large strike is above A.V at four
+        // bits, D of a doubtful update stays below an eighth of the highest bit of A.V, and D of one that
+        // helps reaches half of it. The three bits of A.V and the three decisions on D load a step after
+        // acc_im settles, as two-cycle paths.
         if (!fine && step == 5'd8) begin
             own_level <= 5'(level);
         end
 
+        if (!fine && step == 5'd9) begin
+            own_below <= folded_low[own_level +: 3];
+        end
+
         if (!fine && step == 5'd12) begin
             strike <= watched && gradient && acc_im[33];
-            large_strike <= level >= {1'b0, own_level};
+        end
+
+        if (!fine && step == 5'd13) begin
+            large_strike <= {acc_im_folded[32:0], 3'd0} >= strike_bound;
+            doubt_work <= watched && gradient && (acc_im[33] || ((own_level >= 5'd4) && (acc_im[32:0] < doubt_bound)));
+            helps <= watched && gradient && !acc_im[33] && ((own_level <= 5'd1) || (acc_im[32:0] >= help_bound));
         end
 
         // position step and its limits, then X in two parts for the phase step
@@ -1269,6 +1296,16 @@ module aci_slot_update (
                 assert (channel == $past(channel))
                     else $error("update: the multiplier takes the channel's GUARD on the edge after channel changed");
             end
+            // own_below loads from A.V at the loop's step 9, and the guard's decisions from D and the
+            // bounds of own_level and own_below at its step 13
+            if (!fine && ((step == 5'd9) || (step == 5'd13))) begin
+                assert (acc_im == $past(acc_im))
+                    else $error("update: the guard loads from acc_im on the edge after it changed");
+            end
+            if (!fine && (step == 5'd13)) begin
+                assert ((own_level == $past(own_level)) && (own_below == $past(own_below)))
+                    else $error("update: the guard's decisions load on the edge after own_level or own_below changed");
+            end
             // a_re, a_im, x_work and flip load from the channel's position and place only from the
             // job's step 7 on, and only the locator, whose write aborts the job, changes them meanwhile
             if (busy && !abort && (step != 5'd0)) begin
@@ -1323,6 +1360,7 @@ module aci_slot_update (
         wb_tracking = 1'b1;
         wb_pass = ctx_pass[channel];
         wb_near = ctx_near[channel];
+        wb_doubt = ctx_doubt[channel];
         wb_settle = settle;
         wb_vote = vote;
         if (!fine) begin
@@ -1335,11 +1373,11 @@ module aci_slot_update (
             wb_settle = 3'd0;
             wb_pass = 1'b0;
         end
-        if (!fine && stopped && strike) begin
+        if (!fine && stopped && (strike || !helps)) begin
             wb_settle = 3'd7 - row_last;
             wb_pass = 1'b1;
         end
-        if (!fine && stopped && !strike) begin
+        if (!fine && stopped && !strike && helps) begin
             wb_settle = settle + 3'd1;
             wb_pass = settle != 3'd6;
         end
@@ -1365,6 +1403,7 @@ module aci_slot_update (
         end
         if (!fine && complete_bank[channel]) begin
             wb_vote = strike ? row + 3'd1 : 3'd0;
+            wb_doubt = doubt_work;
         end
         if (!fine && drop) begin
             wb_a_re = 16'sd0;
