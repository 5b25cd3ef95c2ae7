diff --git a/model/aci_model_pkg.sv b/model/aci_model_pkg.sv
index 181055c..4d4c90d 100644
--- a/model/aci_model_pkg.sv
+++ b/model/aci_model_pkg.sv
@@ -48,6 +48,7 @@ package aci_model_pkg;
     localparam int LATENCY = 12;
     localparam int RELEASE_EDGES = 4;
     localparam int GAP_MIN = 1536;
+    localparam int GAP_CUT = 256;
     localparam int LIST_SIZE = 16;
     localparam int MATCH_DISTANCE = 1024;
     localparam int SPACING_DISTANCE = 512;
@@ -58,6 +59,7 @@ package aci_model_pkg;
     localparam int FINE_COUNT_VOTED = 2;
     localparam int SETTLE_STEP = 32;
     localparam int SIDE_MARGIN = 8;
+    localparam int CLEAR_MARGIN = 64;
     localparam real PI = 3.14159265358979323846;
 
     // rounding half away from zero
@@ -194,6 +196,7 @@ package aci_model_pkg;
         // per channel
         bit gap_old[4];
         longint last_member_edge[4];
+        longint cut_edge[4];
         int window_count[4];
         int window_length[4];
         int window_last[4];
@@ -381,6 +384,7 @@ package aci_model_pkg;
             for (int ch = 0; ch < 4; ch++) begin
                 gap_old[ch] = 1;
                 last_member_edge[ch] = 0;
+                cut_edge[ch] = -longint'(GAP_CUT);
                 window_count[ch] = 0;
                 window_length[ch] = window_symbols(core_config, ch);
                 window_last[ch] = last_carrier(core_config, ch);
@@ -453,6 +457,9 @@ package aci_model_pkg;
             carrier = int'(in_cell.carrier);
             if (in_cell.symbol_start) begin
                 own_cut = symbol_open && symbol_channel == channel;
+                if (symbol_open && !symbol_pass) begin
+                    cut_edge[symbol_channel] = edge_count;
+                end
                 if (symbol_open) begin
                     end_symbol(0);
                 end
@@ -471,11 +478,13 @@ package aci_model_pkg;
             return passed(in_cell);
         endfunction
 
-        // a start that cuts its own channel's open symbol ends that symbol now, so its gap is zero
+        // A start that cuts its own channel's open symbol ends that symbol now, so its gap is zero.
+        // The slot update of a cut symbol starts at the cut, so the channel's next start keeps GAP_CUT from it.
         function void start_symbol(int channel, int carrier, bit own_cut);
             bit early;
             int new_last;
