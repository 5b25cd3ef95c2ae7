diff --git a/model/aci_model_pkg.sv b/model/aci_model_pkg.sv
index 4d4c90d..934cab0 100644
--- a/model/aci_model_pkg.sv
+++ b/model/aci_model_pkg.sv
@@ -156,6 +156,7 @@ package aci_model_pkg;
         int reciprocal[64];
         int quarter_sine[65];
         int interpolation[64];
+        int partner_reach[11];
         int attenuation[33];
         int log_sum[32];
         int weight_table[8];
@@ -254,6 +255,9 @@ package aci_model_pkg;
                 ratio = $pow(2.0, -i / 8.0);
                 interpolation[i] = int'(round_away(256.0 * ratio / (1.0 + ratio)));
             end
+            for (int k = 0; k < 11; k++) begin
+                partner_reach[k] = int'(round_away(30.0 * $pow(2.0, k / 5.0)));
+            end
             for (int i = 0; i <= 64; i++) begin
                 quarter_sine[i] = int'(round_away(4096.0 * $sin(2.0 * PI * i / 256.0)));
             end
@@ -669,6 +673,8 @@ package aci_model_pkg;
                                 candidate_valid[s][1] = candidate_valid[s][0];
                                 candidate_dist[s][1] = candidate_dist[s][0];
                                 candidate_power[s][1] = candidate_power[s][0];
+                                candidate_re[s][1] = candidate_re[s][0];
+                                candidate_im[s][1] = candidate_im[s][0];
                                 candidate_valid[s][0] = 1;
                                 candidate_dist[s][0] = -window_distance[s];
                                 candidate_power[s][0] = error_power;
@@ -684,6 +690,8 @@ package aci_model_pkg;
                                 candidate_valid[s][3] = 1;
                                 candidate_dist[s][3] = window_distance[s];
                                 candidate_power[s][3] = error_power;
+                                candidate_re[s][3] = residual_re;
+                                candidate_im[s][3] = residual_im;
                             end
                         end
                     end
@@ -831,6 +839,28 @@ package aci_model_pkg;
             return q < 0 ? 0 : q;
         endfunction
 
