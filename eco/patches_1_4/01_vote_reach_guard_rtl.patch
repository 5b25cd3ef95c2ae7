diff --git a/rtl/aci_slot.sv b/rtl/aci_slot.sv
index 86a5e7f..738be35 100644
--- a/rtl/aci_slot.sv
+++ b/rtl/aci_slot.sv
@@ -133,6 +133,7 @@ module aci_slot #(
     logic [23:0] held_distance;
     logic [43:0] held_power;
     logic [51:0] held_residual;
+    logic [1:0]  held_opposite;
 
     aci_slot_fine u_fine (
         .clk                (clk),
@@ -150,7 +151,8 @@ module aci_slot #(
         .held_valid         (held_valid),
         .held_distance      (held_distance),
         .held_power         (held_power),
-        .held_residual         (held_residual)
+        .held_residual         (held_residual),
+        .held_opposite      (held_opposite)
     );
 
     // fine stage and loop update once per symbol
@@ -190,6 +192,7 @@ module aci_slot #(
         .held_distance      (held_distance),
         .held_power         (held_power),
         .held_residual         (held_residual),
+        .held_opposite      (held_opposite),
         .noise_all          (noise_all),
         .last_all           (last_all),
         .ctx_active         (ctx_active),
diff --git a/rtl/aci_slot_fine.sv b/rtl/aci_slot_fine.sv
index e0533e9..fbf844b 100644
--- a/rtl/aci_slot_fine.sv
+++ b/rtl/aci_slot_fine.sv
@@ -18,7 +18,8 @@ module aci_slot_fine (
     output logic [3:0]  held_valid,
     output logic [23:0] held_distance,
     output logic [43:0] held_power,
-    output logic [51:0] held_residual
+    output logic [51:0] held_residual,
+    output logic [1:0]  held_opposite
 );
 
     // Candidates are kept in the order L0, L1, R0, R1. The distance of each is known with the
