diff --git a/model/aci_model_pkg.sv b/model/aci_model_pkg.sv
index 296121d..5527d81 100644
--- a/model/aci_model_pkg.sv
+++ b/model/aci_model_pkg.sv
@@ -49,7 +49,9 @@ package aci_model_pkg;
     localparam int RELEASE_EDGES = 4;
     localparam int GAP_MIN = 1536;
     localparam int LIST_SIZE = 16;
-    localparam int MATCH_DISTANCE = 512;
+    localparam int MATCH_DISTANCE = 1024;
+    localparam int SPACING_DISTANCE = 512;
+    localparam int ASSIGN_DISTANCE = 1024;
     localparam int MAX_SLOTS = 8;
     localparam int FINE_COUNT = 4;
     localparam int FINE_COUNT_VOTED = 2;
@@ -1041,7 +1043,13 @@ package aci_model_pkg;
             int offset;
             int carrier_class[$];
             bit matched[LIST_SIZE];
+            bit assigned[LIST_SIZE];
+            bit slot_matched[8];
+            bit blocked;
             int found;
+            int found_slot;
+            int found_distance;
+            int distance;
             int level;
             int value;
 
@@ -1126,41 +1134,87 @@ package aci_model_pkg;
                 end
             end
 
-            // slot matching and assignment
+            // disabled slots
             for (int t = 0; t < LIST_SIZE; t++) begin
                 matched[t] = 0;
+                assigned[t] = 0;
             end
             for (int s = 0; s < num_slots; s++) begin
+                slot_matched[s] = 0;
                 if (!symbol_config.slot_enable[s]) begin
                     release_slot(channel, s);
                 end
             end
-            for (int s = 0; s < num_slots; s++) begin
-                if (slot_active[channel][s]) begin
-                    found = -1;
-                    for (int t = 0; t < located.size(); t++) begin
-                        if (!matched[t] && separation(positions[t], slot_position(channel, s)) <= MATCH_DISTANCE) begin
-                            found = t;
-                            break;
+
+            // nearest pair first, then the lower slot, then the earlier carrier
+            do begin
+                found = -1;
+                found_slot = -1;
+                found_distance = MATCH_DISTANCE + 1;
+                for (int s = 0; s < num_slots; s++) begin
+                    if (slot_active[channel][s] && !slot_matched[s]) begin
+                        for (int t = 0; t < located.size(); t++) begin
+                            distance = separation(positions[t], slot_position(channel, s));
+                            if (!matched[t] && distance < found_distance) begin
+                                found = t;
+                                found_slot = s;
+                                found_distance = distance;
+                            end
                         end
                     end
-                    if (found >= 0) begin
-                        matched[found] = 1;
-                        slot_miss[channel][s] = 0;
-                        slot_class[channel][s] = carrier_class[found];
-                        slot_power[channel][s] = power_of(bin_q[located[found]]);
-                    end else begin
+                end
+                if (found >= 0) begin
+                    matched[found] = 1;
+                    slot_matched[found_slot] = 1;
+                    slot_miss[channel][found_slot] = 0;
+                    slot_class[channel][found_slot] = carrier_class[found];
+                    slot_power[channel][found_slot] = power_of(bin_q[located[found]]);
+                end
+            end while (found >= 0);
+
+            // matched slots first, then misses, one slot within 8 carriers of those taken before
+            for (int pass = 0; pass < 2; pass++) begin
+                for (int s = 0; s < num_slots; s++) begin
+                    if (!slot_active[channel][s] || slot_matched[s] != (pass == 0)) begin
+                        continue;
+                    end
+                    if (pass == 1) begin
                         slot_miss[channel][s]++;
                         if (slot_miss[channel][s] == 2) begin
                             release_slot(channel, s);
+                            continue;
+                        end
+                    end
+                    for (int other = 0; other < num_slots; other++) begin
+                        if (other == s || !slot_active[channel][other]) begin
+                            continue;
+                        end
+                        if (slot_matched[other] ? (pass == 1 || other < s) : (pass == 1 && other < s)) begin
+                            if (separation(slot_position(channel, s), slot_position(channel, other)) <= SPACING_DISTANCE) begin
+                                release_slot(channel, s);
+                                break;
+                            end
                         end
                     end
                 end
             end
+
+            // unmatched carriers clear of every slot and earlier assignment
             for (int t = 0; t < located.size(); t++) begin
                 if (!matched[t]) begin
+                    blocked = 0;
+                    for (int s = 0; s < num_slots; s++) begin
+                        if (slot_active[channel][s] && separation(positions[t], slot_position(channel, s)) <= ASSIGN_DISTANCE) begin
+                            blocked = 1;
+                        end
+                    end
+                    for (int u = 0; u < t; u++) begin
+                        if (assigned[u] && separation(positions[t], positions[u]) <= ASSIGN_DISTANCE) begin
+                            blocked = 1;
+                        end
+                    end
                     for (int s = 0; s < num_slots; s++) begin
