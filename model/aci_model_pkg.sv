// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
package aci_model_pkg;

    typedef struct packed {
        logic               valid;
        logic               pilot;
        logic               symbol_start;
        logic signed [11:0] cell_re;
        logic signed [11:0] cell_im;
        logic signed [11:0] est_re;
        logic signed [11:0] est_im;
        logic [12:0]        carrier;
        logic [1:0]         channel;
    } aci_cell_in_t;

    typedef struct packed {
        logic               valid;
        logic               pilot;
        logic               symbol_start;
        logic signed [11:0] cell_re;
        logic signed [11:0] cell_im;
        logic signed [11:0] est_re;
        logic signed [11:0] est_im;
        logic [12:0]        carrier;
        logic [1:0]         channel;
        logic [7:0]         weight;
    } aci_cell_out_t;

    // same bit order as the configuration image, cancel in bit 0
    typedef struct packed {
        logic [11:0] last3;
        logic [11:0] last2;
        logic [11:0] last1;
        logic [11:0] last0;
        logic [12:0] p2_pilots;
        logic [7:0]  frame;
        logic [7:0]  weight_ref;
        logic [15:0] guard;
        logic [7:0]  slot_enable;
        logic [3:0]  kf;
        logic [3:0]  kp;
        logic [7:0]  threshold;
        logic [15:0] window;
        logic        cancel;
    } aci_config_t;

    localparam int LATENCY = 12;
    localparam int RELEASE_EDGES = 4;
    localparam int GAP_MIN = 1536;
    localparam int LIST_SIZE = 16;
    localparam int MATCH_DISTANCE = 512;
    localparam int MAX_SLOTS = 8;
    localparam int FINE_COUNT = 4;
    localparam int FINE_COUNT_VOTED = 2;
    localparam int SETTLE_STEP = 32;
    localparam int SIDE_MARGIN = 8;
    localparam real PI = 3.14159265358979323846;

    // rounding half away from zero
    function automatic longint round_away(real value);
        if (value >= 0.0) begin
            return longint'($floor(value + 0.5));
        end
        return -longint'($floor(-value + 0.5));
    endfunction

    function automatic int msb(longint value);
        for (int i = 62; i > 0; i--) begin
            if (value[i]) begin
                return i;
            end
        end
        return 0;
    endfunction

    function automatic longint magnitude(longint value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int separation(int first, int second);
        return first > second ? first - second : second - first;
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint high;
        high = (longint'(1) <<< (bits - 1)) - 1;
        if (value > high) begin
            return high;
        end
        if (value < -high - 1) begin
            return -high - 1;
        end
        return value;
    endfunction

    function automatic int signed12(logic [11:0] value);
        return int'($signed(value));
    endfunction

    // bin power float
    function automatic longint bin_value(logic [15:0] bin);
        int exponent;
        longint mantissa;
        exponent = int'(bin[10:6]);
        mantissa = longint'(bin[5:0]);
        if (exponent == 0) begin
            return mantissa;
        end
        return (64 + mantissa) <<< (exponent - 1);
    endfunction

    function automatic logic [10:0] bin_float(longint value);
        int n;
        logic [4:0] exponent;
        logic [5:0] mantissa;
        if (value < 64) begin
            return {5'd0, value[5:0]};
        end
        n = msb(value);
        if (n - 5 > 31) begin
            return {5'd31, 6'd63};
        end
        exponent = 5'(n - 5);
        mantissa = 6'((value >>> (n - 6)) & 63);
        return {exponent, mantissa};
    endfunction

    // log2 in Q5.4, bits below the msb truncated
    function automatic int log_q4(longint value);
        int n;
        if (value <= 0) begin
            return 0;
        end
        n = msb(value);
        return 16 * n + int'(((value <<< 4) >>> n) & 15);
    endfunction

    class aci_model;

        int num_slots;

        // tables
        int sinc_center[64];
        int sinc_next[64];
        int sine_numerator[64];
        int reciprocal[64];
        int quarter_sine[65];
        int interpolation[64];
        int attenuation[33];
        int log_sum[32];
        int weight_table[8];

        // configuration copies
        aci_config_t ring_config;
        aci_config_t core_config;
        aci_config_t symbol_config;

        // reset release and output delay
        int release_count;
        longint edge_count;
        aci_cell_out_t pipe[$];

        // current symbol
        bit symbol_open;
        int symbol_channel;
        int previous_carrier;
        int symbol_last;
        bit symbol_pass;
        bit symbol_broken;
        bit symbol_window_start;
        bit symbol_scan;
        int symbol_pilots;
        bit symbol_table_valid;
        int symbol_noise;
        longint bin_sum[2048];
        int bin_count[2048];
        int candidate_re[MAX_SLOTS][4];
        int candidate_im[MAX_SLOTS][4];
        bit candidate_valid[MAX_SLOTS][4];
        int candidate_dist[MAX_SLOTS][4];
        logic [10:0] candidate_power[MAX_SLOTS][4];
        longint correlation_re[MAX_SLOTS];
        longint correlation_im[MAX_SLOTS];
        longint energy[MAX_SLOTS];

        // per channel
        bit gap_old[4];
        longint last_member_edge[4];
        int window_count[4];
        int window_length[4];
        int window_last[4];
        bit bins_valid[4];
        logic [15:0] bin_words[4][2048];
        bit table_valid[4];
        logic [7:0] csi[4][8192];
        int noise[4];
        int noise_held[4];
        int frame_position[4];
        bit previous_p2[4];
        bit protocol_error[4];
        bit early_seen[4];
        int located_total[4];
        int located_positions[4][LIST_SIZE];

        // ring-domain copy of the status image
        bit config_received;
        bit status_fresh;
        bit held_config_received;
        aci_config_t held_config;
        logic [15:0] held_status[96];

        // slot contexts per channel
        bit slot_active[4][MAX_SLOTS];
        int slot_miss[4][MAX_SLOTS];
        int slot_x[4][MAX_SLOTS];
        int slot_xf[4][MAX_SLOTS];
        bit slot_tracking[4][MAX_SLOTS];
        bit slot_pass[4][MAX_SLOTS];
        int slot_settle[4][MAX_SLOTS];
        bit slot_near[4][MAX_SLOTS];
        int slot_vote[4][MAX_SLOTS];
        int entry_dist[4][MAX_SLOTS][4];
        int entry_count[4][MAX_SLOTS][4];
        logic [10:0] entry_sum[4][MAX_SLOTS][4];
        int slot_re[4][MAX_SLOTS];
        int slot_im[4][MAX_SLOTS];
        int slot_class[4][MAX_SLOTS];
        int slot_power[4][MAX_SLOTS];

        function new(int slots);
            real angle;
            real ratio;
            num_slots = slots;
            for (int i = 0; i < 64; i++) begin
                angle = PI * i / 64.0;
                sinc_center[i] = (i == 0) ? 1024 : int'(round_away(1024.0 * $sin(angle) / angle));
                sinc_next[i] = (i == 0) ? 0 : int'(round_away(1024.0 * $sin(angle) / (PI * (i / 64.0 - 1.0))));
                sine_numerator[i] = int'(round_away(4096.0 * $sin(angle) / PI));
                reciprocal[i] = int'(round_away(65536.0 / (64 + i)));
                ratio = $pow(2.0, -i / 8.0);
                interpolation[i] = int'(round_away(256.0 * ratio / (1.0 + ratio)));
            end
            for (int i = 0; i <= 64; i++) begin
                quarter_sine[i] = int'(round_away(4096.0 * $sin(2.0 * PI * i / 256.0)));
            end
            attenuation[0] = 0;
            for (int d = 1; d <= 32; d++) begin
                attenuation[d] = int'(round_away(8.0 * $ln(PI * PI * d * d) / $ln(2.0)));
            end
            for (int x = 0; x < 32; x++) begin
                log_sum[x] = int'(round_away(8.0 * $ln(1.0 + $pow(2.0, -x / 8.0)) / $ln(2.0)));
            end
            for (int j = 0; j < 8; j++) begin
                weight_table[j] = int'(round_away(256.0 * $pow(2.0, -j / 8.0)));
            end
            edge_count = 0;
            ring_reset();
            core_reset();
        endfunction

        function aci_config_t reset_config();
            aci_config_t value;
            value = '0;
            value.cancel = 1'b1;
            value.window = 16'h7777;
            value.threshold = 8'h40;
            value.kp = 4'd2;
            value.kf = 4'd4;
            value.slot_enable = 8'((1 << num_slots) - 1);
            value.guard = 16'h4000;
            value.weight_ref = 8'h40;
            value.frame = 8'd0;
            value.p2_pilots = 13'd1000;
            value.last0 = 12'd2720;
            value.last1 = 12'd2720;
            value.last2 = 12'd2720;
            value.last3 = 12'd2720;
            return value;
        endfunction

        function int last_carrier(aci_config_t value, int channel);
            case (channel)
                0: return 4096 + int'(value.last0);
                1: return 4096 + int'(value.last1);
                2: return 4096 + int'(value.last2);
                default: return 4096 + int'(value.last3);
            endcase
        endfunction

        function int window_symbols(aci_config_t value, int channel);
            int field;
            field = (int'(value.window) >> (4 * channel)) & 15;
            return (field == 0 ? 1 : field) + 1;
        endfunction

        function void clear_entries(int channel, int slot);
            slot_vote[channel][slot] = 0;
            for (int e = 0; e < 4; e++) begin
                entry_dist[channel][slot][e] = 0;
                entry_count[channel][slot][e] = 0;
                entry_sum[channel][slot][e] = '0;
            end
        endfunction

        function void clear_loop(int channel, int slot);
            slot_re[channel][slot] = 0;
            slot_im[channel][slot] = 0;
            slot_tracking[channel][slot] = 0;
            slot_pass[channel][slot] = 0;
            slot_settle[channel][slot] = 0;
            slot_near[channel][slot] = 0;
            clear_entries(channel, slot);
        endfunction

        function void release_slot(int channel, int slot);
            slot_active[channel][slot] = 0;
            slot_miss[channel][slot] = 0;
            clear_loop(channel, slot);
        endfunction

        function void clear_slot(int channel, int slot);
            release_slot(channel, slot);
            slot_x[channel][slot] = 0;
            slot_xf[channel][slot] = 0;
            slot_class[channel][slot] = 0;
            slot_power[channel][slot] = 0;
        endfunction

        // x rounds X to the nearest 1/64 carrier
        function int slot_position(int channel, int slot);
            return (slot_x[channel][slot] + 32) >> 6;
        endfunction

        function bit slot_cancelling(int channel, int slot);
            return slot_tracking[channel][slot] && slot_settle[channel][slot] == 7 && slot_near[channel][slot];
        endfunction

        function void core_reset();
            release_count = 0;
            pipe.delete();
            for (int i = 0; i < LATENCY; i++) begin
                pipe.push_back('0);
            end
            core_config = reset_config();
            config_received = 0;
            symbol_config = core_config;
            symbol_open = 0;
            symbol_pass = 0;
            symbol_broken = 0;
            for (int b = 0; b < 2048; b++) begin
                bin_sum[b] = 0;
                bin_count[b] = 0;
            end
            for (int ch = 0; ch < 4; ch++) begin
                gap_old[ch] = 1;
                last_member_edge[ch] = 0;
                window_count[ch] = 0;
                window_length[ch] = window_symbols(core_config, ch);
                window_last[ch] = last_carrier(core_config, ch);
                bins_valid[ch] = 0;
                table_valid[ch] = 0;
                noise[ch] = 0;
                noise_held[ch] = 0;
                frame_position[ch] = 0;
                previous_p2[ch] = 0;
                protocol_error[ch] = 0;
                early_seen[ch] = 0;
                located_total[ch] = 0;
                for (int t = 0; t < LIST_SIZE; t++) begin
                    located_positions[ch][t] = 0;
                end
                for (int s = 0; s < MAX_SLOTS; s++) begin
                    clear_slot(ch, s);
                end
            end
        endfunction

        function aci_cell_out_t step(bit core_rst_n, aci_cell_in_t in_cell);
            aci_cell_out_t result;
            edge_count++;
            if (!core_rst_n) begin
                if (release_count == RELEASE_EDGES) begin
                    hold_status();
                end
                core_reset();
                return '0;
            end
            result = '0;
            if (release_count < RELEASE_EDGES) begin
                release_count++;
            end
            if (release_count == RELEASE_EDGES) begin
                status_fresh = 1;
            end
            if (release_count == RELEASE_EDGES && in_cell.valid) begin
                result = accept(in_cell);
            end
            pipe.push_back(result);
            return pipe.pop_front();
        endfunction

        function aci_cell_out_t passed(aci_cell_in_t in_cell);
            aci_cell_out_t result;
            result.valid = 1'b1;
            result.pilot = in_cell.pilot;
            result.symbol_start = in_cell.symbol_start;
            result.cell_re = in_cell.cell_re;
            result.cell_im = in_cell.cell_im;
            result.est_re = in_cell.est_re;
            result.est_im = in_cell.est_im;
            result.carrier = in_cell.carrier;
            result.channel = in_cell.channel;
            result.weight = 8'd0;
            return result;
        endfunction

        // classification
        function aci_cell_out_t accept(aci_cell_in_t in_cell);
            int channel;
            int carrier;
            bit own_cut;
            channel = int'(in_cell.channel);
            carrier = int'(in_cell.carrier);
            if (in_cell.symbol_start) begin
                own_cut = symbol_open && symbol_channel == channel;
                if (symbol_open) begin
                    end_symbol(0);
                end
                start_symbol(channel, carrier, own_cut);
                return member(in_cell);
            end
            if (symbol_open && channel == symbol_channel && carrier == previous_carrier + 1 && previous_carrier < symbol_last) begin
                return member(in_cell);
            end

            // error cell, a passthrough symbol stays passthrough
            protocol_error[channel] = 1;
            if (symbol_open && !symbol_pass) begin
                symbol_broken = 1;
            end
            return passed(in_cell);
        endfunction

        // a start that cuts its own channel's open symbol ends that symbol now, so its gap is zero
        function void start_symbol(int channel, int carrier, bit own_cut);
            bit early;
            int new_last;
            early = own_cut || (!gap_old[channel] && (edge_count - last_member_edge[channel] < longint'(GAP_MIN)));
            symbol_open = 1;
            symbol_channel = channel;
            symbol_config = core_config;
            symbol_pass = early || carrier != 0;
            symbol_broken = 0;
            symbol_window_start = 0;
            symbol_scan = 0;
            symbol_pilots = 0;
            if (carrier != 0) begin
                protocol_error[channel] = 1;
            end
            if (early) begin
                early_seen[channel] = 1;
            end
            for (int s = 0; s < MAX_SLOTS; s++) begin
                correlation_re[s] = 0;
                correlation_im[s] = 0;
                energy[s] = 0;
                for (int c = 0; c < 4; c++) begin
                    candidate_valid[s][c] = 0;
                    candidate_dist[s][c] = 0;
                    candidate_power[s][c] = '0;
                    candidate_re[s][c] = 0;
                    candidate_im[s][c] = 0;
                end
            end
            if (!symbol_pass) begin
                if (window_count[channel] == 0) begin
                    new_last = last_carrier(core_config, channel);
                    symbol_window_start = 1;
                    symbol_scan = bins_valid[channel] && new_last == window_last[channel];
                    window_last[channel] = new_last;
                    window_length[channel] = window_symbols(core_config, channel);
                end
            end

            // an early start may precede the locator's noise update, so it keeps the older estimate
            if (!early) begin
                noise_held[channel] = noise[channel];
            end
            symbol_last = window_last[channel];
            symbol_noise = noise_held[channel];
            symbol_table_valid = table_valid[channel];
        endfunction

        function int kernel(int distance, int delta);
            int x;
            int n;
            int fraction;
            int inverse;
            int product;
            if (distance == 0) begin
                return sinc_center[delta];
            end
            if (distance == 1) begin
                return sinc_next[delta];
            end
            x = (distance >= 2) ? 64 * distance - delta : -64 * distance + delta;
            n = msb(longint'(x));
            fraction = (x >> (n - 6)) & 63;
            inverse = reciprocal[fraction] >> (n - 6);
            product = (sine_numerator[delta] * inverse) >>> 12;
            return (distance >= 2) ? -product : product;
        endfunction

        function int weight_of(int table_power, int noise_power, int weight_ref);
            int total;
            int difference;
            int excess;
            int value;
            if (table_power == 0) begin
                total = noise_power;
            end else begin
                difference = table_power > noise_power ? table_power - noise_power : noise_power - table_power;
                total = (table_power > noise_power ? table_power : noise_power) + log_sum[difference > 31 ? 31 : difference];
            end
            excess = total - weight_ref;
            if (excess <= 0) begin
                return 255;
            end
            if (excess > 255) begin
                excess = 255;
            end
            value = weight_table[excess & 7] >> (excess >> 3);
            return value > 255 ? 255 : value;
        endfunction

        function aci_cell_out_t member(aci_cell_in_t in_cell);
            aci_cell_out_t result;
            int channel;
            int carrier;
            int cell_re;
            int cell_im;
            int est_re;
            int est_im;
            int gain[MAX_SLOTS];
            int distance;
            longint total_re;
            longint total_im;
            int corrected_re;
            int corrected_im;
            int residual_re;
            int residual_im;
            int error_re;
            int error_im;
            int table_power;
            bit in_window[MAX_SLOTS];
            int window_distance[MAX_SLOTS];
            logic [10:0] error_power;

            channel = symbol_channel;
            carrier = int'(in_cell.carrier);
            cell_re = signed12(in_cell.cell_re);
            cell_im = signed12(in_cell.cell_im);
            est_re = signed12(in_cell.est_re);
            est_im = signed12(in_cell.est_im);
            result = passed(in_cell);
            last_member_edge[channel] = edge_count;
            gap_old[channel] = 0;
            previous_carrier = carrier;
            if (in_cell.pilot) begin
                symbol_pilots++;
            end

            if (symbol_pass) begin
                result.weight = 8'(weight_of(0, symbol_noise, int'(symbol_config.weight_ref)));
            end else begin
                // leakage of every slot
                total_re = 0;
                total_im = 0;
                for (int s = 0; s < num_slots; s++) begin
                    gain[s] = 0;
                    in_window[s] = 0;
                    window_distance[s] = 0;
                    if (slot_active[channel][s] && symbol_config.slot_enable[s] && symbol_config.cancel) begin
                        distance = carrier - (slot_position(channel, s) >> 6);
                        if (distance >= -32 && distance <= 32) begin
                            gain[s] = kernel(distance, slot_position(channel, s) & 63);
                            in_window[s] = 1;
                            window_distance[s] = distance;
                        end
                    end
                    if (slot_cancelling(channel, s)) begin
                        total_re += (longint'(slot_re[channel][s]) * gain[s]) >>> 11;
                        total_im += (longint'(slot_im[channel][s]) * gain[s]) >>> 11;
                    end
                end
                corrected_re = int'(saturate(longint'(cell_re) - ((total_re + 2) >>> 2), 12));
                corrected_im = int'(saturate(longint'(cell_im) - ((total_im + 2) >>> 2), 12));
                result.cell_re = 12'(corrected_re);
                result.cell_im = 12'(corrected_im);

                // correlation with the residual and raw pilot error power
                if (in_cell.pilot) begin
                    residual_re = corrected_re - est_re;
                    residual_im = corrected_im - est_im;
                    for (int s = 0; s < num_slots; s++) begin
                        correlation_re[s] += longint'(gain[s]) * residual_re;
                        correlation_im[s] += longint'(gain[s]) * residual_im;
                        energy[s] += (longint'(gain[s]) * gain[s]) >>> 10;
                    end
                    error_re = cell_re - est_re;
                    error_im = cell_im - est_im;
                    bin_sum[carrier >> 2] += longint'(error_re) * error_re + longint'(error_im) * error_im;
                    bin_count[carrier >> 2]++;

                    // fine-stage candidates: the last two pilots left of the slot, the first two right of it
                    // the fine stage reads the residual, so tones that other slots already subtract drop out
                    error_power = bin_float(longint'(residual_re) * residual_re + longint'(residual_im) * residual_im);
                    for (int s = 0; s < num_slots; s++) begin
                        if (in_window[s] && !slot_tracking[channel][s]) begin
                            if (window_distance[s] <= 0) begin
                                candidate_valid[s][1] = candidate_valid[s][0];
                                candidate_dist[s][1] = candidate_dist[s][0];
                                candidate_power[s][1] = candidate_power[s][0];
                                candidate_valid[s][0] = 1;
                                candidate_dist[s][0] = -window_distance[s];
                                candidate_power[s][0] = error_power;
                                candidate_re[s][0] = residual_re;
                                candidate_im[s][0] = residual_im;
                            end else if (!candidate_valid[s][2]) begin
                                candidate_valid[s][2] = 1;
                                candidate_dist[s][2] = window_distance[s];
                                candidate_power[s][2] = error_power;
                                candidate_re[s][2] = residual_re;
                                candidate_im[s][2] = residual_im;
                            end else if (!candidate_valid[s][3]) begin
                                candidate_valid[s][3] = 1;
                                candidate_dist[s][3] = window_distance[s];
                                candidate_power[s][3] = error_power;
                            end
                        end
                    end
                end

                table_power = symbol_table_valid ? int'(csi[channel][carrier]) : 0;
                result.weight = 8'(weight_of(table_power, symbol_noise, int'(symbol_config.weight_ref)));
            end

            if (carrier == symbol_last) begin
                end_symbol(1);
            end
            return result;
        endfunction

        function void end_symbol(bit at_last);
            int channel;
            bit complete;
            bit next_first;
            bit is_p2;
            channel = symbol_channel;
            symbol_open = 0;
            if (symbol_pass) begin
                return;
            end
            complete = at_last && !symbol_broken;

            // frame position
            next_first = 0;
            if (symbol_config.frame != 0) begin
                is_p2 = symbol_pilots >= int'(symbol_config.p2_pilots);
                if (is_p2 && !previous_p2[channel]) begin
                    frame_position[channel] = 1;
                end else begin
                    frame_position[channel] = (frame_position[channel] + 1) & 255;
                end
                if (frame_position[channel] == int'(symbol_config.frame)) begin
                    frame_position[channel] = 0;
                end
                next_first = frame_position[channel] == 0;
                previous_p2[channel] = is_p2;
            end

            for (int s = 0; s < num_slots; s++) begin
                if (slot_active[channel][s]) begin
                    if (slot_tracking[channel][s]) begin
                        update_slot(channel, s, complete, next_first);
                    end else if (complete) begin
                        fine_stage(channel, s);
                    end
                end
            end

            if (complete && symbol_scan) begin
                locate(channel);
            end

            store_bins(channel);

            // window
            if (complete) begin
                window_count[channel]++;
                if (window_count[channel] >= window_length[channel]) begin
                    window_count[channel] = 0;
                    bins_valid[channel] = 1;
                end
            end else begin
                window_count[channel] = 0;
                bins_valid[channel] = 0;
            end
        endfunction

        function void store_bins(int channel);
            int count;
            longint value;
            for (int b = 0; b < 4 * ((previous_carrier >> 4) + 1); b++) begin
                if (symbol_window_start) begin
                    bin_words[channel][b] = {5'(bin_count[b]), bin_float(bin_sum[b])};
                end else begin
                    count = int'(bin_words[channel][b][15:11]) + bin_count[b];
                    value = bin_value(bin_words[channel][b]) + bin_sum[b];
                    bin_words[channel][b] = {5'(count > 31 ? 31 : count), bin_float(value)};
                end
                bin_sum[b] = 0;
                bin_count[b] = 0;
            end
        endfunction

        // fine stage: candidates of a complete symbol enter the entries, then the tone may be placed
        function void enter_candidate(int channel, int slot, int near_entry, int candidate);
            int far_entry;
            int distance;
            logic [10:0] power;
            if (!candidate_valid[slot][candidate]) begin
                return;
            end
            far_entry = near_entry + 1;
            distance = candidate_dist[slot][candidate];
            power = candidate_power[slot][candidate];
            if (entry_count[channel][slot][near_entry] != 0 && distance == entry_dist[channel][slot][near_entry]) begin
                add_power(channel, slot, near_entry, power);
            end else if (entry_count[channel][slot][far_entry] != 0 && distance == entry_dist[channel][slot][far_entry]) begin
                add_power(channel, slot, far_entry, power);
            end else if (entry_count[channel][slot][near_entry] == 0 || distance < entry_dist[channel][slot][near_entry]) begin
                slot_vote[channel][slot] = 0;
                entry_dist[channel][slot][far_entry] = entry_dist[channel][slot][near_entry];
                entry_count[channel][slot][far_entry] = entry_count[channel][slot][near_entry];
                entry_sum[channel][slot][far_entry] = entry_sum[channel][slot][near_entry];
                entry_dist[channel][slot][near_entry] = distance;
                entry_count[channel][slot][near_entry] = 1;
                entry_sum[channel][slot][near_entry] = power;
            end else if (entry_count[channel][slot][far_entry] == 0 || distance < entry_dist[channel][slot][far_entry]) begin
                entry_dist[channel][slot][far_entry] = distance;
                entry_count[channel][slot][far_entry] = 1;
                entry_sum[channel][slot][far_entry] = power;
            end
        endfunction

        function void add_power(int channel, int slot, int entry, logic [10:0] power);
            if (entry_count[channel][slot][entry] == 7) begin
                return;
            end
            entry_count[channel][slot][entry]++;
            entry_sum[channel][slot][entry] = bin_float(bin_value({5'd0, entry_sum[channel][slot][entry]}) + bin_value({5'd0, power}));
        endfunction

        function int entry_q(int channel, int slot, int entry);
            int q;
            q = log_q4(bin_value({5'd0, entry_sum[channel][slot][entry]})) - log_q4(longint'(entry_count[channel][slot][entry]));
            return q < 0 ? 0 : q;
        endfunction

        function void fine_stage(int channel, int slot);
            int m;
            int carrier[4];
            int q[4];
            int a;
            int b;
            int j;
            int offset;
            int position;
            int distance;
            int needed;
            bit strongest;
            bit bracketed;
            bit in_noise;
            bit sure;
            bit band_edge;
            int outer;
            int inner;
            int outer_score;
            int inner_score;

            // left entries 0 and 1, right entries 2 and 3, the farther candidate first
            enter_candidate(channel, slot, 0, 1);
            enter_candidate(channel, slot, 0, 0);
            enter_candidate(channel, slot, 2, 3);
            enter_candidate(channel, slot, 2, 2);

            // the sign of the two nearest pilots' errors in one symbol tells whether the tone lies between them
            if (candidate_valid[slot][0] && candidate_valid[slot][2]
                && candidate_dist[slot][0] == entry_dist[channel][slot][0]
                && candidate_dist[slot][2] == entry_dist[channel][slot][2]) begin
                if (longint'(candidate_re[slot][0]) * candidate_re[slot][2] + longint'(candidate_im[slot][0]) * candidate_im[slot][2] < 0) begin
                    if (slot_vote[channel][slot] < 3) begin
                        slot_vote[channel][slot]++;
                    end
                end else begin
                    if (slot_vote[channel][slot] > -3) begin
                        slot_vote[channel][slot]--;
                    end
                end
            end

            // with a vote the powers only interpolate, so fewer samples serve
            needed = slot_vote[channel][slot] != 0 ? FINE_COUNT_VOTED : FINE_COUNT;
            if (entry_count[channel][slot][0] < needed || entry_count[channel][slot][2] < needed) begin
                return;
            end

            m = slot_position(channel, slot) >> 6;
            carrier[0] = m - entry_dist[channel][slot][0];
            carrier[1] = m - entry_dist[channel][slot][1];
            carrier[2] = m + entry_dist[channel][slot][2];
            carrier[3] = m + entry_dist[channel][slot][3];
            for (int e = 0; e < 4; e++) begin
                q[e] = entry_q(channel, slot, e);
            end
            // scores of the outer and the inner neighbour of the stronger nearest pilot
            if (q[2] >= q[0]) begin
                a = 2;
                outer = 3;
                inner = 0;
                outer_score = q[3] + 2 * log_q4(longint'(carrier[3] - carrier[2]));
                inner_score = q[0] + 2 * log_q4(longint'(carrier[2] - carrier[0]));
            end else begin
                a = 0;
                outer = 1;
                inner = 2;
                outer_score = q[1] + 2 * log_q4(longint'(carrier[0] - carrier[1]));
                inner_score = q[2] + 2 * log_q4(longint'(carrier[2] - carrier[0]));
            end
            if (slot_vote[channel][slot] > 0) begin
                b = inner;
            end else if (slot_vote[channel][slot] < 0) begin
                b = entry_count[channel][slot][outer] != 0 ? outer : inner;
            end else begin
                b = (entry_count[channel][slot][outer] != 0 && outer_score > inner_score) ? outer : inner;
            end
            // without a vote the side is trusted only on a clear score margin
            sure = slot_vote[channel][slot] != 0
                   || (entry_count[channel][slot][outer] != 0
                       && (outer_score > inner_score ? outer_score - inner_score : inner_score - outer_score) >= SIDE_MARGIN);
            j = (q[a] > q[b] ? q[a] - q[b] : 0) >> 2;
            if (j > 63) begin
                j = 63;
            end
            distance = carrier[b] > carrier[a] ? carrier[b] - carrier[a] : carrier[a] - carrier[b];
            offset = (distance * interpolation[j]) >> 2;

            // a neighbour within an octave of the noise floor says nothing of the side, so the tone goes to a
            in_noise = q[b] < 2 * symbol_noise + 16;
            if (in_noise) begin
                offset = 0;
            end
            if (carrier[b] > carrier[a]) begin
                position = 64 * carrier[a] + offset;
            end else begin
                position = 64 * carrier[a] - offset;
                if (position < 0) begin
                    position = 0;
                end
            end

            // the vote or the strongest pilot confirms the pair, or the stage has run twice
            strongest = 1;
            for (int e = 0; e < 4; e++) begin
                if (entry_count[channel][slot][e] != 0 && q[e] > q[a]) begin
                    strongest = 0;
                end
            end
            if (slot_vote[channel][slot] > 0) begin
                bracketed = 1;
            end else if (slot_vote[channel][slot] < 0) begin
                bracketed = strongest && (b == 1 || b == 3);
            end else begin
                bracketed = strongest;
            end
            if (bracketed || slot_pass[channel][slot]) begin
                slot_tracking[channel][slot] = 1;
                slot_x[channel][slot] = position << 6;
                slot_xf[channel][slot] = position;
                band_edge = carrier[a] == 0 || carrier[a] == symbol_last;
                slot_near[channel][slot] = offset <= 128 && !in_noise && !band_edge && (sure || offset <= 12);
                slot_settle[channel][slot] = 0;
            end else begin
                slot_x[channel][slot] = position << 6;
                slot_pass[channel][slot] = 1;
            end
            clear_entries(channel, slot);
        endfunction

        function void update_slot(int channel, int slot, bit complete, bit next_first);
            longint a_re;
            longint a_im;
            longint next_re;
            longint next_im;
            longint step_re;
            longint step_im;
            longint fit_re;
            longint fit_im;
            longint cross_product;
            longint largest;
            longint x;
            longint x_next;
            longint low;
            longint high;
            longint step_x;
            int omega;
            int theta;
            int quadrant;
            int index;
            longint cosine;
            longint sine;
            int n;

            a_re = longint'(slot_re[channel][slot]);
            a_im = longint'(slot_im[channel][slot]);
            x = longint'(slot_x[channel][slot]);
            next_re = a_re;
            next_im = a_im;
            step_x = 0;
            if (complete && energy[slot] != 0) begin
                // a slot that does not subtract removes the correlation of its own leakage
                fit_re = correlation_re[slot];
                fit_im = correlation_im[slot];
                if (!slot_cancelling(channel, slot)) begin
                    fit_re = fit_re - ((a_re * energy[slot]) >>> 3);
                    fit_im = fit_im - ((a_im * energy[slot]) >>> 3);
                end
                n = msb(energy[slot]);
                step_re = saturate((fit_re <<< 3) >>> (n + int'(symbol_config.kp)), 16);
                step_im = saturate((fit_im <<< 3) >>> (n + int'(symbol_config.kp)), 16);
                if (a_re != 0 || a_im != 0) begin
                    largest = magnitude(a_re) > magnitude(a_im) ? magnitude(a_re) : magnitude(a_im);
                    cross_product = a_re * step_im - a_im * step_re;
                    step_x = saturate((cross_product <<< 13) >>> (2 * msb(largest) + int'(symbol_config.kf) + 4), 16);
                end
                next_re = saturate(a_re + step_re, 16);
                next_im = saturate(a_im + step_im, 16);
                // settle counts calm updates in a row, and holds once it reaches 7
                if (slot_settle[channel][slot] < 7) begin
                    if (step_x >= -SETTLE_STEP && step_x <= SETTLE_STEP) begin
                        slot_settle[channel][slot]++;
                    end else begin
                        slot_settle[channel][slot] = 0;
                    end
                end
            end else if (complete) begin
                // a symbol without a pilot in the window leaves the phase unchecked
                slot_settle[channel][slot] = 0;
            end

            // position within 3/8 carrier of the fine stage's, and A turns over with each carrier crossed
            low = (longint'(slot_xf[channel][slot]) <<< 6) - 1536;
            high = (longint'(slot_xf[channel][slot]) <<< 6) + 1536;
            x_next = x + step_x;
            if (x_next < low) begin
                x_next = low;
            end
            if (x_next > high) begin
                x_next = high;
            end
            if (x_next < 0) begin
                x_next = 0;
            end
            if (x_next > 8192 * 4096 - 33) begin
                x_next = 8192 * 4096 - 33;
            end
            if (((x_next + 32) >>> 12) % 2 != ((x + 32) >>> 12) % 2) begin
                next_re = saturate(-next_re, 16);
                next_im = saturate(-next_im, 16);
            end
            slot_x[channel][slot] = int'(x_next);

            // rotation by the phase step of one symbol
            // the phase turns with the distance from the centre carrier of the symbol
            omega = int'((((x_next * (65536 + longint'(symbol_config.guard))) >>> 12)
                          - longint'(symbol_last >> 1) * longint'(symbol_config.guard)) & 65535);
            theta = omega;
            if (next_first) begin
                theta = int'((longint'(omega) + ((x_next & 16383) <<< 2)) & 65535);
            end
            quadrant = theta >> 14;
            index = (theta >> 8) & 63;
            case (quadrant)
                0: begin
                    cosine = longint'(quarter_sine[64 - index]);
                    sine = longint'(quarter_sine[index]);
                end
                1: begin
                    cosine = -longint'(quarter_sine[index]);
                    sine = longint'(quarter_sine[64 - index]);
                end
                2: begin
                    cosine = -longint'(quarter_sine[64 - index]);
                    sine = -longint'(quarter_sine[index]);
                end
                default: begin
                    cosine = longint'(quarter_sine[index]);
                    sine = -longint'(quarter_sine[64 - index]);
                end
            endcase
            slot_re[channel][slot] = int'(saturate((next_re * cosine - next_im * sine + 2048) >>> 12, 16));
            slot_im[channel][slot] = int'(saturate((next_re * sine + next_im * cosine + 2048) >>> 12, 16));
        endfunction

        // locator processing of a complete scan
        function void locate(int channel);
            int bin_index[$];
            int bin_q[$];
            int peaks[$];
            int located[$];
            int positions[$];
            int count;
            int q;
            int previous_q;
            int next_q;
            int place;
            longint q_sum;
            int floor_q;
            int threshold;
            int i;
            int neighbour;
            int spacing;
            int previous_score;
            int next_score;
            int fraction;
            int centre;
            int position;
            int vision;
            int offset;
            int carrier_class[$];
            bit matched[LIST_SIZE];
            int found;
            int level;
            int value;

            // pilot bins, floor and local maxima
            q_sum = 0;
            for (int b = 0; b < 4 * ((window_last[channel] >> 4) + 1); b++) begin
                count = int'(bin_words[channel][b][15:11]);
                if (count != 0) begin
                    q = log_q4(bin_value(bin_words[channel][b])) - log_q4(longint'(count));
                    if (q < 0) begin
                        q = 0;
                    end
                    bin_index.push_back(b);
                    bin_q.push_back(q);
                    q_sum += longint'(q);
                end
            end
            floor_q = (bin_q.size() == 0) ? 0 : int'(q_sum / longint'(bin_q.size()));
            for (int k = 0; k < bin_q.size(); k++) begin
                previous_q = (k > 0) ? bin_q[k - 1] : 0;
                next_q = (k < bin_q.size() - 1) ? bin_q[k + 1] : 0;
                if (bin_q[k] > previous_q && bin_q[k] >= next_q) begin
                    place = peaks.size();
                    for (int p = 0; p < peaks.size(); p++) begin
                        if (bin_q[peaks[p]] < bin_q[k]) begin
                            place = p;
                            break;
                        end
                    end
                    peaks.insert(place, k);
                    if (peaks.size() > LIST_SIZE) begin
                        void'(peaks.pop_back());
                    end
                end
            end

            // carriers above the floor and their positions
            threshold = int'(symbol_config.threshold);
            for (int p = 0; p < peaks.size(); p++) begin
                i = peaks[p];
                if (bin_q[i] - floor_q >= threshold) begin
                    previous_q = (i > 0) ? bin_q[i - 1] : 0;
                    next_q = (i < bin_q.size() - 1) ? bin_q[i + 1] : 0;
                    centre = 256 * bin_index[i] + 96;
                    position = centre;
                    if (previous_q != 0 || next_q != 0) begin
                        // the tone lies on the side whose neighbour power times squared spacing is larger
                        previous_score = (previous_q != 0) ? previous_q + 2 * log_q4(longint'(bin_index[i]) - longint'(bin_index[i - 1])) : 0;
                        next_score = (next_q != 0) ? next_q + 2 * log_q4(longint'(bin_index[i + 1]) - longint'(bin_index[i])) : 0;
                        neighbour = (next_score >= previous_score) ? i + 1 : i - 1;
                        spacing = separation(bin_index[neighbour], bin_index[i]);
                        if (spacing <= 32) begin
                            fraction = (bin_q[i] - bin_q[neighbour]) >> 2;
                            offset = spacing * interpolation[fraction > 63 ? 63 : fraction];
                            position = (bin_index[neighbour] > bin_index[i]) ? centre + offset : centre - offset;
                            if (position < 0) begin
                                position = 0;
                            end
                            if (position > 8191 * 64 + 63) begin
                                position = 8191 * 64 + 63;
                            end
                        end
                    end
                    located.push_back(i);
                    positions.push_back(position);
                end
            end

            // vision, colour and sound
            for (int t = 0; t < located.size(); t++) begin
                if (t == 0) begin
                    carrier_class.push_back(1);
                end else begin
                    vision = (positions[t] >> 6) - (positions[0] >> 6);
                    if (vision >= 3972 - 8 && vision <= 3972 + 8) begin
                        carrier_class.push_back(2);
                    end else if (vision >= 4928 - 8 && vision <= 4928 + 8) begin
                        carrier_class.push_back(3);
                    end else begin
                        carrier_class.push_back(0);
                    end
                end
            end

            // slot matching and assignment
            for (int t = 0; t < LIST_SIZE; t++) begin
                matched[t] = 0;
            end
            for (int s = 0; s < num_slots; s++) begin
                if (!symbol_config.slot_enable[s]) begin
                    release_slot(channel, s);
                end
            end
            for (int s = 0; s < num_slots; s++) begin
                if (slot_active[channel][s]) begin
                    found = -1;
                    for (int t = 0; t < located.size(); t++) begin
                        if (!matched[t] && separation(positions[t], slot_position(channel, s)) <= MATCH_DISTANCE) begin
                            found = t;
                            break;
                        end
                    end
                    if (found >= 0) begin
                        matched[found] = 1;
                        slot_miss[channel][s] = 0;
                        slot_class[channel][s] = carrier_class[found];
                        slot_power[channel][s] = power_of(bin_q[located[found]]);
                    end else begin
                        slot_miss[channel][s]++;
                        if (slot_miss[channel][s] == 2) begin
                            release_slot(channel, s);
                        end
                    end
                end
            end
            for (int t = 0; t < located.size(); t++) begin
                if (!matched[t]) begin
                    for (int s = 0; s < num_slots; s++) begin
                        if (!slot_active[channel][s] && symbol_config.slot_enable[s]) begin
                            clear_loop(channel, s);
                            slot_active[channel][s] = 1;
                            slot_miss[channel][s] = 0;
                            slot_x[channel][s] = positions[t] << 6;
                            slot_xf[channel][s] = positions[t];
                            slot_class[channel][s] = carrier_class[t];
                            slot_power[channel][s] = power_of(bin_q[located[t]]);
                            break;
                        end
                    end
                end
            end

            noise[channel] = (floor_q >> 1) > 255 ? 255 : floor_q >> 1;

            // interference table
            for (int k = 0; k < 8192; k++) begin
                csi[channel][k] = 8'd0;
            end
            for (int t = 0; t < located.size(); t++) begin
                level = power_of(bin_q[located[t]]);
                for (int d = -32; d <= 32; d++) begin
                    offset = (positions[t] >> 6) + d;
                    if (offset >= 0 && offset < 8192) begin
                        value = level - attenuation[d < 0 ? -d : d];
                        if (value > int'(csi[channel][offset])) begin
                            csi[channel][offset] = 8'(value);
                        end
                    end
                end
            end
            table_valid[channel] = 1;

            located_total[channel] = located.size();
            for (int t = 0; t < LIST_SIZE; t++) begin
                located_positions[channel][t] = (t < located.size()) ? positions[t] : 0;
            end
        endfunction

        function int power_of(int q);
            return (q >> 1) > 255 ? 255 : q >> 1;
        endfunction

        // ring side
        function logic [15:0] ring_write(int address, logic [15:0] data);
            case (address)
                'h00: ring_config.cancel = data[0];
                'h01: ring_config.window = data;
                'h02: ring_config.threshold = data[7:0];
                'h03: {ring_config.kf, ring_config.kp} = data[7:0];
                'h04: ring_config.slot_enable = data[7:0] & 8'((1 << num_slots) - 1);
                'h05: ring_config.guard = data;
                'h06: ring_config.weight_ref = data[7:0];
                'h07: ring_config.frame = data[7:0];
                'h08: ring_config.p2_pilots = data[12:0];
                'h10: ring_config.last0 = data[11:0];
                'h11: ring_config.last1 = data[11:0];
                'h12: ring_config.last2 = data[11:0];
                'h13: ring_config.last3 = data[11:0];
                default: ;
            endcase
            return ring_read(address);
        endfunction

        // core status as the next status image would carry it, STATUS[1:0] aside
        function logic [15:0] core_status(int address);
            int channel;
            int slot;
            logic [15:0] value;
            value = '0;
            if (address >= 'h40 && address < 'h60) begin
                channel = (address - 'h40) >> 3;
                slot = (address - 'h40) & 7;
                if (slot < num_slots) begin
                    value = {slot_active[channel][slot] ? 1'b1 : 1'b0, 2'(slot_class[channel][slot]), 13'(slot_position(channel, slot) >> 6)};
                end
            end else if (address >= 'h60 && address < 'h80) begin
                channel = (address - 'h60) >> 3;
                slot = (address - 'h60) & 7;
                if (slot < num_slots) begin
                    value = {8'(slot_power[channel][slot]), slot_cancelling(channel, slot), slot_tracking[channel][slot], 6'(slot_position(channel, slot) & 63)};
                end
            end else if (address == 'h20) begin
                for (int ch = 0; ch < 4; ch++) begin
                    value[2 + ch] = table_valid[ch];
                    value[6 + ch] = protocol_error[ch];
                    value[10 + ch] = early_seen[ch];
                end
            end else if (address >= 'h21 && address <= 'h24) begin
                value = 16'(noise[address - 'h21]);
            end
            return value;
        endfunction

        function void hold_status();
            for (int address = 'h20; address < 'h80; address++) begin
                held_status[address - 'h20] = core_status(address);
            end
            held_config_received = config_received;
            held_config = core_config;
        endfunction

        function logic [15:0] ring_read(int address);
            logic [15:0] value;
            bit running;
            running = release_count == RELEASE_EDGES;
            if (address >= 'h20 && address < 'h80) begin
                value = running ? core_status(address) : held_status[address - 'h20];
                if (address == 'h20) begin
                    // while the core is held in reset the ring keeps the last image it received
                    if (running) begin
                        value[1] = 1'b1;
                        value[0] = config_received && core_config == ring_config;
                    end else begin
                        value[1] = status_fresh;
                        value[0] = status_fresh && held_config_received && held_config == ring_config;
                    end
                end
                return value;
            end
            case (address)
                'h00: value = {15'd0, ring_config.cancel};
                'h01: value = ring_config.window;
                'h02: value = {8'd0, ring_config.threshold};
                'h03: value = {8'd0, ring_config.kf, ring_config.kp};
                'h04: value = {8'd0, ring_config.slot_enable};
                'h05: value = ring_config.guard;
                'h06: value = {8'd0, ring_config.weight_ref};
                'h07: value = {8'd0, ring_config.frame};
                'h08: value = {3'd0, ring_config.p2_pilots};
                'h10: value = {4'd0, ring_config.last0};
                'h11: value = {4'd0, ring_config.last1};
                'h12: value = {4'd0, ring_config.last2};
                'h13: value = {4'd0, ring_config.last3};
                default: value = '0;
            endcase
            return value;
        endfunction

        function void ring_reset();
            ring_config = reset_config();
            status_fresh = 0;
            for (int i = 0; i < 96; i++) begin
                held_status[i] = '0;
            end
            held_config_received = 0;
        endfunction

        function void core_take_config();
            core_config = ring_config;
            config_received = 1;
        endfunction

        // figures for checks
        function int located_count(int channel);
            return located_total[channel];
        endfunction

        function int located_position(int channel, int index);
            return located_positions[channel][index];
        endfunction

    endclass

endpackage
