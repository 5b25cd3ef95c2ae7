class aci_tb_ofdm_source;

    localparam real PI = 3.141592653589793;
    localparam int  FFT_SIZE = 8192;
    localparam int  LEAK_SPAN = 256;

    aci_tb_scenario scenario;
    aci_tb_random   random;

    int  symbol_count[4];
    real tone_cycles[$];
    real tone_level[$];
    bit  continual[8192];

    // the symbol last built for each channel
    int  last[4];
    bit  p2[4];
    int  pilot_count[4];
    int  cell_re[4][8192];
    int  cell_im[4][8192];
    int  est_re[4][8192];
    int  est_im[4][8192];
    int  clean_re[4][8192];
    int  clean_im[4][8192];
    bit  pilot[4][8192];
    real leak_re[8192];
    real leak_im[8192];

    function new(aci_tb_scenario scenario, aci_tb_random random);
        this.scenario = scenario;
        this.random = random;
        for (int ch = 0; ch < 4; ch++) begin
            symbol_count[ch] = 0;
            last[ch] = 0;
            p2[ch] = 0;
            pilot_count[ch] = 0;
        end
        foreach (continual[k]) begin
            continual[k] = 0;
        end
        foreach (scenario.continual[i]) begin
            continual[scenario.continual[i] & 8191] = 1;
        end
        foreach (scenario.tone_position[i]) begin
            tone_cycles.push_back(scenario.tone_phase[i] / 360.0);
            tone_level.push_back(scenario.tone_amplitude[i]);
        end
    endfunction

    static function real fraction(real value);
        return value - $floor(value);
    endfunction

    static function int saturate(real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        if (rounded > 2047) begin
            return 2047;
        end
        if (rounded < -2048) begin
            return -2048;
        end
        return rounded;
    endfunction

    // pilot polarity from a fixed hash of the carrier
    static function real pilot_sign(int carrier);
        int unsigned hash;
        hash = carrier * 32'd1103515245 + 32'd12345;
        return hash[16] ? -1.0 : 1.0;
    endfunction

    function bit is_p2(int channel, int index);
        return scenario.frame_length[channel] > 0 && (index % scenario.frame_length[channel]) == 0;
    endfunction

    function bit is_pilot(int channel, int data_index, bit p2_symbol, int carrier, int last_carrier);
        int dx;
        int dy;
        if (carrier == 0 || carrier == last_carrier) begin
            return 1;
        end
        if (p2_symbol) begin
            return (carrier % 3) == 0;
        end
        if (continual[carrier]) begin
            return 1;
        end
        dx = scenario.pilot_dx[channel];
        dy = scenario.pilot_dy[channel];
        return (carrier % (dx * dy)) == dx * (data_index % dy);
    endfunction

    function void build(int channel, int last_carrier, int stop = -1);
        int  index;
        int  data_index;
        real level;
        real signal_re;
        real signal_im;
        real gain_re;
        real gain_im;
        real angle;
        real value_re;
        real value_im;
        real noise_re;
        real noise_im;
        bit  qam16;
        int  limit;

        limit = (stop >= 0 && stop < last_carrier) ? stop : last_carrier;
        index = symbol_count[channel];
        p2[channel] = is_p2(channel, index);
        last[channel] = last_carrier;
        data_index = scenario.frame_length[channel] > 0 ? (index % scenario.frame_length[channel]) - 1 : index;
        if (data_index < 0) begin
            data_index = 0;
        end
        qam16 = ((channel + index) % 2) == 1;
        level = scenario.level[channel];

        // amplitude steps and the P1 gap before a P2 symbol
        foreach (tone_level[t]) begin
            if (scenario.tone_channel[t] != channel) begin
                continue;
            end
            foreach (scenario.step_tone[i]) begin
                if (scenario.step_tone[i] == t && scenario.step_symbol[i] == index) begin
                    tone_level[t] = scenario.step_amplitude[i];
                end
            end
            if (p2[channel] && index > 0) begin
                tone_cycles[t] = fraction(tone_cycles[t] + fraction(scenario.tone_position[t] / 4.0));
            end
        end

        // leakage of every tone, exact for a tone over one useful period
        for (int k = 0; k <= limit; k++) begin
            leak_re[k] = 0.0;
            leak_im[k] = 0.0;
        end
        foreach (tone_level[t]) begin
            real position;
            real amplitude_re;
            real amplitude_im;
            int  low;
            int  high;
            if (scenario.tone_channel[t] != channel) begin
                continue;
            end
            position = scenario.tone_position[t];
            amplitude_re = tone_level[t] * $cos(2.0 * PI * tone_cycles[t]);
            amplitude_im = tone_level[t] * $sin(2.0 * PI * tone_cycles[t]);
            low = $rtoi($ceil(position - LEAK_SPAN));
            high = $rtoi($floor(position + LEAK_SPAN));
            if (low < 0) begin
                low = 0;
            end
            if (high > limit) begin
                high = limit;
            end
            for (int k = low; k <= high; k++) begin
                real offset;
                real magnitude;
                real kernel_re;
                real kernel_im;
                offset = position - k;
                if (offset < 1.0e-9 && offset > -1.0e-9) begin
                    kernel_re = 1.0;
                    kernel_im = 0.0;
                end else begin
                    magnitude = $sin(PI * offset) / (FFT_SIZE * $sin(PI * offset / FFT_SIZE));
                    angle = PI * offset * (FFT_SIZE - 1) / FFT_SIZE;
                    kernel_re = magnitude * $cos(angle);
                    kernel_im = magnitude * $sin(angle);
                end
                leak_re[k] += amplitude_re * kernel_re - amplitude_im * kernel_im;
                leak_im[k] += amplitude_re * kernel_im + amplitude_im * kernel_re;
            end
        end

        // cells
        pilot_count[channel] = 0;
        for (int k = 0; k <= limit; k++) begin
            angle = PI / 180.0 * scenario.channel_phase[channel]
                  + 2.0 * PI * k * scenario.channel_delay[channel] / FFT_SIZE;
            gain_re = level * $cos(angle);
            gain_im = level * $sin(angle);
            pilot[channel][k] = is_pilot(channel, data_index, p2[channel], k, last_carrier);
            if (pilot[channel][k]) begin
                pilot_count[channel]++;
                value_re = pilot_sign(k) * 4.0 / 3.0;
                value_im = 0.0;
            end else if (qam16) begin
                value_re = (2.0 * random.range(0, 3) - 3.0) / $sqrt(10.0);
                value_im = (2.0 * random.range(0, 3) - 3.0) / $sqrt(10.0);
            end else begin
                value_re = random.chance(0.5) ? 0.7071067811865476 : -0.7071067811865476;
                value_im = random.chance(0.5) ? 0.7071067811865476 : -0.7071067811865476;
            end
            signal_re = gain_re * value_re - gain_im * value_im;
            signal_im = gain_re * value_im + gain_im * value_re;
            noise_re = scenario.noise * random.gaussian();
            noise_im = scenario.noise * random.gaussian();
            cell_re[channel][k] = saturate(signal_re + noise_re + leak_re[k]);
            cell_im[channel][k] = saturate(signal_im + noise_im + leak_im[k]);
            clean_re[channel][k] = saturate(signal_re + noise_re);
            clean_im[channel][k] = saturate(signal_im + noise_im);
            if (pilot[channel][k]) begin
                est_re[channel][k] = saturate(signal_re);
                est_im[channel][k] = saturate(signal_im);
            end else begin
                est_re[channel][k] = saturate(gain_re);
                est_im[channel][k] = saturate(gain_im);
            end
        end

        // tone phase at the next symbol of the channel
        foreach (tone_level[t]) begin
            if (scenario.tone_channel[t] == channel) begin
                tone_cycles[t] = fraction(tone_cycles[t] + fraction(scenario.tone_position[t] * (1.0 + scenario.guard)));
            end
        end
        symbol_count[channel] = index + 1;
    endfunction

endclass