+        function bit candidate_clear(int slot, int candidate);
+            return log_q4(bin_value({5'd0, candidate_power[slot][candidate]})) >= 2 * symbol_noise + CLEAR_MARGIN;
+        endfunction
+
+        // residuals of two candidates in opposite quadrants, as they are or turned by 45 degrees, so at
+        // least 90 degrees apart
+        function bit opposite(int slot, int first, int second);
+            int re1;
+            int im1;
+            int re2;
+            int im2;
+            bit plain;
+            bit turned;
+            re1 = candidate_re[slot][first];
+            im1 = candidate_im[slot][first];
+            re2 = candidate_re[slot][second];
+            im2 = candidate_im[slot][second];
+            plain = ((re1 < 0) != (re2 < 0)) && ((im1 < 0) != (im2 < 0));
+            turned = ((re1 + im1 < 0) != (re2 + im2 < 0)) && ((im1 - re1 < 0) != (im2 - re2 < 0));
+            return plain || turned;
+        endfunction
+
         function void fine_stage(int channel, int slot);
             int m;
             int carrier[4];
@@ -846,6 +876,8 @@ package aci_model_pkg;
             bit bracketed;
             bit in_noise;
             bit partner_weak;
+            int reach_index;
+            int reach;
             bit near;
             bit sure;
             bit band_edge;
@@ -853,6 +885,13 @@ package aci_model_pkg;
             int inner;
             int outer_score;
             int inner_score;
+            bit inner_test;
+            bit between;
+            bit paired;
+            bit left_outer;
+            bit right_outer;
+            bit beyond;
+            bit right;
 
             // left entries 0 and 1, right entries 2 and 3, the farther candidate first
             enter_candidate(channel, slot, 0, 1);
@@ -862,19 +901,37 @@ package aci_model_pkg;
 
             // the sign of the two nearest pilots' errors in one symbol tells whether the tone lies between them,
             // once both stand four octaves above the floor, which lies up to 0.9 octave below the noise
-            if (candidate_valid[slot][0] && candidate_valid[slot][2]
-                && candidate_dist[slot][0] == entry_dist[channel][slot][0]
-                && candidate_dist[slot][2] == entry_dist[channel][slot][2]
-                && log_q4(bin_value({5'd0, candidate_power[slot][0]})) >= 2 * symbol_noise + CLEAR_MARGIN
-                && log_q4(bin_value({5'd0, candidate_power[slot][2]})) >= 2 * symbol_noise + CLEAR_MARGIN) begin
-                if (longint'(candidate_re[slot][0]) * candidate_re[slot][2] + longint'(candidate_im[slot][0]) * candidate_im[slot][2] < 0) begin
-                    if (slot_vote[channel][slot] < 3) begin
-                        slot_vote[channel][slot]++;
-                    end
-                end else begin
-                    if (slot_vote[channel][slot] > -3) begin
-                        slot_vote[channel][slot]--;
-                    end
+            inner_test = candidate_valid[slot][0] && candidate_valid[slot][2]
+                         && candidate_dist[slot][0] == entry_dist[channel][slot][0]
+                         && candidate_dist[slot][2] == entry_dist[channel][slot][2]
+                         && candidate_clear(slot, 0) && candidate_clear(slot, 2);
+            between = inner_test && longint'(candidate_re[slot][0]) * candidate_re[slot][2]
+                                    + longint'(candidate_im[slot][0]) * candidate_im[slot][2] < 0;
+
+            // An outer pair whose errors point apart puts the tone between its two pilots, beyond the
+            // nearest one. It counts only once both nearest pilots hold the samples of a placement with
+            // a vote, so that such a vote places the tone at this end, on the pair's side.
+            paired = entry_count[channel][slot][0] >= FINE_COUNT_VOTED && entry_count[channel][slot][2] >= FINE_COUNT_VOTED;
+            left_outer = paired && candidate_valid[slot][1] && candidate_valid[slot][0]
+                         && candidate_dist[slot][1] == entry_dist[channel][slot][1]
+                         && candidate_dist[slot][0] == entry_dist[channel][slot][0]
+                         && candidate_clear(slot, 1) && candidate_clear(slot, 0)
+                         && opposite(slot, 1, 0);
+            right_outer = paired && candidate_valid[slot][2] && candidate_valid[slot][3]
+                          && candidate_dist[slot][2] == entry_dist[channel][slot][2]
+                          && candidate_dist[slot][3] == entry_dist[channel][slot][3]
+                          && candidate_clear(slot, 2) && candidate_clear(slot, 3)
+                          && opposite(slot, 2, 3);
+
+            // one step a symbol, none when its tests disagree
+            beyond = !between && !(left_outer && right_outer) && (inner_test || left_outer || right_outer);
+            if (between && !left_outer && !right_outer) begin
+                if (slot_vote[channel][slot] < 3) begin
+                    slot_vote[channel][slot]++;
+                end
+            end else if (beyond) begin
+                if (slot_vote[channel][slot] > -3) begin
+                    slot_vote[channel][slot]--;
                 end
             end
 
@@ -892,8 +949,15 @@ package aci_model_pkg;
             for (int e = 0; e < 4; e++) begin
                 q[e] = entry_q(channel, slot, e);
             end
-            // scores of the outer and the inner neighbour of the stronger nearest pilot
-            if (q[2] >= q[0]) begin
+            // scores of the outer and the inner neighbour of the stronger nearest pilot, or of the
+            // nearest pilot of an outer pair that this end's vote below 0 rests on
+            right = q[2] >= q[0];
+            if (slot_vote[channel][slot] < 0 && beyond && right_outer) begin
+                right = 1;
+            end else if (slot_vote[channel][slot] < 0 && beyond && left_outer) begin
+                right = 0;
+            end
+            if (right) begin
                 a = 2;
                 outer = 3;
                 inner = 0;
@@ -940,8 +1004,18 @@ package aci_model_pkg;
                 end
             end
 
+            // the noise of one or two samples of b can move the placement by more than the loop's range,
+            // so the offset that sets near grows with b's clearance above the margin and with its count,
+            // and a partner within 3 carriers of a bounds the move
+            reach_index = (q[b] - 2 * symbol_noise - CLEAR_MARGIN) / 8 + (entry_count[channel][slot][b] >= 2 ? 1 : 0);
+            if (partner_weak || reach_index > 10 || (distance <= 3 && reach_index >= 5)) begin
+                reach = 128;
+            end else begin
+                reach = partner_reach[reach_index];
+            end
+
             band_edge = carrier[a] == 0 || carrier[a] == symbol_last;
-            near = offset <= 128 && !in_noise && !band_edge && ((sure && !partner_weak) || offset <= 12);
+            near = offset <= 128 && !in_noise && !band_edge && ((sure && !partner_weak && offset <= reach) || offset <= 12);
 
             // after a restart by the guard near is set, and only a placement that sets near again ends
             // a pass, so a faded tone is placed when it returns
@@ -992,8 +1066,10 @@ package aci_model_pkg;
             longint own_re;
             longint own_im;
             longint removed;
+            longint own;
             bit watched;
             bit strike;
+            bit halt;
             bit restart;
             longint x;
             longint x_next;
@@ -1016,6 +1092,7 @@ package aci_model_pkg;
             step_x = 0;
             watched = slot_near[channel][slot] && (slot_settle[channel][slot] == 7 || slot_pass[channel][slot]);
             strike = 0;
+            halt = 0;
             restart = 0;
             if (complete && energy[slot] != 0) begin
                 // a slot that does not subtract removes the correlation of its own leakage
@@ -1037,12 +1114,17 @@ package aci_model_pkg;
                 next_im = saturate(a_im + step_im, 16);
 
                 // guard: residual power at the pilots that the subtraction removed, scaled like dA,
-                // with 3 sgn(A) in V to make up for the floors of dA and V
+                // with 3 sgn(A) in V to make up for the floors of dA and V. own is the slot's own leakage
+                // power on the same scale. A strike below -2^msb(own), or one right after another, stops
+                // the subtraction at once, and a single smaller one may be a neighbour's beat.
                 if (watched) begin
                     own_re = saturate((a_re * energy[slot]) >>> (n + int'(symbol_config.kp)), 16) + 3 * sign(a_re);
                     own_im = saturate((a_im * energy[slot]) >>> (n + int'(symbol_config.kp)), 16) + 3 * sign(a_im);
+                    own = a_re * own_re + a_im * own_im;
                     removed = a_re * (2 * step_re + own_re) + a_im * (2 * step_im + own_im);
                     strike = removed < 0;
+                    halt = strike && (removed < -(longint'(1) <<< msb(own)) || slot_vote[channel][slot] != 0
+                                      || slot_pass[channel][slot]);
                 end
 
                 // settle counts calm updates in a row, and holds once it reaches 7
@@ -1080,7 +1162,7 @@ package aci_model_pkg;
             end
             slot_x[channel][slot] = int'(x_next);
 
-            // a strike stops the subtraction until K - 1 updates in a row without one, counted in
+            // a halt stops the subtraction until K - 1 updates in a row without a strike, counted in
             // settle, and K strikes in a row start the fine stage again
             if (complete) begin
                 // the row is the 3-bit vote field, so after a KP change that leaves it past K it
@@ -1089,8 +1171,8 @@ package aci_model_pkg;
                 restart = slot_vote[channel][slot] == strike_limit(int'(symbol_config.kp));
                 if (energy[slot] == 0) begin
                     slot_pass[channel][slot] = 0;
-                end else if (slot_pass[channel][slot] || strike) begin
-                    if (strike) begin
+                end else if (slot_pass[channel][slot] || halt) begin
+                    if (halt) begin
                         slot_settle[channel][slot] = 8 - strike_limit(int'(symbol_config.kp));
                     end else begin
                         slot_settle[channel][slot]++;
diff --git a/tb/aci_slot_update_tb.sv b/tb/aci_slot_update_tb.sv
index 57e8306..b68dd8c 100644
--- a/tb/aci_slot_update_tb.sv
+++ b/tb/aci_slot_update_tb.sv
@@ -31,6 +31,8 @@ module aci_slot_update_tb;
         bit       watched;
         bit       gradient;
         bit       strike;
+        bit       large_strike;
+        bit       halt;
         bit       restart;
         bit       flip;
         bit       saturated;
@@ -56,6 +58,10 @@ module aci_slot_update_tb;
     logic signed [29:0] snap_g_im = '0;
     logic [16:0]        snap_e = '0;
     logic [31:0]        noise_all = '0;
+    logic [3:0]         held_valid = '0;
+    logic [23:0]        held_distance = '0;
+    logic [43:0]        held_power = '0;
+    logic [1:0]         held_opposite = '0;
     logic [47:0]        last_all = '0;
 
     // context store of the four channels, written back as the slot does
@@ -104,10 +110,11 @@ module aci_slot_update_tb;
         .snap_g_re          (snap_g_re),
         .snap_g_im          (snap_g_im),
         .snap_e             (snap_e),
-        .held_valid         (4'd0),
-        .held_distance      (24'd0),
-        .held_power         (44'd0),
+        .held_valid         (held_valid),
+        .held_distance      (held_distance),
+        .held_power         (held_power),
         .held_residual      (52'd0),
+        .held_opposite      (held_opposite),
         .noise_all          (noise_all),
         .last_all           (last_all),
         .ctx_active         (ctx_active),
@@ -269,6 +276,7 @@ module aci_slot_update_tb;
         longint  da_im;
         longint  v_re;
         longint  v_im;
+        longint  own;
         longint  a1_re;
         longint  a1_im;
         longint  dx;
@@ -289,6 +297,8 @@ module aci_slot_update_tb;
         u.watched = u.ready || (c.tracking && c.pass);
         u.gradient = 0;
         u.strike = 0;
+        u.large_strike = 0;
+        u.halt = 0;
         u.restart = 0;
         u.flip = 0;
         u.saturated = 0;
@@ -329,6 +339,7 @@ module aci_slot_update_tb;
             v_re = sat16((c.a_re * e) >>> (n + kp)) + 3 * sgn(c.a_re);
             v_im = sat16((c.a_im * e) >>> (n + kp)) + 3 * sgn(c.a_im);
             u.d = c.a_re * (2 * da_re + v_re) + c.a_im * (2 * da_im + v_im);
+            own = c.a_re * v_re + c.a_im * v_im;
             u.d_floored = c.a_re * (2 * da_re + v_re - 3 * sgn(c.a_re)) + c.a_im * (2 * da_im + v_im - 3 * sgn(c.a_im));
             u.d_unrounded = (16.0 * (real'(c.a_re) * real'(gc_re) + real'(c.a_im) * real'(gc_im))
                              + (real'(c.a_re) * real'(c.a_re) + real'(c.a_im) * real'(c.a_im)) * real'(e)) / (2.0 ** (n + kp));
@@ -344,6 +355,8 @@ module aci_slot_update_tb;
             u.saturated = saturates((gc_re <<< 3) >>> (n + kp)) || saturates((gc_im <<< 3) >>> (n + kp))
                           || saturates((c.a_re * e) >>> (n + kp)) || saturates((c.a_im * e) >>> (n + kp));
             u.strike = u.watched && u.d < 0;
+            u.large_strike = u.d < -(64'sd1 <<< msb(own));
+            u.halt = u.strike && (u.large_strike || c.row != 0 || c.pass);
         end else if (complete) begin
             u.next.settle = 0;
             u.next.pass = 0;
@@ -354,9 +367,10 @@ module aci_slot_update_tb;
             u.next.row = u.strike ? (c.row + 1) % 8 : 0;
         end
 
-        // a strike stops the subtraction, held in pass, and settle counts from 8 - K in place of the loop's rule
-        if (u.gradient && u.watched && (c.pass || u.strike)) begin
-            u.next.settle = u.strike ? 8 - strike_limit(kp) : c.settle + 1;
+        // a large strike or a second one in a row stops the subtraction, held in pass, and settle counts
+        // from 8 - K in place of the loop's rule
+        if (u.gradient && u.watched && (c.pass || u.halt)) begin
+            u.next.settle = u.halt ? 8 - strike_limit(kp) : c.settle + 1;
             u.next.pass = u.next.settle != 7;
         end
 
@@ -429,6 +443,7 @@ module aci_slot_update_tb;
     int strikes = 0;
     int restarts = 0;
     int stops = 0;
+    int small_strikes = 0;
     int resumes = 0;
     int unseen_harm = 0;
     int floor_saves = 0;
@@ -557,6 +572,9 @@ module aci_slot_update_tb;
             if (!previous[ch].pass && expected[ch].next.pass) begin
                 stops++;
             end
+            if (expected[ch].strike && !expected[ch].halt) begin
+                small_strikes++;
+            end
             if (previous[ch].pass && expected[ch].next.tracking && expected[ch].next.settle == 7) begin
                 resumes++;
             end
@@ -764,7 +782,7 @@ module aci_slot_update_tb;
     endtask
 
     // directed sequences on one channel
-    typedef enum int {STRIKE, CLEAN, SKIP, CUT, EMPTY_END} step_t;
+    typedef enum int {STRIKE, BEAT, CLEAN, SKIP, CUT, EMPTY_END} step_t;
 
     task automatic fresh_slot(int ch, int kp);
         context_t c;
@@ -781,14 +799,17 @@ module aci_slot_update_tb;
         loop_kp[ch] = kp;
     endtask
 
-    // up to KP 3 a strike is a tone that vanished, which the guard sees there at any level. From KP 4
-    // on a strike pulls A back by a quarter, because a vanished tone's D falls below the margin at a
-    // large KP. A clean end leaves A in place.
+    // Up to KP 3 a strike is a tone that turned over and fell to half, whose D is about -2 A.V. From KP 4
+    // on it pulls A back by a quarter, because such a D falls below the margin at a large KP. Both are
+    // large strikes. A beat is a small strike, whose dA of -5/8 V gives a D of about -A.V / 4. A clean
+    // end leaves A in place.
     task automatic directed_step(int ch, step_t kind);
         context_t c;
         int       n;
         longint   gc_re;
         longint   gc_im;
+        longint   v_re;
+        longint   v_im;
 
         c = read_context(ch);
         for (int k = 0; k < 4; k++) begin
@@ -803,8 +824,13 @@ module aci_slot_update_tb;
         gc_re = 0;
         gc_im = 0;
         if (kind == STRIKE && loop_kp[ch] <= 3) begin
-            gc_re = -((c.a_re * plan_e[ch]) >>> 3);
-            gc_im = -((c.a_im * plan_e[ch]) >>> 3);
+            gc_re = -((3 * c.a_re * plan_e[ch]) >>> 4);
+            gc_im = -((3 * c.a_im * plan_e[ch]) >>> 4);
+        end else if (kind == BEAT) begin
+            v_re = sat16((c.a_re * plan_e[ch]) >>> (n + loop_kp[ch])) + 3 * sgn(c.a_re);
+            v_im = sat16((c.a_im * plan_e[ch]) >>> (n + loop_kp[ch])) + 3 * sgn(c.a_im);
+            gc_re = -sgn(v_re) * ((5 * magnitude(v_re) + 7) >>> 3) <<< (n + loop_kp[ch] - 3);
+            gc_im = -sgn(v_im) * ((5 * magnitude(v_im) + 7) >>> 3) <<< (n + loop_kp[ch] - 3);
         end else if (kind == STRIKE) begin
             gc_re = -((c.a_re <<< (n + loop_kp[ch])) >>> 5);
             gc_im = -((c.a_im <<< (n + loop_kp[ch])) >>> 5);
@@ -812,7 +838,7 @@ module aci_slot_update_tb;
         plan_g_re[ch] = cancelling(c) ? gc_re : gc_re + ((c.a_re * plan_e[ch]) >>> 3);
         plan_g_im[ch] = cancelling(c) ? gc_im : gc_im + ((c.a_im * plan_e[ch]) >>> 3);
         case (kind)
-            STRIKE, CLEAN: plan[ch] = COMPLETE;
+            STRIKE, BEAT, CLEAN: plan[ch] = COMPLETE;
             CUT: plan[ch] = BROKEN;
             EMPTY_END: begin
                 plan[ch] = EMPTY;
@@ -885,6 +911,28 @@ module aci_slot_update_tb;
         placing[ch] = 0;
     endtask
 
+    // a voted side with two samples on each side, a 1 carrier to the left of m and b 5 carriers to its right,
+    // and q_a - q_b of 77, which places the tone 61/64 carrier from a. The floor plus 64 is 144. A partner at
+    // q_b 148 has reach 34 and sets no near, one at q_b 224 sets no limit and sets near.
+    task automatic reach_step(int ch, bit clear);
+        context_t c;
+        c = read_context(ch);
+        c.tracking = 0;
+        c.pass = 0;
+        c.near = 0;
+        c.settle = 0;
+        c.row = 1;
+        c.a_re = 0;
+        c.a_im = 0;
+        c.x = 64'd1000 <<< 12;
+        write_context(ch, c);
+        ctx_entries[80*ch +: 20] = {6'd1, 3'd2, clear ? {5'd14, 6'd52} : {5'd10, 6'd4}};
+        ctx_entries[80*ch + 40 +: 20] = {6'd5, 3'd2, clear ? {5'd10, 6'd0} : {5'd5, 6'd16}};
+        placing[ch] = 1;
+        directed_step(ch, CLEAN);
+        placing[ch] = 0;
+    endtask
+
     task automatic expect_placed(int ch, string name, bit tracking, bit pass, bit near);
         context_t c;
         c = read_context(ch);
@@ -897,6 +945,55 @@ module aci_slot_update_tb;
         end
     endtask
 
+    // A slot at carrier 100 in the fine stage whose symbol brings an outer pair beyond its nearest
+    // pilot on one side, at dist 1 and 3, both far above the noise and apart. The pilot at dist 9 on
+    // the other side holds two weak samples, or two strong ones with a stronger pilot at dist 20
+    // behind it, which would place the tone beyond that side if the powers chose a. With one
+    // sample there, or without apart, no vote forms and the stage waits for four samples.
+    task automatic outer_step(int ch, bit right, bit other_strong, int other_count, bit apart);
+        context_t c;
+        logic [79:0] entries;
+        logic [39:0] near_side;
+        logic [39:0] other_side;
+        c = read_context(ch);
+        c.tracking = 0;
+        c.pass = 0;
+        c.near = 0;
+        c.settle = 0;
+        c.row = 0;
+        c.a_re = 0;
+        c.a_im = 0;
+        c.x = 100 * 4096;
+        write_context(ch, c);
+        near_side = {6'd3, 3'd1, 11'h400, 6'd1, 3'd1, 11'h600};
+        other_side = other_strong ? {6'd20, 3'd2, 11'h500, 6'd9, 3'(other_count), 11'h700}
+                                  : {20'd0, 6'd9, 3'(other_count), 11'h200};
+        entries = right ? {near_side, other_side} : {other_side, near_side};
+        ctx_entries[80*ch +: 80] = entries;
+        held_valid = right ? 4'b1100 : 4'b0011;
+        held_distance = right ? {6'd3, 6'd1, 12'd0} : {12'd0, 6'd3, 6'd1};
+        held_power = right ? {11'h400, 11'h600, 22'd0} : {22'd0, 11'h400, 11'h600};
+        held_opposite = apart ? (right ? 2'b10 : 2'b01) : 2'b00;
+        placing[ch] = 1;
+        directed_step(ch, CLEAN);
+        placing[ch] = 0;
+        held_valid = '0;
+        held_distance = '0;
+        held_power = '0;
+        held_opposite = '0;
+    endtask
+
+    task automatic expect_waiting(int ch, string name);
+        context_t c;
+        c = read_context(ch);
+        directed_checks++;
+        if (c.tracking || c.pass || c.near || c.row != 0 || c.x != 100 * 4096 || ctx_entries[80*ch +: 80] == '0) begin
+            directed_failures++;
+            $display("DIRECTED %s: tracking %0d pass %0d near %0d vote %0d X %0d, expected no placement and vote 0",
+                     name, c.tracking, c.pass, c.near, c.row, c.x);
+        end
+    endtask
+
     task automatic expect_position(int ch, string name, longint x);
         directed_checks++;
         if (read_context(ch).x != x) begin
@@ -1065,6 +1162,58 @@ module aci_slot_update_tb;
             expect_state(ch, {name, ", settled again"}, 0, 1, 1, 0, 7);
         end
 
+        // a single small strike leaves the slot subtracting, and any strike right after it stops the slot
+        for (int kp = 0; kp < 8; kp++) begin
+            int ch;
+            ch = kp % 4;
+            limit = strike_limit(kp);
+
+            name = "small strike";
+            fresh_slot(ch, kp);
+            directed_step(ch, BEAT);
+            expect_state(ch, name, 1, 1, 1, 0, 7);
+            directed_step(ch, CLEAN);
+            expect_state(ch, {name, ", then an update without one"}, 0, 1, 1, 0, 7);
+            directed_step(ch, BEAT);
+            expect_state(ch, {name, " after an update without one"}, 1, 1, 1, 0, 7);
+            directed_step(ch, BEAT);
+            expect_state(ch, "two small strikes in a row", 2, 0, 1, 1, 8 - limit);
+
+            name = "small strike and a large one";
+            fresh_slot(ch, kp);
+            directed_step(ch, BEAT);
+            directed_step(ch, STRIKE);
+            expect_state(ch, name, 2, 0, 1, 1, 8 - limit);
+
+            // a broken and a PASS symbol keep the row, so the strike after them is a second one in a row
+            name = "small strike, broken and PASS symbols, small strike";
+            fresh_slot(ch, kp);
+            directed_step(ch, BEAT);
+            directed_step(ch, CUT);
+            directed_step(ch, SKIP);
+            expect_state(ch, {name, ", before the second strike"}, 1, 1, 1, 0, 7);
+            directed_step(ch, BEAT);
+            expect_state(ch, name, 2, 0, 1, 1, 8 - limit);
+
+            // a stopped slot counts again from 8 - K at any strike
+            name = "small strike on a stopped slot";
+            fresh_slot(ch, kp);
+            directed_step(ch, STRIKE);
+            directed_step(ch, CLEAN);
+            expect_state(ch, {name, ", before it"}, 0, 0, 1, 1, 9 - limit);
+            directed_step(ch, BEAT);
+            expect_state(ch, name, 1, 0, 1, 1, 8 - limit);
+
+            name = $sformatf("%0d small strikes", limit);
+            fresh_slot(ch, kp);
+            for (int k = 1; k < limit; k++) begin
+                directed_step(ch, BEAT);
+            end
+            expect_state(ch, {name, ", one short"}, limit - 1, 0, 1, 1, 8 - limit);
+            directed_step(ch, BEAT);
+            expect_state(ch, name, 0, 0, 0);
+        end
+
         // every placement clears pass, so the placed slot is not taken for a stopped one
         for (int ch = 0; ch < 4; ch++) begin
             name = $sformatf("placement, channel %0d", ch);
@@ -1088,6 +1237,29 @@ module aci_slot_update_tb;
             expect_placed(ch, {name, ", restarted slot, second pass without near"}, 0, 1, 1);
             expect_position(ch, {name, ", restarted slot, second pass without near"}, kept);
 
+            // a partner just clear of the margin cannot confirm an offset of about a carrier
+            reach_step(ch, 0);
+            expect_placed(ch, {name, ", partner just clear of the margin, offset beyond its reach"}, 1, 0, 0);
+            reach_step(ch, 1);
+            expect_placed(ch, {name, ", partner far clear of the margin"}, 1, 0, 1);
+
+            // The outer pair places the tone beyond its nearer pilot, 7/64 carrier towards the farther
+            // one, even where the other side's pilot is the stronger, which leaves the pass
+            // unconfirmed. Without the second sample or without apart nothing is placed.
+            for (int side = 0; side < 2; side++) begin
+                name = $sformatf("outer pair on the %s, channel %0d", side ? "right" : "left", ch);
+                outer_step(ch, side, 0, 2, 1);
+                expect_placed(ch, {name, ", weak pilot across"}, 1, 0, 1);
+                expect_position(ch, {name, ", weak pilot across"}, side ? (101 * 64 + 7) * 64 : (99 * 64 - 7) * 64);
+                outer_step(ch, side, 1, 2, 1);
+                expect_placed(ch, {name, ", stronger pilot across"}, 0, 1, 0);
+                expect_position(ch, {name, ", stronger pilot across"}, side ? (101 * 64 + 7) * 64 : (99 * 64 - 7) * 64);
+                outer_step(ch, side, 0, 1, 1);
+                expect_waiting(ch, {name, ", one sample across"});
+                outer_step(ch, side, 0, 2, 0);
+                expect_waiting(ch, {name, ", not apart"});
+            end
+
             name = $sformatf("restart and placement, channel %0d", ch);
             fresh_slot(ch, 2);
             for (int k = 0; k < 4; k++) begin
@@ -1141,7 +1313,8 @@ module aci_slot_update_tb;
         $display("harm below the margin, not counted: %0d updates; strikes that the floors alone would have counted: %0d",
                  unseen_harm, floor_saves);
         $display("strikes with exact Gc giving D >= 0: %0d; strikes with a saturated term: %0d", gc_rounding, saturated_strikes);
-        $display("stops: %0d; resumed after K - 1 updates without a strike: %0d", stops, resumes);
+        $display("stops: %0d; single small strikes that left the slot subtracting: %0d; resumed after K - 1 updates without a strike: %0d",
+                 stops, small_strikes, resumes);
         passed = mismatches == 0 && late == 0 && guard_faults == 0 && directed_failures == 0 && floor_saves > 0 && restarts > 0
                  && resumes > 0;
         $display("UPDATE UNIT %s seed %0d: %0d updates, %0d mismatches, %0d late, %0d strikes, %0d restarts, %0d strikes with unrounded D >= 0, %0d of %0d directed checks failed",
diff --git a/tb/aci_tb_scenario.sv b/tb/aci_tb_scenario.sv
index ca6715d..3f72e2e 100644
--- a/tb/aci_tb_scenario.sv
+++ b/tb/aci_tb_scenario.sv
@@ -69,6 +69,9 @@ class aci_tb_scenario;
     int continual[$];
     bit own_continual;
 
+    // every symbol of every tone is judged on its own, not only the window after the settling time
+    bit each_symbol;
+
     function new();
         name = "";
         symbols = 1;
@@ -79,6 +82,7 @@ class aci_tb_scenario;
         timeout_us = 2000.0;
         matching_channel = -1;
         own_continual = 0;
+        each_symbol = 0;
         for (int ch = 0; ch < 4; ch++) begin
             last_carrier[ch] = 6816;
             window[ch] = 8;
@@ -267,6 +271,8 @@ class aci_tb_scenario;
                 count = $sscanf(line, "%s %d", key, first);
                 continual.push_back(first);
                 own_continual = 1;
+            end else if (key == "each_symbol") begin
+                each_symbol = 1;
             end else if (key == "reg") begin
                 count = $sscanf(line, "%s %h %h", key, first, second);
                 register_address.push_back(first);
diff --git a/tb/pyrite_aci_tb.sv b/tb/pyrite_aci_tb.sv
index e1c79b8..e6726a1 100644
--- a/tb/pyrite_aci_tb.sv
+++ b/tb/pyrite_aci_tb.sv
@@ -222,6 +222,8 @@ module pyrite_aci_tb;
     localparam real PI = 3.141592653589793;
     // partner leakage over the noise beside a continual pilot: cancelled from 15 dB, tracked up to -3 dB
     localparam real PARTNER_CANCELLED = 31.6;
+    localparam real PARTNER_FAR_CANCELLED = 79.4;
+    localparam real PARTNER_DENSE_CANCELLED = 100.0;
     localparam real PARTNER_TRACKED = 0.5;
 
     typedef enum int {TONE_CANCELLED, TONE_TRACKED, TONE_OPEN, TONE_ON_CARRIER, TONE_CLOSE} tone_kind_t;
@@ -398,6 +400,7 @@ module pyrite_aci_tb;
     function automatic tone_kind_t tone_kind(int tone);
         int  channel;
         int  continual;
+        int  nearest;
         real position;
         real offset;
         real ratio;
@@ -411,8 +414,16 @@ module pyrite_aci_tb;
             || pilot_below(channel, position) < 0 || pilot_above(channel, position) < 0) begin
             return TONE_ON_CARRIER;
         end
+        // under Dx 3 a tone beyond 1/2 carrier of its nearest pilot carrier needs a strong partner across it
         if (scenario.pilot_dx[channel] == 3) begin
-            return TONE_CANCELLED;
+            nearest = position - pilot_below(channel, position) <= pilot_above(channel, position) - position
+                    ? pilot_below(channel, position) : pilot_above(channel, position);
+            ratio = partner_ratio(tone, nearest);
+            offset = nearest > position ? nearest - position : position - nearest;
+            if (offset <= 0.5 || ratio >= PARTNER_DENSE_CANCELLED) begin
+                return TONE_CANCELLED;
+            end
+            return TONE_OPEN;
         end
 
         // beside a continual pilot the partner across the tone decides
@@ -420,7 +431,7 @@ module pyrite_aci_tb;
         if (continual >= 0) begin
             ratio = partner_ratio(tone, continual);
             offset = continual > position ? continual - position : position - continual;
-            if (ratio >= PARTNER_CANCELLED && offset <= 0.75) begin
+            if ((ratio >= PARTNER_CANCELLED && offset <= 0.5) || (ratio >= PARTNER_FAR_CANCELLED && offset <= 0.75)) begin
                 return TONE_CANCELLED;
             end
             if (ratio <= PARTNER_TRACKED && offset >= 0.25) begin
@@ -596,6 +607,12 @@ module pyrite_aci_tb;
                      decibels(residual_before[i] / residual_cells[i]), decibels(residual_after[i] / residual_cells[i]),
                      measured ? ", settled" : "");
         end
+        if (scenario.each_symbol && residual_cells[i] > 0 && residual_after[i] > residual_before[i]
+            && scenario.listed(tone) < 0) begin
+            fail($sformatf("tone at %0.3f of channel %0d: subtraction raised the interference in symbol %0d by %0.2f dB",
+                           scenario.tone_position[tone], scenario.tone_channel[tone], symbol,
+                           decibels(residual_after[i]) - decibels(residual_before[i])));
+        end
         if (increase_first[i] >= 0 && symbol >= increase_first[i]) begin
             increase_before[i] += residual_before[i];
             increase_after[i] += residual_after[i];
diff --git a/tests/cases/review_beat.txt b/tests/cases/review_beat.txt
new file mode 100644
index 0000000..ae2d1d8
--- /dev/null
+++ b/tests/cases/review_beat.txt
@@ -0,0 +1,27 @@
+# A weak tone 23 carriers below a tone ten times stronger on each of channels 0 and 1. The strong
+# tone sits beside the only continual pilot within 60 carriers and cancels first, the weak one
+# appears at symbol 20. The strong tone's leakage beyond the 32 carriers of its slot beats with the
+# weak slot's subtraction and can strike it once, which must not stop a slot that still removes
+# most of its tone's leakage. THRESHOLD at 7 octaves gives each tone its own slot.
+channels 0 1
+symbols 76
+window 0 4
+window 1 4
+last 0 4096
+last 1 4096
+pilots 0 3 4
+pilots 1 3 4
+noise 3.0
+continual 2306
+continual 2624
+tone 0 2306.45 1500 80
+tone 0 2283.45 0 200
+tone 1 2624.45 1500 150
+tone 1 2601.45 0 60
+step 1 20 150
+step 3 20 150
+restarts 0 2281.0 2286.0 0 0
+restarts 1 2599.0 2604.0 0 0
+reg 02 0070
+reg 06 0018
+timeout_us 7000
diff --git a/tests/cases/review_beside_continual.txt b/tests/cases/review_beside_continual.txt
new file mode 100644
index 0000000..4b0a9de
--- /dev/null
+++ b/tests/cases/review_beside_continual.txt
@@ -0,0 +1,27 @@
+# A tone 0.26 carrier above the continual pilot at 3430 under scattered pilots Dx 12, Dy 4, with
+# its partner at 3432 18.3 dB above the noise. The first window places it just below 3430, so seen
+# from the slot's integer position the tone lies beyond the continual pilot, and the scattered
+# pilot at 3420 on the other side gets leakage in the noise. Only the continual pilot and the
+# partner then tell the side, and the tone must be cancelled by 15 dB.
+channels 0 1 2 3
+symbols 60
+window 0 4
+window 1 4
+window 2 4
+window 3 4
+last 0 4096
+last 1 4096
+last 2 4096
+last 3 4096
+pilots 0 12 4
+pilots 1 12 4
+pilots 2 12 4
+pilots 3 12 4
+level 0 316.23
+level 1 316.23
+level 2 316.23
+level 3 316.23
+noise 4.0
+continual 3430
+tone 0 3430.26 348.8 190
+timeout_us 12000
diff --git a/tests/cases/review_r26_margin.txt b/tests/cases/review_r26_margin.txt
new file mode 100644
index 0000000..1c348dd
--- /dev/null
+++ b/tests/cases/review_r26_margin.txt
@@ -0,0 +1,59 @@
+# Tones 1.32 carriers below the only continual pilot within 40 carriers, under scattered pilots
+# Dx 12, Dy 4, where the pilot across each tone, 5.68 carriers away, gets leakage 9.9 dB over the
+# noise. One or two samples of that partner pass the clear margin, and its noise can move the
+# placement by more than 3/8 carrier. Such a placement must not set near, so no symbol of any tone
+# may have more interference with subtraction than without. Channel 2 also holds a tone 1/2 carrier
+# above a continual pilot, with its partner 17 dB over the noise, which is cancelled.
+channels 0 1 2 3
+symbols 60
+window 0 4
+window 1 4
+window 2 4
+window 3 4
+last 0 4096
+last 1 4096
+last 2 4096
+last 3 4096
+pilots 0 12 4
+pilots 1 12 4
+pilots 2 12 4
+pilots 3 12 4
+level 0 316.23
+level 1 316.23
+level 2 316.23
+level 3 316.23
+noise 4.0
+continual 835
+continual 955
+continual 1075
+continual 1195
+continual 1315
+continual 1435
+continual 1555
+continual 1675
+continual 1795
+continual 1915
+continual 2035
+continual 2155
+continual 2275
+continual 2395
+continual 2515
+continual 3955
+tone 2 833.68 373.7 0
+tone 0 953.68 373.7 67
+tone 1 1073.68 373.7 134
+tone 3 1193.68 373.7 201
+tone 2 1313.68 373.7 268
+tone 0 1433.68 373.7 335
+tone 1 1553.68 373.7 42
+tone 3 1673.68 373.7 109
+tone 2 1793.68 373.7 176
+tone 0 1913.68 373.7 243
+tone 1 2033.68 373.7 310
+tone 3 2153.68 373.7 17
+tone 0 2273.68 373.7 84
+tone 1 2393.68 373.7 151
+tone 3 2513.68 373.7 218
+tone 2 3955.50 566.2 90
+each_symbol
+timeout_us 12000