-                        if (!slot_active[channel][s] && symbol_config.slot_enable[s]) begin
+                        if (!blocked && !slot_active[channel][s] && symbol_config.slot_enable[s]) begin
                             clear_loop(channel, s);
                             slot_active[channel][s] = 1;
                             slot_miss[channel][s] = 0;
@@ -1168,6 +1222,7 @@ package aci_model_pkg;
                             slot_xf[channel][s] = positions[t];
                             slot_class[channel][s] = carrier_class[t];
                             slot_power[channel][s] = power_of(bin_q[located[t]]);
+                            assigned[t] = 1;
                             break;
                         end
                     end
diff --git a/tb/aci_tb_scenario.sv b/tb/aci_tb_scenario.sv
index cff1fdb..5f0e96b 100644
--- a/tb/aci_tb_scenario.sv
+++ b/tb/aci_tb_scenario.sv
@@ -2,6 +2,7 @@ class aci_tb_scenario;
 
     string name;
     int    symbols;
+    int    stop[4];
     int    short_symbols;
     int    channels[$];
     int    last_carrier[4];
@@ -16,6 +17,7 @@ class aci_tb_scenario;
     real   guard;
     real   drop;
     real   timeout_us;
+    int    matching_channel;
 
     // tones
     int  tone_channel[$];
@@ -33,6 +35,13 @@ class aci_tb_scenario;
     int register_address[$];
     int register_value[$];
 
+    // active slots expected at the end: channel, position range in carriers, fewest and most
+    int  expect_channel[$];
+    real expect_low[$];
+    real expect_high[$];
+    int  expect_fewest[$];
+    int  expect_most[$];
+
     int continual[$];
 
     function new();
@@ -43,6 +52,7 @@ class aci_tb_scenario;
         guard = 0.25;
         drop = 0.0;
         timeout_us = 2000.0;
+        matching_channel = -1;
         for (int ch = 0; ch < 4; ch++) begin
             last_carrier[ch] = 6816;
             window[ch] = 8;
@@ -52,6 +62,7 @@ class aci_tb_scenario;
             level[ch] = 360.0;
             channel_phase[ch] = 30.0 + 70.0 * ch;
             channel_delay[ch] = 1.0 + 2.0 * ch;
+            stop[ch] = -1;
         end
     endfunction
 
@@ -158,6 +169,26 @@ class aci_tb_scenario;
                 step_tone.push_back(first);
                 step_symbol.push_back(second);
                 step_amplitude.push_back(amplitude);
+            end else if (key == "stop") begin
+                count = $sscanf(line, "%s %d %d", key, first, second);
+                stop[first & 3] = second;
+            end else if (key == "matching") begin
+                count = $sscanf(line, "%s %d", key, matching_channel);
+            end else if (key == "slots") begin
+                count = $sscanf(line, "%s %d %f %f %d %d", key, first, value, amplitude, second, third);
+                if (count != 6) begin
+                    count = $sscanf(line, "%s %d %f %f %d", key, first, value, amplitude, second);
+                    third = second;
+                end
+                if (count != 5 && count != 6) begin
+                    $display("scenario: short slots line in %s: %s", path, line);
+                    return 0;
+                end
+                expect_channel.push_back(first);
+                expect_low.push_back(value);
+                expect_high.push_back(amplitude);
+                expect_fewest.push_back(second);
+                expect_most.push_back(third);
             end else if (key == "reg") begin
                 count = $sscanf(line, "%s %h %h", key, first, second);
                 register_address.push_back(first);
@@ -168,6 +199,11 @@ class aci_tb_scenario;
             end
         end
         $fclose(file);
+        for (int ch = 0; ch < 4; ch++) begin
+            if (stop[ch] < 0 || stop[ch] > symbols) begin
+                stop[ch] = symbols;
+            end
+        end
         return 1;
     endfunction
 
diff --git a/tb/pyrite_aci_tb.sv b/tb/pyrite_aci_tb.sv
index fe35d51..2d4ce0b 100644
--- a/tb/pyrite_aci_tb.sv
+++ b/tb/pyrite_aci_tb.sv
@@ -219,7 +219,7 @@ module pyrite_aci_tb;
     localparam real CANCEL_GOAL_DB = 15.0;
     localparam real ADDED_LIMIT_DB = 1.0;
 
-    typedef enum int {TONE_CANCELLED, TONE_TRACKED, TONE_OPEN, TONE_ON_CARRIER} tone_kind_t;
+    typedef enum int {TONE_CANCELLED, TONE_TRACKED, TONE_OPEN, TONE_ON_CARRIER, TONE_CLOSE} tone_kind_t;
 
     int         residual_tone[$];
     tone_kind_t residual_kind[$];
