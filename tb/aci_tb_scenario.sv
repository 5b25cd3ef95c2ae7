class aci_tb_scenario;

    string name;
    int    symbols;
    int    short_symbols;
    int    channels[$];
    int    last_carrier[4];
    int    window[4];
    int    pilot_dx[4];
    int    pilot_dy[4];
    int    frame_length[4];
    real   level[4];
    real   channel_phase[4];
    real   channel_delay[4];
    real   noise;
    real   guard;
    real   drop;
    real   timeout_us;

    // tones
    int  tone_channel[$];
    real tone_position[$];
    real tone_amplitude[$];
    real tone_phase[$];
    real tone_tolerance[$];

    // tone amplitude steps: tone, channel symbol index, new amplitude
    int  step_tone[$];
    int  step_symbol[$];
    real step_amplitude[$];

    // register writes after the resets
    int register_address[$];
    int register_value[$];

    int continual[$];

    function new();
        name = "";
        symbols = 1;
        short_symbols = 4;
        noise = 4.0;
        guard = 0.25;
        drop = 0.0;
        timeout_us = 2000.0;
        for (int ch = 0; ch < 4; ch++) begin
            last_carrier[ch] = 6816;
            window[ch] = 8;
            pilot_dx[ch] = 24;
            pilot_dy[ch] = 4;
            frame_length[ch] = 0;
            level[ch] = 360.0;
            channel_phase[ch] = 30.0 + 70.0 * ch;
            channel_delay[ch] = 1.0 + 2.0 * ch;
        end
    endfunction

    function bit load(string path);
        int    file;
        int    count;
        int    first;
        int    second;
        int    third;
        int    fourth;
        real   value;
        real   amplitude;
        real   phase;
        real   tolerance;
        real   delay;
        string line;
        string key;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scenario: cannot open %s", path);
            return 0;
        end
        name = path;
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            key = "";
            count = $sscanf(line, "%s", key);
            if (count < 1 || key.len() == 0 || key.substr(0, 0) == "#") begin
                continue;
            end
            if (key == "symbols") begin
                count = $sscanf(line, "%s %d", key, symbols);
            end else if (key == "short_symbols") begin
                count = $sscanf(line, "%s %d", key, short_symbols);
            end else if (key == "channels") begin
                first = -1;
                second = -1;
                third = -1;
                fourth = -1;
                // a short line reads as end of input in some simulators, so try the longest form first
                count = $sscanf(line, "%s %d %d %d %d", key, first, second, third, fourth);
                if (count != 5) begin
                    count = $sscanf(line, "%s %d %d %d", key, first, second, third);
                end
                if (count != 5 && count != 4) begin
                    count = $sscanf(line, "%s %d %d", key, first, second);
                end
                if (count < 3 || count > 5) begin
                    count = $sscanf(line, "%s %d", key, first);
                end
                channels.delete();
                if (count > 1) channels.push_back(first);
                if (count > 2) channels.push_back(second);
                if (count > 3) channels.push_back(third);
                if (count > 4) channels.push_back(fourth);
            end else if (key == "last") begin
                count = $sscanf(line, "%s %d %d", key, first, second);
                last_carrier[first & 3] = second;
            end else if (key == "window") begin
                count = $sscanf(line, "%s %d %d", key, first, second);
                window[first & 3] = second;
            end else if (key == "pilots") begin
                count = $sscanf(line, "%s %d %d %d", key, first, second, third);
                pilot_dx[first & 3] = second;
                pilot_dy[first & 3] = third;
            end else if (key == "frame") begin
                count = $sscanf(line, "%s %d %d", key, first, second);
                frame_length[first & 3] = second;
            end else if (key == "response") begin
                count = $sscanf(line, "%s %d %f %f", key, first, value, delay);
                channel_phase[first & 3] = value;
                channel_delay[first & 3] = delay;
            end else if (key == "level") begin
                count = $sscanf(line, "%s %d %f", key, first, value);
                level[first & 3] = value;
            end else if (key == "noise") begin
                count = $sscanf(line, "%s %f", key, noise);
            end else if (key == "guard") begin
                count = $sscanf(line, "%s %f", key, guard);
            end else if (key == "drop") begin
                count = $sscanf(line, "%s %f", key, drop);
            end else if (key == "timeout_us") begin
                count = $sscanf(line, "%s %f", key, timeout_us);
            end else if (key == "tone") begin
                tolerance = 0.0;
                count = $sscanf(line, "%s %d %f %f %f %f", key, first, value, amplitude, phase, tolerance);
                if (count != 6) begin
                    tolerance = 0.0;
                    count = $sscanf(line, "%s %d %f %f %f", key, first, value, amplitude, phase);
                end
                if (count != 5 && count != 6) begin
                    $display("scenario: short tone line in %s: %s", path, line);
                    return 0;
                end
                tone_channel.push_back(first);
                tone_position.push_back(value);
                tone_amplitude.push_back(amplitude);
                tone_phase.push_back(phase);
                tone_tolerance.push_back(tolerance);
            end else if (key == "step") begin
                count = $sscanf(line, "%s %d %d %f", key, first, second, amplitude);
                step_tone.push_back(first);
                step_symbol.push_back(second);
                step_amplitude.push_back(amplitude);
            end else if (key == "reg") begin
                count = $sscanf(line, "%s %h %h", key, first, second);
                register_address.push_back(first);
                register_value.push_back(second);
            end else begin
                $display("scenario: unknown key %s in %s", key, path);
                return 0;
            end
        end
        $fclose(file);
        return 1;
    endfunction

    function bit load_continual(string path);
        int file;
        int count;
        int carrier;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scenario: cannot open %s", path);
            return 0;
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%d", carrier);
            if (count == 1) begin
                continual.push_back(carrier);
            end else begin
                break;
            end
        end
        $fclose(file);
        return continual.size() > 0;
    endfunction

endclass