-            early = own_cut || (!gap_old[channel] && (edge_count - last_member_edge[channel] < longint'(GAP_MIN)));
+            early = own_cut || (!gap_old[channel] && (edge_count - last_member_edge[channel] < longint'(GAP_MIN)))
+                    || edge_count - cut_edge[channel] < longint'(GAP_CUT);
             symbol_open = 1;
             symbol_channel = channel;
 
@@ -524,6 +533,8 @@ package aci_model_pkg;
                 noise_held[channel] = noise[channel];
             end
             symbol_last = window_last[channel];
+            // a start at or beyond the last carrier is a symbol of that one cell
+            symbol_open = carrier < symbol_last;
             symbol_noise = noise_held[channel];
             symbol_table_valid = table_valid[channel];
         endfunction
@@ -834,6 +845,8 @@ package aci_model_pkg;
             bit strongest;
             bit bracketed;
             bit in_noise;
+            bit partner_weak;
+            bit near;
             bit sure;
             bit band_edge;
             int outer;
@@ -847,10 +860,13 @@ package aci_model_pkg;
             enter_candidate(channel, slot, 2, 3);
             enter_candidate(channel, slot, 2, 2);
 
-            // the sign of the two nearest pilots' errors in one symbol tells whether the tone lies between them
+            // the sign of the two nearest pilots' errors in one symbol tells whether the tone lies between them,
+            // once both stand four octaves above the floor, which lies up to 0.9 octave below the noise
             if (candidate_valid[slot][0] && candidate_valid[slot][2]
                 && candidate_dist[slot][0] == entry_dist[channel][slot][0]
-                && candidate_dist[slot][2] == entry_dist[channel][slot][2]) begin
+                && candidate_dist[slot][2] == entry_dist[channel][slot][2]
+                && log_q4(bin_value({5'd0, candidate_power[slot][0]})) >= 2 * symbol_noise + CLEAR_MARGIN
+                && log_q4(bin_value({5'd0, candidate_power[slot][2]})) >= 2 * symbol_noise + CLEAR_MARGIN) begin
                 if (longint'(candidate_re[slot][0]) * candidate_re[slot][2] + longint'(candidate_im[slot][0]) * candidate_im[slot][2] < 0) begin
                     if (slot_vote[channel][slot] < 3) begin
                         slot_vote[channel][slot]++;
@@ -910,6 +926,8 @@ package aci_model_pkg;
 
             // a neighbour within an octave of the noise floor says nothing of the side, so the tone goes to a
             in_noise = q[b] < 2 * symbol_noise + 16;
+            // below the clear margin noise can move the placement by its whole offset
+            partner_weak = q[b] < 2 * symbol_noise + CLEAR_MARGIN;
             if (in_noise) begin
                 offset = 0;
             end
@@ -922,9 +940,12 @@ package aci_model_pkg;
                 end
             end
 
-            // after a restart by the guard near is set, and a partner in the noise then ends no pass,
-            // so a faded tone is placed when it returns
-            if (in_noise && slot_near[channel][slot]) begin
+            band_edge = carrier[a] == 0 || carrier[a] == symbol_last;
+            near = offset <= 128 && !in_noise && !band_edge && ((sure && !partner_weak) || offset <= 12);
+
+            // after a restart by the guard near is set, and only a placement that sets near again ends
+            // a pass, so a faded tone is placed when it returns
+            if (slot_near[channel][slot] && !near) begin
                 clear_entries(channel, slot);
                 return;
             end
@@ -948,8 +969,7 @@ package aci_model_pkg;
                 slot_pass[channel][slot] = 0;
                 slot_x[channel][slot] = position << 6;
                 slot_xf[channel][slot] = position;
-                band_edge = carrier[a] == 0 || carrier[a] == symbol_last;
-                slot_near[channel][slot] = offset <= 128 && !in_noise && !band_edge && (sure || offset <= 12);
+                slot_near[channel][slot] = near;
                 slot_settle[channel][slot] = 0;
             end else begin
                 slot_x[channel][slot] = position << 6;
@@ -1060,14 +1080,16 @@ package aci_model_pkg;
             end
             slot_x[channel][slot] = int'(x_next);
 
-            // the second strike in a row stops the subtraction until K - 1 updates in a row without
-            // one, counted in settle, and K strikes in a row start the fine stage again
+            // a strike stops the subtraction until K - 1 updates in a row without one, counted in
+            // settle, and K strikes in a row start the fine stage again
             if (complete) begin
-                slot_vote[channel][slot] = strike ? slot_vote[channel][slot] + 1 : 0;
+                // the row is the 3-bit vote field, so after a KP change that leaves it past K it
+                // wraps to 0 at the eighth strike
+                slot_vote[channel][slot] = strike ? (slot_vote[channel][slot] + 1) % 8 : 0;
                 restart = slot_vote[channel][slot] == strike_limit(int'(symbol_config.kp));
                 if (energy[slot] == 0) begin
                     slot_pass[channel][slot] = 0;
-                end else if (slot_pass[channel][slot] || slot_vote[channel][slot] == 2) begin
+                end else if (slot_pass[channel][slot] || strike) begin
                     if (strike) begin
                         slot_settle[channel][slot] = 8 - strike_limit(int'(symbol_config.kp));
                     end else begin
diff --git a/tb/aci_slot_update_tb.sv b/tb/aci_slot_update_tb.sv
index bbb0241..57e8306 100644
--- a/tb/aci_slot_update_tb.sv
+++ b/tb/aci_slot_update_tb.sv
@@ -351,11 +351,11 @@ module aci_slot_update_tb;
 
         // the row of strikes: complete ends set it, broken ones keep it
         if (complete) begin
-            u.next.row = u.strike ? c.row + 1 : 0;
+            u.next.row = u.strike ? (c.row + 1) % 8 : 0;
         end
 
-        // the stop is held in pass and settle counts from 8 - K in place of the loop's rule
-        if (u.gradient && u.watched && (c.pass || u.next.row == 2)) begin
+        // a strike stops the subtraction, held in pass, and settle counts from 8 - K in place of the loop's rule
+        if (u.gradient && u.watched && (c.pass || u.strike)) begin
             u.next.settle = u.strike ? 8 - strike_limit(kp) : c.settle + 1;
             u.next.pass = u.next.settle != 7;
         end
@@ -861,8 +861,10 @@ module aci_slot_update_tb;
 
     // a slot in the fine stage with four samples of a strong pilot on each side, at vote 0 and far above the
     // noise, which places the tone at the next complete end. A stronger farther pilot on the left makes the
-    // placement unconfirmed, so the stage runs once more unless pass is already 1.
-    task automatic place_step(int ch, bit pass, bit near, bit confirmed);
+    // placement unconfirmed, so the stage runs once more unless pass is already 1. Two equal pilots leave the
+    // side unsure and place midway, 96/64 carrier from a, which sets no near; a right pilot 200 below the left
+    // one places within 3/64 carrier of it, which does.
+    task automatic place_step(int ch, bit pass, bit near, bit confirmed, bit sets_near);
         context_t c;
         c = read_context(ch);
         c.tracking = 0;
@@ -874,7 +876,7 @@ module aci_slot_update_tb;
         c.a_im = 0;
         write_context(ch, c);
         ctx_entries[80*ch +: 20] = {6'd1, 3'd4, 11'h600};
-        ctx_entries[80*ch + 40 +: 20] = {6'd2, 3'd4, 11'h600};
+        ctx_entries[80*ch + 40 +: 20] = {6'd2, 3'd4, sets_near ? 11'h2e0 : 11'h600};
         if (!confirmed) begin
             ctx_entries[80*ch + 20 +: 20] = {6'd3, 3'd4, 11'h700};
         end
@@ -883,20 +885,30 @@ module aci_slot_update_tb;
         placing[ch] = 0;
     endtask
 
-    task automatic expect_placed(int ch, string name, bit tracking, bit pass);
+    task automatic expect_placed(int ch, string name, bit tracking, bit pass, bit near);
         context_t c;
         c = read_context(ch);
         directed_checks++;
-        if (c.tracking != tracking || c.pass != pass || c.row != 0 || c.settle != 0 || ctx_entries[80*ch +: 80] != '0) begin
+        if (c.tracking != tracking || c.pass != pass || c.near != near || c.row != 0 || c.settle != 0
+            || ctx_entries[80*ch +: 80] != '0) begin
             directed_failures++;
-            $display("DIRECTED %s: tracking %0d pass %0d vote %0d settle %0d entries %0h, expected tracking %0d pass %0d vote 0 settle 0 entries 0",
-                     name, c.tracking, c.pass, c.row, c.settle, ctx_entries[80*ch +: 80], tracking, pass);
+            $display("DIRECTED %s: tracking %0d pass %0d near %0d vote %0d settle %0d entries %0h, expected tracking %0d pass %0d near %0d vote 0 settle 0 entries 0",
+                     name, c.tracking, c.pass, c.near, c.row, c.settle, ctx_entries[80*ch +: 80], tracking, pass, near);
+        end
+    endtask
+
+    task automatic expect_position(int ch, string name, longint x);
+        directed_checks++;
+        if (read_context(ch).x != x) begin
+            directed_failures++;
+            $display("DIRECTED %s: X %0d, expected %0d", name, read_context(ch).x, x);
         end
     endtask
 
     task automatic directed_sequences();
         string name;
         int    limit;
+        longint kept;
 
         foreach (loop_kp[k]) begin
             loop_kp[k] = 2;
@@ -910,9 +922,9 @@ module aci_slot_update_tb;
                 name = $sformatf("strike, PASS, strike, channel %0d", ch);
                 fresh_slot(ch, kp);
                 directed_step(ch, STRIKE);
-                expect_state(ch, {name, " after the first strike"}, 1, 1, 1, 0, 7);
+                expect_state(ch, {name, " after the first strike"}, 1, 0, 1, 1, 1);
                 directed_step(ch, SKIP);
-                expect_state(ch, {name, " after the PASS symbol"}, 1, 1, 1, 0, 7);
+                expect_state(ch, {name, " after the PASS symbol"}, 1, 0, 1, 1, 1);
                 directed_step(ch, STRIKE);
                 expect_state(ch, name, 2, 0, 1, 1, 1);
 
@@ -920,17 +932,18 @@ module aci_slot_update_tb;
                 fresh_slot(ch, kp);
                 directed_step(ch, STRIKE);
                 directed_step(ch, CUT);
-                expect_state(ch, {name, " after the broken symbol"}, 1, 1, 1, 0, 7);
+                expect_state(ch, {name, " after the broken symbol"}, 1, 0, 1, 1, 1);
                 directed_step(ch, STRIKE);
                 expect_state(ch, name, 2, 0, 1, 1, 1);
 
+                // the update without a strike clears the row but not the stop
                 name = $sformatf("strike, clean update, strike, channel %0d", ch);
                 fresh_slot(ch, kp);
                 directed_step(ch, STRIKE);
                 directed_step(ch, CLEAN);
-                expect_state(ch, {name, " after the clean update"}, 0, 1, 1, 0, 7);
+                expect_state(ch, {name, " after the clean update"}, 0, 0, 1, 1, 2);
                 directed_step(ch, STRIKE);
-                expect_state(ch, name, 1, 1, 1, 0, 7);
+                expect_state(ch, name, 1, 0, 1, 1, 1);
 
                 // E = 0 clears the row and settle, so the slot counts again only once it is ready
                 name = $sformatf("strike, E = 0 update, strike, channel %0d", ch);
@@ -945,7 +958,7 @@ module aci_slot_update_tb;
                 end
                 expect_state(ch, {name, " after settling again"}, 0, 1, 1, 0, 7);
                 directed_step(ch, STRIKE);
-                expect_state(ch, {name, " once ready"}, 1, 1, 1, 0, 7);
+                expect_state(ch, {name, " once ready"}, 1, 0, 1, 1, 1);
             end
         end
 
@@ -959,7 +972,7 @@ module aci_slot_update_tb;
             fresh_slot(ch, kp);
             for (int k = 1; k < limit; k++) begin
                 directed_step(ch, STRIKE);
-                expect_state(ch, $sformatf("%s, after strike %0d", name, k), k, k < 2, 1, k >= 2, k < 2 ? 7 : 8 - limit);
+                expect_state(ch, $sformatf("%s, after strike %0d", name, k), k, 0, 1, 1, 8 - limit);
             end
             directed_step(ch, STRIKE);
             expect_state(ch, name, 0, 0, 0);
@@ -1006,7 +1019,7 @@ module aci_slot_update_tb;
                 expect_state(ch, $sformatf("%s, after update %0d", name, k), 0, k == limit - 1, 1, k != limit - 1, 8 - limit + k);
             end
             directed_step(ch, STRIKE);
-            expect_state(ch, {name, ", strike once resumed"}, 1, 1, 1, 0, 7);
+            expect_state(ch, {name, ", strike once resumed"}, 1, 0, 1, 1, 8 - limit);
 
             // a strike before the count is done puts it back to 8 - K
             name = $sformatf("stop, strike after %0d of %0d updates without one", limit - 2, limit - 1);
@@ -1055,14 +1068,25 @@ module aci_slot_update_tb;
         // every placement clears pass, so the placed slot is not taken for a stopped one
         for (int ch = 0; ch < 4; ch++) begin
             name = $sformatf("placement, channel %0d", ch);
-            place_step(ch, 1, 0, 1);
-            expect_placed(ch, {name, ", second pass"}, 1, 0);
-            place_step(ch, 1, 1, 0);
-            expect_placed(ch, {name, ", second pass of a restarted slot, unconfirmed"}, 1, 0);
-            place_step(ch, 0, 1, 1);
-            expect_placed(ch, {name, ", confirmed first pass of a restarted slot"}, 1, 0);
-            place_step(ch, 0, 1, 0);
-            expect_placed(ch, {name, ", unconfirmed first pass of a restarted slot"}, 0, 1);
+            place_step(ch, 1, 0, 1, 0);
+            expect_placed(ch, {name, ", second pass"}, 1, 0, 0);
+            place_step(ch, 0, 0, 1, 0);
+            expect_placed(ch, {name, ", confirmed first pass, no near"}, 1, 0, 0);
+            place_step(ch, 1, 1, 0, 1);
+            expect_placed(ch, {name, ", second pass of a restarted slot, unconfirmed"}, 1, 0, 1);
+            place_step(ch, 0, 1, 1, 1);
+            expect_placed(ch, {name, ", confirmed first pass of a restarted slot"}, 1, 0, 1);
+            place_step(ch, 0, 1, 0, 1);
+            expect_placed(ch, {name, ", unconfirmed first pass of a restarted slot"}, 0, 1, 1);
+
+            // a restarted slot whose placement would not set near keeps X, pass and tracking and samples again
+            kept = read_context(ch).x;
+            place_step(ch, 0, 1, 1, 0);
+            expect_placed(ch, {name, ", restarted slot, confirmed first pass without near"}, 0, 0, 1);
+            expect_position(ch, {name, ", restarted slot, confirmed first pass without near"}, kept);
+            place_step(ch, 1, 1, 1, 0);
+            expect_placed(ch, {name, ", restarted slot, second pass without near"}, 0, 1, 1);
+            expect_position(ch, {name, ", restarted slot, second pass without near"}, kept);
 
             name = $sformatf("restart and placement, channel %0d", ch);
             fresh_slot(ch, 2);
@@ -1070,8 +1094,8 @@ module aci_slot_update_tb;
                 directed_step(ch, STRIKE);
             end
             expect_state(ch, name, 0, 0, 0);
-            place_step(ch, read_context(ch).pass, read_context(ch).near, 1);
-            expect_placed(ch, name, 1, 0);
+            place_step(ch, read_context(ch).pass, read_context(ch).near, 1, 1);
+            expect_placed(ch, name, 1, 0, 1);
         end
     endtask
 
diff --git a/tb/aci_tb_scenario.sv b/tb/aci_tb_scenario.sv
index 757f8ba..ca6715d 100644
--- a/tb/aci_tb_scenario.sv
+++ b/tb/aci_tb_scenario.sv
@@ -67,6 +67,7 @@ class aci_tb_scenario;
     int  restart_most[$];
 
     int continual[$];
+    bit own_continual;
 
     function new();
         name = "";
@@ -77,6 +78,7 @@ class aci_tb_scenario;
         drop = 0.0;
         timeout_us = 2000.0;
         matching_channel = -1;
+        own_continual = 0;
         for (int ch = 0; ch < 4; ch++) begin
             last_carrier[ch] = 6816;
             window[ch] = 8;
@@ -260,6 +262,11 @@ class aci_tb_scenario;
                 restart_high.push_back(amplitude);
                 restart_fewest.push_back(second);
                 restart_most.push_back(third);
+            end else if (key == "continual") begin
+                // one carrier a line, in place of the common list
+                count = $sscanf(line, "%s %d", key, first);
+                continual.push_back(first);
+                own_continual = 1;
             end else if (key == "reg") begin
                 count = $sscanf(line, "%s %h %h", key, first, second);
                 register_address.push_back(first);
@@ -335,6 +342,9 @@ class aci_tb_scenario;
         int count;
         int carrier;
 
+        if (own_continual) begin
+            return 1;
+        end
         file = $fopen(path, "r");
         if (file == 0) begin
             $display("scenario: cannot open %s", path);
diff --git a/tb/pyrite_aci_tb.sv b/tb/pyrite_aci_tb.sv
index 0d557a4..e1c79b8 100644
--- a/tb/pyrite_aci_tb.sv
+++ b/tb/pyrite_aci_tb.sv
@@ -7,6 +7,7 @@ module pyrite_aci_tb;
 
     localparam logic [3:0] RING_NODE = 4'h3;
     localparam int         G_MIN = 1536;
+    localparam int         G_CUT = 256;
     localparam int         LOCATOR_CYCLES = 1500;
     localparam real        SETTLE_NS = 2500.0;
     localparam real        RING_PERIOD = 50.006;
@@ -218,6 +219,10 @@ module pyrite_aci_tb;
     localparam int  WINDOW_REACH = 31;
     localparam real CANCEL_GOAL_DB = 15.0;
     localparam real ADDED_LIMIT_DB = 1.0;
+    localparam real PI = 3.141592653589793;
+    // partner leakage over the noise beside a continual pilot: cancelled from 15 dB, tracked up to -3 dB
+    localparam real PARTNER_CANCELLED = 31.6;
+    localparam real PARTNER_TRACKED = 0.5;
 
     typedef enum int {TONE_CANCELLED, TONE_TRACKED, TONE_OPEN, TONE_ON_CARRIER, TONE_CLOSE} tone_kind_t;
 
@@ -361,11 +366,41 @@ module pyrite_aci_tb;
         return 0;
     endfunction
 
+    // the continual pilot nearest the tone within 2 carriers, -1 if there is none
+    function automatic int continual_nearest(int channel, real position);
+        int  nearest;
+        real distance;
+        nearest = -1;
+        for (int k = $rtoi($ceil(position - 2.0)); k <= $rtoi($floor(position + 2.0)); k++) begin
+            distance = k > position ? k - position : position - k;
+            if (k > 0 && k < scenario.last_carrier[channel] && source.continual[k]
+                && (nearest < 0 || distance < (nearest > position ? nearest - position : position - nearest))) begin
+                nearest = k;
+            end
+        end
+        return nearest;
+    endfunction
+
+    // leakage power over the noise power at the nearest pilot across the tone from a carrier
+    function automatic real partner_ratio(int tone, int carrier);
+        int  channel;
+        int  partner;
+        real position;
+        real magnitude;
+        channel = scenario.tone_channel[tone];
+        position = scenario.tone_position[tone];
+        partner = carrier < position ? pilot_above(channel, position) : pilot_below(channel, position);
+        magnitude = scenario.tone_amplitude[tone] * $sin(PI * (position - $floor(position))) / (PI * (partner - position));
+        return magnitude * magnitude / (2.0 * scenario.noise * scenario.noise);
+    endfunction
+
     // the rows of the specification's table of cancellation by pilot pattern
     function automatic tone_kind_t tone_kind(int tone);
         int  channel;
+        int  continual;
         real position;
         real offset;
+        real ratio;
         channel = scenario.tone_channel[tone];
         position = scenario.tone_position[tone];
         offset = position - $floor(position);
@@ -376,9 +411,23 @@ module pyrite_aci_tb;
             || pilot_below(channel, position) < 0 || pilot_above(channel, position) < 0) begin
             return TONE_ON_CARRIER;
         end
-        if (scenario.pilot_dx[channel] == 3 || continual_within(channel, position, 2.0)) begin
+        if (scenario.pilot_dx[channel] == 3) begin
             return TONE_CANCELLED;
         end
+
+        // beside a continual pilot the partner across the tone decides
+        continual = continual_nearest(channel, position);
+        if (continual >= 0) begin
+            ratio = partner_ratio(tone, continual);
+            offset = continual > position ? continual - position : position - continual;
+            if (ratio >= PARTNER_CANCELLED && offset <= 0.75) begin
+                return TONE_CANCELLED;
+            end
+            if (ratio <= PARTNER_TRACKED && offset >= 0.25) begin
+                return TONE_TRACKED;
+            end
+            return TONE_OPEN;
+        end
         if (scenario.pilot_dx[channel] * scenario.pilot_dy[channel] > 64 && !continual_within(channel, position, 32.0)) begin
             return TONE_TRACKED;
         end
@@ -612,7 +661,10 @@ module pyrite_aci_tb;
                 if (distance <= WINDOW_REACH && distance >= -WINDOW_REACH) begin
                     residual_pilot[i] = 1;
                 end
-                continue;
+                // a channel of pilots alone has no data cells, so its pilots are measured instead
+                if (scenario.pilot_dx[channel] != 1 || scenario.pilot_dy[channel] != 1) begin
+                    continue;
+                end
             end
             if (distance > residual_span || distance < -residual_span) begin
                 continue;
@@ -1181,7 +1233,7 @@ module pyrite_aci_tb;
         end
         if (start) begin
             status_event($realtime + SETTLE_NS);
-            tracker_active = 1;
+            tracker_active = carrier < symbol_last[channel];
             tracker_channel = channel;
             tracker_next = carrier + 1;
             last_member_edge[channel] = sample_edge;
@@ -2200,6 +2252,14 @@ module pyrite_aci_tb;
         wait_gap(0, G_MIN);
         send_symbol(0, -1, 0, 0);
 
+        // channel 1 left open and cut by a start of channel 3 20 cycles before its gap ends, so that its
+        // start as the gap ends comes within G_CUT of the cut and is early
+        send_symbol(1, 5);
+        wait_gap(1, G_MIN - 20);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 7, 3);
+        wait_gap(1, G_MIN);
+        send_symbol(1, -1, 0, 0);
+
         // start carriers other than 0, one of them the last carrier itself
         send_symbol(3, -1, 7);
         send_symbol(3, -1, symbol_last[3], 0);
@@ -2213,14 +2273,145 @@ module pyrite_aci_tb;
         send_symbol(2);
         send_symbol(3);
 
+        // Starts of channel 0 beyond its last carrier, each with four cells at the next carriers.
+        // Such a symbol ends at its start, so the four are error cells and leave the gap alone,
+        // and a start exactly G_MIN after the second one is not early.
+        for (int j = 1; j <= 21; j += 20) begin
+            wait_gap(0);
+            send_random_cell(1, 1, symbol_last[0] + j, 0, 700);
+            for (int k = 1; k <= 4; k++) begin
+                send_random_cell(1, 0, symbol_last[0] + j + k, 0, 700);
+            end
+        end
+        wait_gap(0, G_MIN);
+        send_symbol(0, -1, 0, 0);
+
         final_checks();
         status = read_status();
         if (status[9:6] !== 4'hf) begin
             fail($sformatf("STATUS %04h: protocol error flags %b, 1111 expected", status, status[9:6]));
         end
-        if (status[10] !== 1'b1 || status[13] !== 1'b1) begin
-            fail($sformatf("STATUS %04h: early flags %b, channels 0 and 3 expected", status, status[13:10]));
+        if (status[10] !== 1'b1 || status[11] !== 1'b1 || status[13] !== 1'b1) begin
+            fail($sformatf("STATUS %04h: early flags %b, channels 0, 1 and 3 expected", status, status[13:10]));
+        end
+    endtask
+
+    // The channel sends the first carriers of a symbol and stops. A start of the cutter at carrier 7,
+    // a passed-through symbol, cuts it lead cycles before the gap from the channel's last cell ends,
+    // and a whole symbol of the channel starts as the gap ends.
+    task automatic send_late_cut(int channel, int cutter, int carriers, int lead);
+        send_symbol(channel, carriers);
+        wait_gap(channel, G_MIN - lead);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 7, cutter);
+        wait_gap(channel, G_MIN);
+        send_symbol(channel, -1, 0, 0);
+    endtask
+
+    // Starts of channels 0, 1 and 3 cut symbols of 2, 0 and 1 in three cycles in a row, and a start of
+    // channel 2 at carrier 7 cuts channel 3 in the next, so that channel 3's update waits behind the
+    // three others. Channel 3's symbol is its start cell alone, so its start at the cut + G_CUT is
+    // still early by G_MIN.
+    task automatic send_queued_cuts();
+        send_symbol(2, 40);
+        wait_gap(0);
+        wait_gap(1);
+        wait_gap(3);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 0, 0);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 0, 1);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 0, 3);
+        send_cell(1, 0, 1, 0, 0, 0, 0, 7, 2);
+        wait_gap(3, G_CUT + 1);
+        send_symbol(3, -1, 0, 0);
+        send_symbol(3);
+    endtask
+
+    // an open symbol of the channel, cut by the channel's own start long after its last cell
+    task automatic send_own_cut(int channel, int first);
+        send_symbol(channel, 100, first);
+        wait_gap(channel);
+        send_symbol(channel, -1, 0, 0);
+        send_symbol(channel);
+    endtask
+
+    function automatic bit channel_cancels(int channel);
+        for (int s = 0; s < num_slots; s++) begin
+            if (slot_active(channel, s) && slot_cancelling(channel, s)) begin
+                return 1;
+            end
+        end
+        return 0;
+    endfunction
+
+    function automatic void expect_early(int channel, bit early);
+        logic [15:0] status;
+        status = read_status();
+        if (status[10 + channel] !== early) begin
+            fail($sformatf("STATUS %04h: early flag of channel %0d is not %0d", status, channel, early));
         end
+    endfunction
+
+    task automatic test_late_cut();
+        int leads[$];
+        startup();
+        configure();
+        monitor_enabled = 1;
+        run_rounds(scenario.symbols);
+
+        // the symbol after a cut subtracts only while the channel's slot cancels
+        final_readout();
+        for (int ch = 0; ch < 4; ch++) begin
+            print_slots(ch);
+            if (!channel_cancels(ch)) begin
+                fail($sformatf("no slot of channel %0d cancels before the cuts", ch));
+            end
+        end
+
+        // A cut soon after the last cell and cuts at G_CUT and beyond, whose next symbols subtract.
+        // The early symbols after shorter leads pass through and leave the slots unrotated, so
+        // they come last.
+        leads = '{G_MIN - 8, G_CUT + 1, G_CUT};
+        foreach (leads[i]) begin
+            send_late_cut(0, 3, 1 + leads[i] % 7, leads[i]);
+        end
+        foreach (leads[i]) begin
+            send_late_cut(3, 2, 1 + leads[i] % 7, leads[i]);
+        end
+        final_readout();
+        for (int ch = 0; ch < 4; ch += 3) begin
+            print_slots(ch);
+            if (!channel_cancels(ch)) begin
+                fail($sformatf("no slot of channel %0d cancels after the cuts at G_CUT and beyond", ch));
+            end
+        end
+        for (int ch = 0; ch < 4; ch++) begin
+            expect_early(ch, 0);
+        end
+
+        // channel 3 cut behind the ends of the three other channels
+        send_queued_cuts();
+        final_readout();
+        for (int ch = 0; ch < 3; ch++) begin
+            expect_early(ch, ch == 2);
+        end
+        expect_early(3, 1);
+
+        // own-channel cuts of a PASS and of a NORMAL symbol are early whatever the gap
+        send_own_cut(1, 5);
+        final_readout();
+        expect_early(1, 1);
+        expect_early(0, 0);
+        send_own_cut(1, 0);
+
+        leads = '{G_CUT - 1, 128};
+        for (int lead = 40; lead >= 1; lead--) begin
+            leads.push_back(lead);
+        end
+        foreach (leads[i]) begin
+            send_late_cut(0, 3, 1 + leads[i] % 7, leads[i]);
+        end
+        send_late_cut(3, 2, 1 + (G_CUT - 1) % 7, G_CUT - 1);
+        final_checks();
+        expect_early(0, 1);
     endtask
 
     task automatic test_core_reset();
@@ -2916,6 +3107,7 @@ module pyrite_aci_tb;
             "ring": test_ring();
             "tracking", "close_tones": test_tracking();
             "random": test_random();
+            "review_late_cut": test_late_cut();
             default: begin
                 if (test_name.len() > 7 && test_name.substr(0, 6) == "review_") begin
                     test_tracking();
diff --git a/tests/cases/review_late_cut.txt b/tests/cases/review_late_cut.txt
new file mode 100644
index 0000000..05f34d4
--- /dev/null
+++ b/tests/cases/review_late_cut.txt
@@ -0,0 +1,24 @@
+# symbols of channels 0 and 3 cut long after their last cell while their slots cancel, each followed
+# by a whole symbol of the channel as the gap from the last cell ends, and channel 3 cut behind the
+# ends of the three other channels. Every carrier is a pilot, so that the slots settle within a few
+# symbols.
+channels 0 1 2 3
+symbols 20
+window 0 2
+window 1 2
+window 2 2
+window 3 2
+last 0 4096
+last 1 4096
+last 2 4096
+last 3 4096
+pilots 0 1 1
+pilots 1 1 1
+pilots 2 1 1
+pilots 3 1 1
+noise 3.0
+tone 0 2052.40 250 0
+tone 1 1500.70 250 90
+tone 2 2600.30 250 45
+tone 3 3100.55 250 180
+timeout_us 12000
diff --git a/tests/cases/review_r26.txt b/tests/cases/review_r26.txt
new file mode 100644
index 0000000..81060da
--- /dev/null
+++ b/tests/cases/review_r26.txt
@@ -0,0 +1,34 @@
+# Tones 0.9 carrier below the only continual pilot within 40 carriers, under scattered pilots
+# Dx 12, Dy 4, where the pilot across each tone gets leakage 3.8 dB under the noise. Noise must
+# neither set the side through the sign test nor pull the placement onto the 1/(1 + g) alias,
+# so each tone is tracked and not subtracted. Channel 3 holds a tone between two continual pilots,
+# which is cancelled.
+channels 0 1 2 3
+symbols 40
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
+continual 465
+continual 1041
+continual 1521
+continual 2401
+continual 2403
+tone 0 464.1 300 0
+tone 1 1040.1 300 120
+tone 2 1520.1 300 240
+tone 3 2401.6 300 60
+timeout_us 8000
diff --git a/tests/cases/review_step_kp1.txt b/tests/cases/review_step_kp1.txt
new file mode 100644
index 0000000..d07c616
--- /dev/null
+++ b/tests/cases/review_step_kp1.txt
@@ -0,0 +1,30 @@
+# every carrier a pilot and a tone beside a continual pilot on each of the four channels, at KP 1
+# (K = 3) and KF 5. Channel 2's tone steps up by 0.3 carrier at symbol 18. Its slot's subtraction
+# raises the residual in symbol 18 by less than the guard's margin and in symbols 19 and 20 by
+# about 4 dB, and the slot must stop subtracting within the reaction time and raise the
+# interference no further after it. The run ends before the slot, placed again, cancels the
+# moved tone. A channel of pilots alone is measured at its pilots.
+channels 0 1 2 3
+symbols 30
+window 0 1
+window 1 1
+window 2 1
+window 3 1
+last 0 4096
+last 1 4096
+last 2 4096
+last 3 4096
+pilots 0 1 1
+pilots 1 1 1
+pilots 2 1 1
+pilots 3 1 1
+noise 3.0
+tone 0 1017.10 300 250
+tone 1 2014.20 300 130
+tone 2 3246.80 280 210
+tone 3 2116.50 280 40
+drift 2 18 18 0.3
+measure 2 18
+reg 03 0051
+reg 06 0018
+timeout_us 8000
diff --git a/tests/cases/review_step_kp3.txt b/tests/cases/review_step_kp3.txt
new file mode 100644
index 0000000..d933189
--- /dev/null
+++ b/tests/cases/review_step_kp3.txt
@@ -0,0 +1,30 @@
+# every carrier a pilot and a tone beside a continual pilot on each of the four channels, at KP 3
+# (K = 7) and KF 4. Channel 2's tone steps up by 0.3 carrier at symbol 16, which turns its phase
+# error by 135 degrees a symbol. With the loop's pull its slot's subtraction then raises the
+# residual in symbols 17, 19 and 20 and lowers it in 18, and the slot must stop subtracting within
+# the reaction time and raise the interference no further after it. A channel of pilots alone is
+# measured at its pilots. The run ends before the slot, placed again, cancels the moved tone.
+channels 0 1 2 3
+symbols 34
+window 0 1
+window 1 1
+window 2 1
+window 3 1
+last 0 4096
+last 1 4096
+last 2 4096
+last 3 4096
+pilots 0 1 1
+pilots 1 1 1
+pilots 2 1 1
+pilots 3 1 1
+noise 3.0
+tone 0 3247.20 350 230
+tone 1 1383.30 350 180
+tone 2 3419.30 380 100
+tone 3 2640.90 350 200
+drift 2 16 16 0.3
+measure 2 16
+reg 03 0043
+reg 06 0018
+timeout_us 8000