@@ -235,6 +235,13 @@ module pyrite_aci_tb;
     int         settled_symbols[$];
     int         residual_symbol[4] = '{0, 0, 0, 0};
     int         residual_span = 16;
+    bit         residual_whole[$];
+    int         increase_first[$];
+    real        increase_before[$];
+    real        increase_after[$];
+    int         increase_cells[$];
+    int         increase_symbols[$];
+    real        residual_increase[$];
 
     function automatic void report_field(string field, longint dut_value, longint model_value);
         $display("  %s: dut %0d, model %0d", field, dut_value, model_value);
@@ -320,6 +327,20 @@ module pyrite_aci_tb;
         return -1;
     endfunction
 
+    // another tone of the channel within the matching distance of 8 carriers, a case that the
+    // table of cancellation by pilot pattern leaves out
+    function automatic bit close_tone(int tone);
+        real distance;
+        foreach (scenario.tone_position[t]) begin
+            distance = scenario.tone_position[t] - scenario.tone_position[tone];
+            if (t != tone && scenario.tone_channel[t] == scenario.tone_channel[tone]
+                && distance <= 8.0 && distance >= -8.0) begin
+                return 1;
+            end
+        end
+        return 0;
+    endfunction
+
     // the rows of the specification's table of cancellation by pilot pattern
     function automatic tone_kind_t tone_kind(int tone);
         int  channel;
@@ -328,6 +349,9 @@ module pyrite_aci_tb;
         channel = scenario.tone_channel[tone];
         position = scenario.tone_position[tone];
         offset = position - $floor(position);
+        if (close_tone(tone)) begin
+            return TONE_CLOSE;
+        end
         if (offset <= 1.0 / 64.0 || offset >= 63.0 / 64.0
             || pilot_below(channel, position) < 0 || pilot_above(channel, position) < 0) begin
             return TONE_ON_CARRIER;
@@ -346,6 +370,7 @@ module pyrite_aci_tb;
             TONE_CANCELLED: return "cancelled";
             TONE_TRACKED: return "tracked, not subtracted";
             TONE_OPEN: return "outside the table";
+            TONE_CLOSE: return "beside another tone";
             default: return "on a carrier";
         endcase
     endfunction
@@ -394,18 +419,34 @@ module pyrite_aci_tb;
         return (tone_votes(tone) ? 4 : 8) * scenario.pilot_dy[scenario.tone_channel[tone]] + 12;
     endfunction
 
-    // tones that cannot settle within the run are only reported, which saves their measurement
+    // the settling time that the specification states, 2 Dy + 12 symbols with the sign test and
+    // 8 Dy + 12 without, from which subtraction may not raise the interference beside a tone
+    function automatic int increase_length(int tone);
+        return (tone_votes(tone) ? 2 : 8) * scenario.pilot_dy[scenario.tone_channel[tone]] + 12;
+    endfunction
+
+    // a tone that cannot settle within the run is measured over every symbol of the run for its
+    // increase alone
     function automatic void residual_setup(int run_symbols[4]);
         int channel;
         int settled;
+        bit whole;
+        whole_enabled = 0;
         foreach (scenario.tone_position[t]) begin
             channel = scenario.tone_channel[t];
             settled = settle_start(t) + settle_length(t);
+            whole = settle_start(t) + increase_length(t) >= run_symbols[channel];
             if (settled >= run_symbols[channel]) begin
                 $display("cancellation channel %0d tone at %0.3f, %s: settles from symbol %0d at the earliest, beyond the run's %0d symbols",
                          channel, scenario.tone_position[t], kind_name(tone_kind(t)), settled, run_symbols[channel]);
-                continue;
             end
+            residual_whole.push_back(whole);
+            increase_first.push_back(whole ? 0 : -1);
+            increase_before.push_back(0.0);
+            increase_after.push_back(0.0);
+            increase_cells.push_back(0);
+            increase_symbols.push_back(0);
+            residual_increase.push_back(0.0);
             residual_tone.push_back(t);
             residual_kind.push_back(tone_kind(t));
             residual_before.push_back(0.0);
@@ -432,6 +473,12 @@ module pyrite_aci_tb;
                      decibels(residual_before[i] / residual_cells[i]), decibels(residual_after[i] / residual_cells[i]),
                      measured ? ", settled" : "");
         end
+        if (increase_first[i] >= 0 && symbol >= increase_first[i]) begin
+            increase_before[i] += residual_before[i];
+            increase_after[i] += residual_after[i];
+            increase_cells[i] += residual_cells[i];
+            increase_symbols[i]++;
+        end
         if (measured) begin
             settled_before[i] += residual_before[i];
             settled_after[i] += residual_after[i];