@@ -126,6 +127,52 @@ module aci_slot_fine (
         kept <= next_kept;
     end
 
+    // An outer pair is judged as its farther residual arrives, against the kept residual of the
+    // nearer one, so only a flag per side is held. Two residuals in opposite quadrants, as they are
+    // or turned by 45 degrees, lie at least a right angle apart.
+    logic signed [12:0] arriving_re;
+    logic signed [12:0] arriving_im;
+    logic signed [13:0] arriving_sum;
+    logic signed [13:0] arriving_difference;
+    logic [3:0]         arriving_signs;
+    logic [3:0]         left_signs;
+    logic [3:0]         right_signs;
+    logic [3:0]         turned;
+    logic [3:0]         next_turned;
+    logic [1:0]         apart;
+    logic [1:0]         opposite;
+    logic [1:0]         next_opposite;
+
+    assign arriving_re = residual[12:0];
+    assign arriving_im = residual[25:13];
+    assign arriving_sum = 14'(arriving_re) + 14'(arriving_im);
+    assign arriving_difference = 14'(arriving_im) - 14'(arriving_re);
+    assign arriving_signs = {arriving_difference[13], arriving_sum[13], arriving_im[12], arriving_re[12]};
+    assign left_signs = {turned[1:0], kept[25], kept[12]} ^ arriving_signs;
+    assign right_signs = {turned[3:2], kept[51], kept[38]} ^ arriving_signs;
+    assign apart[0] = (left_signs[1:0] == 2'b11) || (left_signs[3:2] == 2'b11);
+    assign apart[1] = (right_signs[1:0] == 2'b11) || (right_signs[3:2] == 2'b11);
+
+    always_comb begin
+        next_turned = turned;
+        next_opposite = opposite;
+        if (route_delay[11] == TO_LEFT) begin
+            next_turned[1:0] = arriving_signs[3:2];
+            next_opposite[0] = apart[0];
+        end else if (route_delay[11] == TO_R0) begin
+            next_turned[3:2] = arriving_signs[3:2];
+        end else if (route_delay[11] == TO_R1) begin
+            next_opposite[1] = apart[1];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (route_delay[11] != TO_NONE) begin
+            turned <= next_turned;
+            opposite <= next_opposite;
+        end
+    end
+
     // powers, three cycles later
     logic [43:0] power;
     logic [43:0] next_power;
@@ -193,6 +240,7 @@ module aci_slot_fine (
 
     always_ff @(posedge held_residual_clk) begin
         held_residual <= next_kept;
+        held_opposite <= next_opposite;
     end
 
     aci_clock_gate u_held_power_gate (
diff --git a/rtl/aci_slot_update.sv b/rtl/aci_slot_update.sv
index 5aaa592..68635a1 100644
--- a/rtl/aci_slot_update.sv
+++ b/rtl/aci_slot_update.sv
@@ -22,6 +22,7 @@ module aci_slot_update (
     input  logic [23:0]        held_distance,
     input  logic [43:0]        held_power,
     input  logic [51:0]        held_residual,
+    input  logic [1:0]         held_opposite,
     input  logic [31:0]        noise_all,
     input  logic [47:0]        last_all,
 
@@ -245,6 +246,23 @@ module aci_slot_update (
         log_small = {top, 4'({value, 4'd0} >> top)};
     endfunction
 
+    // largest offset that sets near for a partner clear of the noise, round(30 2^(k/5))
+    function automatic logic [6:0] partner_reach(input logic [3:0] index);
+        case (index)
+            4'd0: partner_reach = 7'd30;
+            4'd1: partner_reach = 7'd34;
+            4'd2: partner_reach = 7'd40;
+            4'd3: partner_reach = 7'd45;
+            4'd4: partner_reach = 7'd52;
+            4'd5: partner_reach = 7'd60;
+            4'd6: partner_reach = 7'd69;
+            4'd7: partner_reach = 7'd79;
+            4'd8: partner_reach = 7'd91;
+            4'd9: partner_reach = 7'd104;
+            default: partner_reach = 7'd120;
+        endcase
+    endfunction
+
     // power per pilot of an entry, LOG(V(sum)) - LOG(count), at least 0
     function automatic logic [9:0] entry_q(input logic [13:0] entry);
         logic [9:0] log_sum;
@@ -524,6 +542,8 @@ module aci_slot_update (
     logic               keep;
     logic               steady;
     logic               strike;
+    logic [4:0]         own_level;
+    logic               large_strike;
     logic               flip;
     logic               inserted;
     logic signed [2:0]  vote_work;
@@ -533,6 +553,8 @@ module aci_slot_update (
     logic               quiet;
     logic               partner_weak;
     logic               sign_clear;
+    logic               left_clear;
+    logic               right_clear;
     logic               strongest;
     logic               near_new;
     logic [9:0]         q_held [4];
@@ -573,6 +595,21 @@ module aci_slot_update (
         end
     end
 
+    // highest set bit of acc_im, inverted when negative: that of A.V at step 8 and of -D - 1 at step 12
+    logic [33:0] acc_im_folded;
+    logic [5:0]  level;
+
+    assign acc_im_folded = acc_im ^ {34{acc_im[33]}};
+
+    always_comb begin
+        level = 6'd0;
+        for (int i = 1; i < 33; i++) begin
+            if (acc_im_folded[i]) begin
+                level = 6'(i);
+            end
+        end
+    end
+
     // sat16((v <<< 13) >>> amount), shared by the amplitude, guard and position steps
     logic signed [33:0] product;
     logic signed [33:0] scale_value;
@@ -819,11 +856,28 @@ module aci_slot_update (
                        && (held_distance[5:0] == entries[19:14]) && (held_distance[17:12] == entries[59:54]);
     assign vote_start = inserted ? 3'sd0 : vote;
 
+    // An outer pair counts only at an end whose vote can place the tone, so a vote that rests on
+    // it is used at once, with a on its side.
+    logic paired;
+    logic left_outer;
+    logic right_outer;
+    logic between;
+    logic beyond;
+
+    assign paired = (entries[13:11] >= 3'd2) && (entries[53:51] >= 3'd2);
+    assign left_outer = paired && held_valid[1] && left_clear && held_opposite[0]
+                        && (held_distance[11:6] == entries[39:34]) && (held_distance[5:0] == entries[19:14]);
+    assign right_outer = paired && held_valid[3] && right_clear && held_opposite[1]
+                         && (held_distance[17:12] == entries[59:54]) && (held_distance[23:18] == entries[79:74]);
+    assign between = sign_test && acc_re[33];
+    assign beyond = !between && !(left_outer && right_outer) && (sign_test || left_outer || right_outer);
+
+    // one step a symbol, none when its tests disagree
     always_comb begin
         vote_next = vote_start;
-        if (sign_test && acc_re[33] && vote_start != 3'sd3) begin
+        if (between && !left_outer && !right_outer && vote_start != 3'sd3) begin
             vote_next = vote_start + 3'sd1;
-        end else if (sign_test && !acc_re[33] && vote_start != -3'sd3) begin
+        end else if (beyond && vote_start != -3'sd3) begin
             vote_next = vote_start - 3'sd1;
         end
     end
@@ -885,19 +939,42 @@ module aci_slot_update (
     assign q_quarter = (q_a > q_b) ? 8'((q_a - q_b) >> 2) : 8'd0;
     assign j = (q_quarter[7:6] != 2'd0) ? 6'd63 : q_quarter[5:0];
 
-    // One compare against four octaves above the floor serves the residual of L0 at step 1, that
-    // of R0 at step 2 and the partner b at step 7.
+    // One compare against four octaves above the floor serves the residuals of L1, L0, R0 and R1
+    // at steps 0 to 3. The floor is taken at the start, and the powers of L0, R0 and R1 a step
+    // ahead; the held powers settle only by step 0, so L1's is read there directly.
     logic [10:0] clear_power;
     logic [9:0]  clear_level;
     logic        clear_pass;
 
-    assign floor_clear = {2'b00, noise, 1'b0} + 11'd64;
-    assign clear_power = step[1] ? held_power[32:22] : held_power[10:0];
-    assign clear_level = step[2] ? q_b : entry_q({3'd1, clear_power});
+    assign clear_level = entry_q({3'd1, (step == 5'd0) ? held_power[11 +: 11] : clear_power});
     assign clear_pass = {1'b0, clear_level} >= floor_clear;
 
+    // One or two samples of b can move the placement beyond the loop's range, so the offset that
+    // sets near grows by a fifth of an octave for each half octave of b's clearance above the
+    // floor plus 64, and by one step from two samples on. A partner within 3 carriers of a bounds
+    // the move, and from grade 5 on it sets no limit.
+    logic [2:0]  count_b;
+    logic [6:0]  spacing_b;
+    logic [10:0] clearance;
+    logic [8:0]  reach_index;
+    logic        reach_open;
+    logic [7:0]  reach;
+
+    assign count_b = outer ? (right ? right_far[13:11] : left_far[13:11]) : (right ? left_near[13:11] : right_near[13:11]);
+    assign spacing_b = outer ? 7'(spacing_far) : spacing_cross;
+    assign clearance = {1'b0, q_b} - floor_clear;
+    assign reach_index = 9'(clearance[10:3]) + 9'(count_b >= 3'd2);
+    assign reach_open = (reach_index > 9'd10) || ((spacing_b <= 7'd3) && (reach_index >= 9'd5));
+    // the reach settles with outer at step 6, and is taken in two steps, its grade at step 8 and the
+    // offset limit at step 9, so that the placement at step 10 compares a register
+    logic [3:0] grade;
+    logic [7:0] reach_held;
+
+    assign reach = (grade == 4'd11) ? 8'd128 : {1'b0, partner_reach(grade)};
+
     assign offset = quiet ? 12'd0 : product[13:2];
-    assign near_next = !quiet && (offset <= 12'd128) && ((sure && !partner_weak) || offset <= 12'd12) && !band_edge;
+    assign near_next = !quiet && (offset <= 12'd128)
+                       && ((sure && !partner_weak && offset <= 12'(reach_held)) || offset <= 12'd12) && !band_edge;
     assign m = x[24:12];
     assign k_a = right ? 14'(m) + 14'(right_near[19:14]) : 14'(m) - 14'(left_near[19:14]);
     assign upward = right == outer;
@@ -919,8 +996,10 @@ module aci_slot_update (
     assign take_pos = held | ctx_pass[channel];
 
     // subtraction guard: a watched slot's vote holds its strikes in a row, and K of them restart
-    // the fine stage, one more than a phase jump alone can give. Every strike stops the
-    // subtraction, which pass marks, and settle counts up from 8 - K over the updates without one.
+    // the fine stage, one more than a phase jump alone can give. A large strike or one right after
+    // another stops the subtraction, which pass marks, and settle counts up from 8 - K over the
+    // updates without a strike. A single strike above -2^msb(A.V), at most about the slot's own
+    // leakage power, may come from a neighbour's beat and leaves the slot subtracting.
     logic       watched;
     logic [2:0] row;
     logic [2:0] row_last;
@@ -932,7 +1011,7 @@ module aci_slot_update (
     assign row = vote;
     assign row_last = (kp <= 4'd1) ? 3'd2 : ((kp == 4'd2) ? 3'd3 : 3'd6);
     assign drop = strike && (row == row_last);
-    assign stopped = gradient && (ctx_pass[channel] || strike);
+    assign stopped = gradient && (ctx_pass[channel] || (strike && (large_strike || (row != 3'd0))));
 
     // near is set in the fine stage only after a restart, and then only a placement that sets near ends a pass
     assign skip = quiet && ctx_near[channel];
@@ -988,9 +1067,15 @@ module aci_slot_update (
             b_second <= 18'(saturate_sum(a_im, b_second[15:0]));
         end
 
-        // acc_im holds Re(A* (2 dA + A E scaled)), below 0 when the subtraction raised the residual
+        // acc_im holds A.V at step 8 and D = Re(A* (2 dA + V)) at step 12, below 0 when the
+        // subtraction raised the residual. A large strike has D < -2^msb(A.V), so -D - 1 reaches it.
+        if (!fine && step == 5'd8) begin
+            own_level <= 5'(level);
+        end
+
         if (!fine && step == 5'd12) begin
             strike <= watched && gradient && acc_im[33];
+            large_strike <= level >= {1'b0, own_level};
         end
 
         // position step and its limits, then X in two parts for the phase step
@@ -1046,13 +1131,30 @@ module aci_slot_update (
             inserted <= 1'b1;
         end
 
-        // the sign test counts only when both residuals of the symbol stand clear of the noise
+        // a sign test counts only when both residuals of its pair stand clear of the noise
+        if (start) begin
+            floor_clear <= {2'b00, noise_all[8*select +: 8], 1'b0} + 11'd64;
+        end
+
+        if (busy && fine && step == 5'd0) begin
+            left_clear <= clear_pass;
+            clear_power <= held_power[0 +: 11];
+        end
+
         if (fine && step == 5'd1) begin
+            left_clear <= left_clear && clear_pass;
             sign_clear <= clear_pass;
+            clear_power <= held_power[22 +: 11];
         end
 
         if (fine && step == 5'd2) begin
             sign_clear <= sign_clear && clear_pass;
+            right_clear <= clear_pass;
+            clear_power <= held_power[33 +: 11];
+        end
+
+        if (fine && step == 5'd3) begin
+            right_clear <= right_clear && clear_pass;
         end
 
         // the entries hold still after the merges, so their powers are taken once
@@ -1065,7 +1167,13 @@ module aci_slot_update (
         end
 
         if (fine && step == FINE_TEST) begin
-            right <= q_right >= q_left;
+            if (vote_work < 3'sd0 && beyond && right_outer) begin
+                right <= 1'b1;
+            end else if (vote_work < 3'sd0 && beyond && left_outer) begin
+                right <= 1'b0;
+            end else begin
+                right <= q_right >= q_left;
+            end
         end
 
         if (fine && step == 5'd6) begin
@@ -1082,14 +1190,22 @@ module aci_slot_update (
         if (fine && step == 5'd7) begin
             a_re <= outer ? 16'(spacing_far) : 16'(spacing_cross);
             b_first <= 18'(interp_step(j));
-            quiet <= {1'b0, q_b} < {2'b00, noise, 1'b0} + 11'd16;
-            partner_weak <= !clear_pass;
+            quiet <= {1'b0, q_b} < floor_clear - 11'd48;
+            partner_weak <= {1'b0, q_b} < floor_clear;
             strongest <= !((left_near[13:11] != 3'd0 && q_left > q_a)
                            || (left_far[13:11] != 3'd0 && q_left_far > q_a)
                            || (right_near[13:11] != 3'd0 && q_right > q_a)
                            || (right_far[13:11] != 3'd0 && q_right_far > q_a));
         end
 
+        if (fine && step == 5'd8) begin
+            grade <= reach_open ? 4'd11 : reach_index[3:0];
+        end
+
+        if (fine && step == 5'd9) begin
+            reach_held <= reach;
+        end
+
         if (fine && step == 5'd10) begin
             x_work <= {pos, 6'd32};
             near_new <= near_next;
@@ -1099,15 +1215,19 @@ module aci_slot_update (
         end
     end
 
-    // Two-cycle paths. channel reaches a_re only in the fine stage's spacing (step 7), the
-    // position step (11) and the centre carrier's share (12); scale_turn, shift_turn and
-    // shift_gradient reach b_first and b_second only through the scaler at steps 3 to 6, and
-    // shift_gradient loads only at step 0; right reaches b_first only at
-    // the fine stage's step 7; channel reaches the multiplier's first stage only through GUARD,
-    // which it takes at steps 12 to 14 (pick_guard, cleared by a start), and sure and near_new
-    // only at the fine stage's steps 6 and 10. Each such load comes at least two edges after its source last
-    // changed (channel changes only on a start, which sets step to 0), and the constraints of
-    // the functional mode give these paths two cycles. These assertions check it on every edge.
+    // Two-cycle paths. Each load below comes at least two edges after its source last changed
+    // (channel changes only on a start, which sets step to 0), and the constraints of the
+    // functional mode give these paths two cycles; the assertions check it on every edge. channel
+    // reaches a_re only at the fine stage's step 7 and the loop's steps 11 and 12, the multiplier's
+    // first stage only through GUARD at steps 12 to 14 (pick_guard, cleared by a start), sure and
+    // near_new at the fine stage's steps 6 and 10, and vote_work, right, grade and quiet at its
+    // steps 4, 5, 8, and 7 and 10; scale_turn, shift_turn and shift_gradient reach b_first and
+    // b_second only through the scaler at steps 3 to 6. In the fine stage right reaches b_first
+    // and partner_weak at step 7, right, outer, q_held and the floor reach grade at step 8, right
+    // and a context's position reach quiet and near_new at steps 7 and 10, the left entries reach
+    // vote_work, right, quiet, grade and near_new at steps 4, 5, 7, 8 and 10 and the right entries
+    // the last four, and channel and the channel's row reach the context's state only at the
+    // write-back.
     always_ff @(posedge clk) begin
         if (rst_n && (start || busy)) begin
             if (fine ? (step == 5'd7) : ((step == 5'd11) || (step == 5'd12))) begin
@@ -1119,15 +1239,31 @@ module aci_slot_update (
                         && (shift_gradient == $past(shift_gradient)))
                     else $error("update: b_first or b_second loads from the scaler on the edge after its shift choice changed");
             end
-            if (fine && (step == 5'd7)) begin
+            if (fine && ((step == 5'd7) || (step == 5'd10))) begin
                 assert (right == $past(right))
-                    else $error("update: b_first loads the interpolation step on the edge after right changed");
+                    else $error("update: b_first, partner_weak, quiet or near_new loads on the edge after right changed");
+            end
+            // the floor, taken at the start, reaches grade at the fine stage's step 8
+            if (fine && (step == 5'd8)) begin
+                assert (floor_clear == $past(floor_clear))
+                    else $error("update: grade loads on the edge after the floor changed");
             end
             // the fine stage's sure and near_new load from the channel's context at its steps 6 and 10
             if (fine && ((step == 5'd6) || (step == 5'd10))) begin
                 assert (channel == $past(channel))
                     else $error("update: sure or near_new loads from the channel's context on the edge after channel changed");
             end
+            // vote_work, right, grade and quiet load from it at the fine stage's steps 4, 5, 8, and 7 and 10
+            if (fine && ((step == 5'd4) || (step == 5'd5) || (step == 5'd7) || (step == 5'd8) || (step == 5'd10))) begin
+                assert (channel == $past(channel))
+                    else $error("update: vote_work, right, grade or quiet loads from the channel's context on the edge after channel changed");
+            end
+            // grade loads at the fine stage's step 8 from right, outer and q_held
+            if (fine && (step == 5'd8)) begin
+                assert ((right == $past(right)) && (outer == $past(outer)) && (q_held[0] == $past(q_held[0]))
+                        && (q_held[1] == $past(q_held[1])) && (q_held[2] == $past(q_held[2])) && (q_held[3] == $past(q_held[3])))
+                    else $error("update: grade loads on the edge after right, outer or an entry's power changed");
+            end
             // the multiplier takes the channel's GUARD only while pick_guard is set, never on a start's next edge
             if (pick_guard) begin
                 assert (channel == $past(channel))
@@ -1151,6 +1287,28 @@ module aci_slot_update (
     assign write_state = busy && !abort && (fine ? fine_done : (step == LOOP_LAST));
     assign write_entries = busy && !abort && fine && ((step < 5'd4) ? candidate_valid : (step == FINE_LAST));
 
+    // the context's settle and pass take the write-back two or more edges after channel and the
+    // channel's row last changed, and the fine stage's later loads see the channel's entries held
+    logic [3*4-1:0]  vote_prior;
+    logic [80*4-1:0] entries_prior;
+
+    always_ff @(posedge clk) begin
+        vote_prior <= ctx_vote;
+        entries_prior <= ctx_entries;
+        if (rst_n && write_state) begin
+            assert ((channel == $past(channel)) && (vote == vote_prior[3*channel +: 3]))
+                else $error("update: the context's state loads on the edge after channel or its row changed");
+        end
+        if (rst_n && busy && fine && ((step == 5'd4) || (step == 5'd5) || (step == 5'd7) || (step == 5'd8) || (step == 5'd10))) begin
+            assert ((entries[19:0] == entries_prior[80*channel +: 20]) && (entries[39:20] == entries_prior[80*channel + 20 +: 20]))
+                else $error("update: a fine-stage load sees the channel's left entries changed on the edge before");
+        end
+        if (rst_n && busy && fine && ((step == 5'd5) || (step == 5'd7) || (step == 5'd8) || (step == 5'd10))) begin
+            assert (entries[79:40] == entries_prior[80*channel + 40 +: 40])
+                else $error("update: a fine-stage load sees the channel's right entries changed on the edge before");
+        end
+    end
+
     assign wb_channel = channel;
     assign wb_valid = write_state;
     assign wb_left = write_entries && ((step < 5'd2) || (step == FINE_LAST));