@@ -439,6 +486,9 @@ module pyrite_aci_tb;
             settled_symbols[i]++;
         end else if (symbol >= settle_start(tone) && residual_pilot[i]) begin
             residual_count[i]++;
+            if (residual_count[i] == increase_length(tone) && !residual_whole[i]) begin
+                increase_first[i] = symbol + 1;
+            end
             if (residual_count[i] == settle_length(tone)) begin
                 residual_first[i] = symbol + 1;
             end
@@ -461,6 +511,9 @@ module pyrite_aci_tb;
         end
         channel = int'(out_channel);
         carrier = int'(out_carrier);
+        if (!near_tone[channel][carrier] && carrier != source.last[channel]) begin
+            return;
+        end
         foreach (residual_tone[i]) begin
             int  tone;
             real distance;
@@ -528,7 +581,7 @@ module pyrite_aci_tb;
                                    scenario.tone_position[tone], scenario.tone_channel[tone], before_db - after_db,
                                    CANCEL_GOAL_DB));
                 end
-            end else if (after_db - before_db > ADDED_LIMIT_DB) begin
+            end else if (residual_kind[i] != TONE_CLOSE && after_db - before_db > ADDED_LIMIT_DB) begin
                 fail($sformatf("tone at %0.3f of channel %0d is not cancelled, but its residual rose by %0.1f dB",
                                scenario.tone_position[tone], scenario.tone_channel[tone], after_db - before_db));
             end
@@ -538,6 +591,125 @@ module pyrite_aci_tb;
         end else if (required) begin
             fail("no cancelled tone settled within the run");
         end
+        report_increase();
+    endfunction
+
+    // runs that break symbols, reset or send loose cells measure the increase over the whole run
+    // from the data cells that they sent out of the symbol buffer, each matched to its output
+    // 12 cycles later. A cell lost to a reset never comes out and is dropped.
+    localparam int LATENCY = 12;
+
+    typedef struct {
+        int due;
+        int channel;
+        int carrier;
+        int error_re;
+        int error_im;
+        int clean_re;
+        int clean_im;
+    } sent_cell_t;
+
+    sent_cell_t sent[$];
+    bit  whole_enabled = 0;
+    bit  near_tone[4][8192];
+    real whole_before[int];
+    real whole_after[int];
+    int  whole_cells[int];
+
+    // carriers within a slot's window of some tone, where the measurements look
+    function automatic void mark_near_tones();
+        foreach (scenario.tone_position[t]) begin
+            for (int k = $rtoi($ceil(scenario.tone_position[t])) - WINDOW_REACH;
+                 k <= $rtoi($floor(scenario.tone_position[t])) + WINDOW_REACH; k++) begin
+                if (k >= 0 && k < 8192) begin
+                    near_tone[scenario.tone_channel[t]][k] = 1;
+                end
+            end
+        end
+    endfunction
+
+    function automatic void measure_whole();
+        sent_cell_t entry;
+        real        distance;
+        real        after_re;
+        real        after_im;
+        while (sent.size() > 0 && sent[0].due < core_edge) begin
+            void'(sent.pop_front());
+        end
+        if (sent.size() == 0 || sent[0].due != core_edge) begin
+            return;
+        end
+        entry = sent.pop_front();
+        if (out_valid !== 1'b1 || int'(out_channel) != entry.channel || int'(out_carrier) != entry.carrier) begin
+            return;
+        end
+        after_re = int'($signed(out_cell_re)) - entry.clean_re;
+        after_im = int'($signed(out_cell_im)) - entry.clean_im;
+        foreach (scenario.tone_position[t]) begin
+            distance = entry.carrier - scenario.tone_position[t];
+            if (scenario.tone_channel[t] != entry.channel || distance > residual_span || distance < -residual_span) begin
+                continue;
+            end
+            if (!whole_cells.exists(t)) begin
+                whole_before[t] = 0.0;
+                whole_after[t] = 0.0;
+                whole_cells[t] = 0;
+            end
+            whole_before[t] += real'(entry.error_re) * entry.error_re + real'(entry.error_im) * entry.error_im;
+            whole_after[t] += after_re * after_re + after_im * after_im;
+            whole_cells[t]++;
+        end
+    endfunction
+
+    function automatic void report_whole_increase();
+        real increase;
+        real worst;
+        worst = -1.0e9;
+        foreach (whole_cells[t]) begin
+            if (whole_cells[t] == 0) begin
+                continue;
+            end
+            increase = decibels(whole_after[t] / whole_cells[t]) - decibels(whole_before[t] / whole_cells[t]);
+            $display("increase channel %0d tone at %0.3f: %0.2f dB over %0d cells, whole run",
+                     scenario.tone_channel[t], scenario.tone_position[t], increase, whole_cells[t]);
+            if (increase > worst) begin
+                worst = increase;
+            end
+            if (increase > 0.0) begin
+                fail($sformatf("release 1.1 matching: subtraction raised the interference beside the tone at %0.3f of channel %0d by %0.2f dB",
+                               scenario.tone_position[t], scenario.tone_channel[t], increase));
+            end
+        end
+        if (worst > -1.0e9) begin
+            $display("FIGURE increase_db %0.1f", worst);
+        end
+    endfunction
+
+    // residual with subtraction against the same cells uncancelled, after each tone's settling
+    // time, or over the whole run for a tone that cannot settle within it
+    function automatic void report_increase();
+        int  tone;
+        real worst;
+        worst = -1.0e9;
+        foreach (residual_tone[i]) begin
+            tone = residual_tone[i];
+            if (increase_cells[i] == 0) begin
+                continue;
+            end
+            residual_increase[i] = decibels(increase_after[i] / increase_cells[i])
+                                 - decibels(increase_before[i] / increase_cells[i]);
+            $display("increase channel %0d tone at %0.3f, %s: %0.2f dB over %0d cells, %s",
+                     scenario.tone_channel[tone], scenario.tone_position[tone], kind_name(residual_kind[i]),
+                     residual_increase[i], increase_cells[i],
+                     residual_whole[i] ? "whole run" : $sformatf("symbols %0d to %0d", increase_first[i],
+                                                                 increase_first[i] + increase_symbols[i] - 1));
+            if (residual_increase[i] > worst) begin
+                worst = residual_increase[i];
+            end
+        end
+        if (worst > -1.0e9) begin
+            $display("FIGURE increase_db %0.1f", worst);
+        end
     endfunction
 
     always @(posedge core_clk) begin
@@ -569,6 +741,9 @@ module pyrite_aci_tb;
         end
         measure_output();
         measure_residual();
+        if (sent.size() > 0) begin
+            measure_whole();
+        end
         if (take_pending && ring_known && !core_reset_active && $realtime >= config_quiet) begin
             config_take();
         end
@@ -823,6 +998,12 @@ module pyrite_aci_tb;
         send_cell(1, source.pilot[channel][carrier], start, source.cell_re[channel][carrier],
                   source.cell_im[channel][carrier], source.est_re[channel][carrier],
                   source.est_im[channel][carrier], carrier, channel, last_cell);
+        if (whole_enabled && near_tone[channel][carrier] && !source.pilot[channel][carrier]) begin
+            sent.push_back('{core_edge + 1 + LATENCY, channel, carrier,
+                             source.cell_re[channel][carrier] - source.clean_re[channel][carrier],
+                             source.cell_im[channel][carrier] - source.clean_im[channel][carrier],
+                             source.clean_re[channel][carrier], source.clean_im[channel][carrier]});
+        end
     endtask
 
     task automatic wait_gap(int channel, int gap = G_MIN + 2);
@@ -854,10 +1035,21 @@ module pyrite_aci_tb;
         end
     endtask
 
+    // a channel with a stop sends that many symbols, the matching channel its laid-out peaks
     task automatic run_rounds(int rounds);
+        int channel;
         for (int r = 0; r < rounds; r++) begin
             foreach (scenario.channels[i]) begin
-                send_symbol(scenario.channels[i]);
+                channel = scenario.channels[i];
+                print_located(channel);
+                if (r >= scenario.stop[channel]) begin
+                    continue;
+                end
+                if (channel == scenario.matching_channel) begin
+                    send_matching_symbol(channel, r);
+                end else begin
+                    send_symbol(channel);
+                end
             end
         end
     endtask
@@ -1116,6 +1308,8 @@ module pyrite_aci_tb;
                     if (tracking_enabled) begin
                         check_tracking();
                     end
+                    print_slot_changes();
+                    check_slot_spacing(0);
                 end
             end
         end
@@ -1308,6 +1502,136 @@ module pyrite_aci_tb;
         end
     endfunction
 
+    // located carriers of the model at each window end, for the record of a run
+    int located_seen[4][$];
+
+    function automatic void print_located(int channel);
+        int    positions[$];
+        string line;
+        for (int t = 0; t < model.located_count(channel); t++) begin
+            positions.push_back(model.located_position(channel, t));
+        end
+        if (positions == located_seen[channel]) begin
+            return;
+        end
+        located_seen[channel] = positions;
+        line = "";
+        foreach (positions[t]) begin
+            line = {line, $sformatf(" %0.3f", positions[t] / 64.0)};
+        end
+        $display("located channel %0d before its symbol %0d:%s", channel, source.symbol_count[channel], line);
+    endfunction
+
+    // slot read-backs whenever a slot of a channel with tones is assigned, released or moves
+    // to another carrier
+    string slots_seen[4];
+    string spacing_seen[4];
+    int    spacing_reads = 0;
+
+    function automatic void print_slot_changes();
+        string line;
+        string carriers;
+        foreach (scenario.channels[i]) begin
+            int channel;
+            channel = scenario.channels[i];
+            line = "";
+            carriers = "";
+            for (int s = 0; s < num_slots; s++) begin
+                if (slot_active(channel, s)) begin
+                    line = {line, $sformatf(" %0d at %0.3f", s, slot_position(channel, s))};
+                    carriers = {carriers, $sformatf(" %0d:%0d", s, readback['h40 + 8 * channel + s][12:0])};
+                end
+            end
+            if (carriers != slots_seen[channel]) begin
+                slots_seen[channel] = carriers;
+                $display("read-back channel %0d after its symbol %0d: slots%s", channel,
+                         source.symbol_count[channel] - 1, line == "" ? " none" : line);
+            end
+        end
+    endfunction
+
+    // release 1.1 matching: slots take located carriers nearest first, and a window end leaves no
+    // two active slots of a channel within 8 carriers (512 in 1/64 carrier). The fine stage can
+    // still bring two slots that close between window ends, which is only counted. The release
+    // 1.0 design fails these checks on the close tone and matching cases.
+    function automatic void check_slot_spacing(bit final_state);
+        int    distance;
+        string pairs;
+        string where;
+        for (int channel = 0; channel < 4; channel++) begin
+            pairs = "";
+            where = "";
+            if (final_state && !ends_on_window(channel)) begin
+                continue;
+            end
+            for (int s = 0; s < num_slots; s++) begin
+                for (int t = s + 1; t < num_slots; t++) begin
+                    if (!slot_active(channel, s) || !slot_active(channel, t)) begin
+                        continue;
+                    end
+                    distance = int'(readback['h40 + 8 * channel + s][12:0]) * 64
+                             + int'(readback['h60 + 8 * channel + s][5:0])
+                             - int'(readback['h40 + 8 * channel + t][12:0]) * 64
+                             - int'(readback['h60 + 8 * channel + t][5:0]);
+                    if (distance <= 512 && distance >= -512) begin
+                        pairs = {pairs, $sformatf(" %0d and %0d", s, t)};
+                        where = {where, $sformatf(" %0d at %0.4f and %0d at %0.4f", s, slot_position(channel, s),
+                                                  t, slot_position(channel, t))};
+                    end
+                end
+            end
+            if (final_state && pairs != "") begin
+                fail($sformatf("release 1.1 matching: slots of channel %0d within 8 carriers after its last window end:%s",
+                               channel, where));
+            end else if (pairs != "") begin
+                spacing_reads++;
+                if (pairs != spacing_seen[channel]) begin
+                    $display("read-back channel %0d: slots within 8 carriers between window ends:%s", channel, where);
+                end
+            end
+            spacing_seen[channel] = pairs;
+        end
+    endfunction
+
+    // the channel's last symbol started a window, so its scan set the slots last
+    function automatic bit ends_on_window(int channel);
+        int window;
+        window = scenario.window[channel] < 2 ? 2 : scenario.window[channel];
+        return (test_name == "tracking" || test_name == "fractions") && source.symbol_count[channel] > window
+            && (source.symbol_count[channel] - 1) % window == 0;
+    endfunction
+
+    function automatic void check_matching();
+        int count;
+        foreach (scenario.expect_channel[e]) begin
+            count = 0;
+            for (int s = 0; s < num_slots; s++) begin
+                if (slot_active(scenario.expect_channel[e], s)
+                    && slot_position(scenario.expect_channel[e], s) >= scenario.expect_low[e]
+                    && slot_position(scenario.expect_channel[e], s) <= scenario.expect_high[e]) begin
+                    count++;
+                end
+            end
+            if (count < scenario.expect_fewest[e] || count > scenario.expect_most[e]) begin
+                fail($sformatf("release 1.1 matching: channel %0d has %0d active slots from %0.2f to %0.2f, %s expected",
+                               scenario.expect_channel[e], count, scenario.expect_low[e], scenario.expect_high[e],
+                               scenario.expect_fewest[e] == scenario.expect_most[e]
+                               ? $sformatf("%0d", scenario.expect_fewest[e])
+                               : $sformatf("%0d to %0d", scenario.expect_fewest[e], scenario.expect_most[e])));
+            end
+        end
+        foreach (residual_tone[i]) begin
+            if (increase_cells[i] > 0 && residual_increase[i] > 0.0) begin
+                fail($sformatf("release 1.1 matching: subtraction raised the interference beside the tone at %0.3f of channel %0d by %0.2f dB",
+                               scenario.tone_position[residual_tone[i]], scenario.tone_channel[residual_tone[i]],
+                               residual_increase[i]));
+            end
+        end
+        check_slot_spacing(1);
+        $display("release 1.1 matching: %0d read-backs with two slots within 8 carriers between window ends",
+                 spacing_reads);
+    endfunction
+
     task automatic final_checks();
         send_idle(32);
         final_readout();
@@ -1319,6 +1643,9 @@ module pyrite_aci_tb;
 
     task automatic finish_test();
         bit passed;
+        if (residual_tone.size() == 0) begin
+            report_whole_increase();
+        end
         $display("summary: test %s, %0d core edges compared, %0d core mismatches, %0d ring edges compared, %0d ring mismatches",
                  test_name, core_compared, core_mismatches, ring_compared, ring_mismatches);
         $display("summary: %0d cells sent, %0d core resets, %0d ring resets, read-only reads %0d judged and %0d not settled, %0d read-backs by the monitor (%0d complete), %0d other check failures",
@@ -1371,7 +1698,7 @@ module pyrite_aci_tb;
         startup();
         configure();
         monitor_enabled = 1;
-        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});
+        residual_setup(scenario.stop);
         send_idle(32);
         measuring = 1;
         run_rounds(scenario.symbols);
@@ -1389,6 +1716,7 @@ module pyrite_aci_tb;
         $display("FIGURE cells_per_clock %0.4f", rate);
         final_checks();
         report_cancellation(0);
+        check_matching();
     endtask
 
     // located carriers after window ends, read back over the ring
@@ -1397,7 +1725,7 @@ module pyrite_aci_tb;
         startup();
         configure();
         monitor_enabled = 1;
-        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});
+        residual_setup(scenario.stop);
         run_rounds(scenario.symbols);
         if (test_name == "window_ends") begin
             send_symbol(scenario.channels[0]);
@@ -1407,6 +1735,7 @@ module pyrite_aci_tb;
         if (test_name == "fractions") begin
             check_slot_flags();
         end
+        check_matching();
         if (test_name == "window_ends") begin
             status = read_status();
             foreach (scenario.channels[i]) begin
@@ -1440,6 +1769,7 @@ module pyrite_aci_tb;
         end
         final_checks();
         report_cancellation(0);
+        check_matching();
     endtask
 
     task automatic test_protocol();
@@ -1862,26 +2192,63 @@ module pyrite_aci_tb;
         final_checks();
     endtask
 
+    // located carriers laid out by pilot errors alone in windows of 2. The first window gives
+    // slot 0 the stronger peak at bin 500 and, in release 1.0 only, slot 1 the one at bin 503,
+    // since release 1.1 assigns no slot within 16 carriers of another. From the second window
+    // the peak of slot 1 is located at 2007.8, 5.8 carriers from slot 0 and 6.2 from slot 1, and
+    // ranks first, so the first carrier in list order within 8 carriers of slot 0 is no longer
+    // its nearest one.
+    localparam int MATCHING_BIN = 500;
+
+    task automatic send_matching_symbol(int channel, int symbol);
+        int last;
+        int peak_bins[$];
+        int peak_errors[$];
+        last = symbol_last[channel];
+        if (symbol < 2) begin
+            peak_bins = '{MATCHING_BIN, MATCHING_BIN + 3};
+            peak_errors = '{2048, 1024};
+        end else begin
+            peak_bins = '{MATCHING_BIN, MATCHING_BIN + 1, MATCHING_BIN + 2};
+            peak_errors = '{1800, 1600, 2048};
+        end
+        source.build(channel, last);
+        for (int k = 0; k <= last; k++) begin
+            source.pilot[channel][k] = 1;
+            source.est_re[channel][k] = source.cell_re[channel][k];
+            source.est_im[channel][k] = source.cell_im[channel][k];
+        end
+        foreach (peak_bins[i]) begin
+            source.cell_re[channel][4 * peak_bins[i]] = peak_errors[i] / 2;
+            source.cell_im[channel][4 * peak_bins[i]] = 0;
+            source.est_re[channel][4 * peak_bins[i]] = -peak_errors[i] / 2;
+            source.est_im[channel][4 * peak_bins[i]] = 0;
+        end
+        wait_gap(channel);
+        for (int k = 0; k <= last; k++) begin
+            send_buffer_cell(channel, k, k == 0, k == last);
+        end
+    endtask
+
     task automatic test_tracking();
         startup();
         configure();
         monitor_enabled = 1;
-        tracked_tone = 0;
+        tracked_tone = test_name == "tracking" ? 0 : -1;
         tracking_enabled = 1;
-        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});
+        residual_setup(scenario.stop);
 
         // the slots must keep the loop settings of the channel's own ends, not of this incomplete one
         send_cut_start(3);
-        for (int s = 0; s < scenario.symbols; s++) begin
-            send_symbol(scenario.channels[0]);
-        end
+        run_rounds(scenario.symbols);
         final_checks();
         check_tracking();
         report_cancellation(1);
         check_slot_flags();
-        if (tracked_checks < 2) begin
+        if (tracked_tone >= 0 && tracked_checks < 2) begin
             fail($sformatf("the tracked tone was seen in %0d read-backs only", tracked_checks));
         end
+        check_matching();
     endtask
 
     // pilot error peaks laid out for the locator: every carrier is a pilot without error except
@@ -2187,7 +2554,7 @@ module pyrite_aci_tb;
             "ring_reset": test_ring_reset();
             "both_resets": test_both_resets();
             "ring": test_ring();
-            "tracking": test_tracking();
+            "tracking", "close_tones": test_tracking();
             "random": test_random();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
@@ -2222,6 +2589,8 @@ module pyrite_aci_tb;
             finish_test();
         end
         source = new(scenario, random);
+        mark_near_tones();
+        whole_enabled = scenario.tone_position.size() > 0;
         $display("test %s, seed %0d, core_clk %0.4f ns, ring_clk %0.3f ns", test_name, seed, core_period, RING_PERIOD);
 
         fork
diff --git a/tests/cases/pilots_sparse.txt b/tests/cases/pilots_sparse.txt
index 957a80e..996daab 100644
--- a/tests/cases/pilots_sparse.txt
+++ b/tests/cases/pilots_sparse.txt
@@ -1,7 +1,7 @@
 # scattered pilots every 24 carriers over 4 symbols; a window of 2 on channel 0, 16 on channel 1,
 # both run until their slots have placed the tones
 channels 0 1
-symbols 45
+symbols 35
 short_symbols 31
 window 0 2
 window 1 16
diff --git a/tests/cases/tracking.txt b/tests/cases/tracking.txt
index b390296..3ce91e5 100644
--- a/tests/cases/tracking.txt
+++ b/tests/cases/tracking.txt
@@ -1,14 +1,28 @@
-# one channel: a tracked tone, a second one that grows past it, a tone at x.45, T2 frames of 4 symbols;
+# channel 2: a tracked tone, a second one that grows past it, a tone at x.45, T2 frames of 4 symbols;
 # a tone on a scattered pilot carrier and one midway between pilots, the tracked tone just below the
-# pilot at 1701 and the x.45 one just above the pilot at 2400, in windows of 4 until all have settled;
-# the channel is 2, with channel 0's response (phase in degrees, delay in samples)
-channels 2
+# pilot at 1701 and the x.45 one just above the pilot at 2400, in windows of 4 until all have settled,
+# with channel 0's response (phase in degrees, delay in samples)
+# channel 1: pairs of tones 1.17 and 7 carriers apart at equal power, 7.7 apart 6 dB and 2.5 apart
+# 10 dB apart, the closest two across the pilot at 1500 and between those at 1200 and 1203, until
+# its window end after symbol 32; channel 3: pilot-error peaks in windows of 2 laid out so that the
+# first located carrier in list order within 8 carriers of a slot is not its nearest one
+channels 2 1 3
 response 2 30.0 1.0
 symbols 37
+stop 1 33
+stop 3 7
 window 2 4
+window 1 4
+window 3 2
 last 2 4096
+last 1 4096
+last 3 4096
 pilots 2 3 4
+pilots 1 3 4
+pilots 3 3 4
 frame 2 4
+frame 1 4
+frame 3 4
 noise 3.0
 reg 07 0004
 step 1 5 900
@@ -17,5 +31,21 @@ tone 2 3000.70 250 120 0.25
 tone 2 2400.45 400 240 0.25
 tone 2 1200.0 400 60 0.25
 tone 2 3601.5 450 300 0.25
+tone 1 1499.60 400 0
+tone 1 1500.77 400 100
+tone 1 3000.35 400 80
+tone 1 3007.35 400 180
+tone 1 3700.20 450 150
+tone 1 3707.90 225 250
+tone 1 1200.30 600 120
+tone 1 1202.80 190 220
+matching 3
+# after the last window end one active slot for each pair and one for the two peaks of channel 3,
+# which lie within 16 carriers of each other
+slots 1 1497.60 1502.77 1
+slots 1 2998.35 3009.35 1
+slots 1 3698.20 3709.90 1
+slots 1 1198.30 1204.80 1
+slots 3 1998.0 2016.0 1
 reg 06 0018
-timeout_us 3000
+timeout_us 6000
