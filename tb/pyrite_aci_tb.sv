module pyrite_aci_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import aci_model_pkg::*;

    localparam logic [3:0] RING_NODE = 4'h3;
    localparam int         G_MIN = 1536;
    localparam int         LOCATOR_CYCLES = 1500;
    localparam real        SETTLE_NS = 2500.0;
    localparam real        RING_PERIOD = 50.006;
    localparam real        RING_OFFSET = 13.321;
    localparam int         PRINT_LIMIT = 8;
    localparam int         CONFIG_COUNT = 13;
    localparam int         FAR_PAST = -1000000;

    // clocks, resets and ports
    real  core_period = 7.8125;
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_clk = 1'b0;
    logic ring_rst_n = 1'b1;

    logic        in_valid = 1'b0;
    logic        in_pilot = 1'b0;
    logic        in_symbol_start = 1'b0;
    logic [11:0] in_cell_re = '0;
    logic [11:0] in_cell_im = '0;
    logic [11:0] in_est_re = '0;
    logic [11:0] in_est_im = '0;
    logic [12:0] in_carrier = '0;
    logic [1:0]  in_channel = '0;

    logic        out_valid;
    logic        out_pilot;
    logic        out_symbol_start;
    logic [11:0] out_cell_re;
    logic [11:0] out_cell_im;
    logic [11:0] out_est_re;
    logic [11:0] out_est_im;
    logic [12:0] out_carrier;
    logic [1:0]  out_channel;
    logic [7:0]  out_weight;

    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    pyrite_aci dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .in_valid         (in_valid),
        .in_pilot         (in_pilot),
        .in_symbol_start  (in_symbol_start),
        .in_cell_re       (in_cell_re),
        .in_cell_im       (in_cell_im),
        .in_est_re        (in_est_re),
        .in_est_im        (in_est_im),
        .in_carrier       (in_carrier),
        .in_channel       (in_channel),
        .out_valid        (out_valid),
        .out_pilot        (out_pilot),
        .out_symbol_start (out_symbol_start),
        .out_cell_re      (out_cell_re),
        .out_cell_im      (out_cell_im),
        .out_est_re       (out_est_re),
        .out_est_im       (out_est_im),
        .out_carrier      (out_carrier),
        .out_channel      (out_channel),
        .out_weight       (out_weight),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    aci_model          model;
    int                num_slots = 0;
    aci_tb_scenario    scenario;
    aci_tb_random      random;
    aci_tb_random      fill_random;
    aci_tb_random      ring_random;
    aci_tb_ofdm_source source;
    string             test_name = "";
    int                seed = 1;

    int  core_edge = 0;
    bit  core_judging = 0;
    int  cell_driven_edge = -1;

    // verdict
    int core_mismatches = 0;
    int core_compared = 0;
    int ring_mismatches = 0;
    int ring_compared = 0;
    int check_failures = 0;

    function automatic void fail(string message);
        check_failures++;
        $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
    endfunction

    // register map
    int          config_address[CONFIG_COUNT] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08,
                                                  'h10, 'h11, 'h12, 'h13};
    logic [15:0] config_reset[CONFIG_COUNT] = '{16'h0001, 16'h7777, 16'h0040, 16'h0042,
                                                16'h00ff, 16'h4000, 16'h0040,
                                                16'h0000, 16'd1000, 16'd2720, 16'd2720,
                                                16'd2720, 16'd2720};

    function automatic int config_index(int address);
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            if (config_address[i] == address) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic bit status_address(int address);
        return (address >= 'h20 && address <= 'h24) || (address >= 'h40 && address <= 'h7f);
    endfunction

    function automatic bit listed_address(int address);
        if (config_index(address) >= 0 || (address >= 'h20 && address <= 'h24)) begin
            return 1;
        end
        return address >= 'h40 && address <= 'h7f && (address & 7) < num_slots;
    endfunction

    // what the ring holds and what the model core was last given
    logic [15:0] ring_shadow[CONFIG_COUNT];
    logic [15:0] core_shadow[CONFIG_COUNT];
    bit          ring_known = 0;
    bit          config_dirty = 1;
    bit          take_pending = 1;
    realtime     config_quiet = 0.0;

    function automatic bit shadows_equal();
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            if (ring_shadow[i] !== core_shadow[i]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic void config_changed(realtime quiet);
        take_pending = 1;
        if (!ring_known || !shadows_equal()) begin
            config_dirty = 1;
        end
        if (quiet > config_quiet) begin
            config_quiet = quiet;
        end
    endfunction

    function automatic void config_take();
        model.core_take_config();
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            core_shadow[i] = ring_shadow[i];
        end
        take_pending = 0;
        config_dirty = 0;
    endfunction

    // read-only registers are compared once the core has been quiet long enough
    realtime status_quiet = 0.0;
    int      status_epoch = 0;
    bit      core_reset_active = 0;
    bit      ring_reset_active = 0;
    int      readonly_checked = 0;
    int      readonly_unchecked = 0;

    function automatic void status_event(realtime quiet);
        if (quiet > status_quiet) begin
            status_quiet = quiet;
        end
        status_epoch++;
    endfunction

    function automatic bit status_settled();
        return core_judging && ring_known && !core_reset_active && !ring_reset_active && !take_pending
            && $realtime >= status_quiet;
    endfunction

    // core side: model step at the rising edge, comparison at the falling edge
    realtime       core_reset_time = -1.0;
    aci_cell_in_t  core_sample;
    aci_cell_out_t core_expected;
    aci_cell_out_t core_actual;
    realtime       core_edge_time;

    // latency and throughput
    bit measuring = 0;
    int latency_queue[$];
    int latency_min = 1000000;
    int latency_max = -1;
    int measured_inputs = 0;
    int measured_outputs = 0;
    int first_output_edge = -1;
    int last_output_edge = -1;

    // residual interference around chosen tones
    localparam int  WINDOW_REACH = 31;
    localparam real CANCEL_GOAL_DB = 15.0;
    localparam real ADDED_LIMIT_DB = 1.0;

    typedef enum int {TONE_CANCELLED, TONE_TRACKED, TONE_OPEN, TONE_ON_CARRIER} tone_kind_t;

    int         residual_tone[$];
    tone_kind_t residual_kind[$];
    real        residual_before[$];
    real        residual_after[$];
    int         residual_cells[$];
    bit         residual_pilot[$];
    int         residual_count[$];
    int         residual_first[$];
    real        settled_before[$];
    real        settled_after[$];
    int         settled_cells[$];
    int         settled_symbols[$];
    int         residual_symbol[4] = '{0, 0, 0, 0};
    int         residual_span = 16;

    function automatic void report_field(string field, longint dut_value, longint model_value);
        $display("  %s: dut %0d, model %0d", field, dut_value, model_value);
    endfunction

    function automatic void compare_core();
        core_actual = {out_valid, out_pilot, out_symbol_start, out_cell_re, out_cell_im, out_est_re,
                       out_est_im, out_carrier, out_channel, out_weight};
        core_compared++;
        if (core_actual === core_expected) begin
            return;
        end
        core_mismatches++;
        if (core_mismatches > PRINT_LIMIT) begin
            return;
        end
        $display("MISMATCH core at %0.3f ns, core_clk edge %0d (compared cycle %0d):",
                 core_edge_time, core_edge, core_compared);
        if (core_actual.valid !== core_expected.valid) report_field("out_valid", longint'(core_actual.valid), longint'(core_expected.valid));
        if (core_actual.pilot !== core_expected.pilot) report_field("out_pilot", longint'(core_actual.pilot), longint'(core_expected.pilot));
        if (core_actual.symbol_start !== core_expected.symbol_start) report_field("out_symbol_start", longint'(core_actual.symbol_start), longint'(core_expected.symbol_start));
        if (core_actual.cell_re !== core_expected.cell_re) report_field("out_cell_re", longint'(core_actual.cell_re), longint'(core_expected.cell_re));
        if (core_actual.cell_im !== core_expected.cell_im) report_field("out_cell_im", longint'(core_actual.cell_im), longint'(core_expected.cell_im));
        if (core_actual.est_re !== core_expected.est_re) report_field("out_est_re", longint'(core_actual.est_re), longint'(core_expected.est_re));
        if (core_actual.est_im !== core_expected.est_im) report_field("out_est_im", longint'(core_actual.est_im), longint'(core_expected.est_im));
        if (core_actual.carrier !== core_expected.carrier) report_field("out_carrier", longint'(core_actual.carrier), longint'(core_expected.carrier));
        if (core_actual.channel !== core_expected.channel) report_field("out_channel", longint'(core_actual.channel), longint'(core_expected.channel));
        if (core_actual.weight !== core_expected.weight) report_field("out_weight", longint'(core_actual.weight), longint'(core_expected.weight));
        $display("  model carrier %0d channel %0d", core_expected.carrier, core_expected.channel);
    endfunction

    function automatic void measure_output();
        int latency;
        if (out_valid !== 1'b1 || latency_queue.size() == 0) begin
            return;
        end
        latency = core_edge - latency_queue.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        measured_outputs++;
        if (first_output_edge < 0) begin
            first_output_edge = core_edge;
        end
        last_output_edge = core_edge;
    endfunction

    function automatic real decibels(real power);
        return power > 1.0e-9 ? 10.0 * $log10(power) : -90.0;
    endfunction

    // carriers that hold a pilot in some symbol of the channel's pattern, band edges aside
    function automatic bit pattern_pilot(int channel, int carrier);
        if (carrier <= 0 || carrier >= scenario.last_carrier[channel]) begin
            return 0;
        end
        return source.continual[carrier] || carrier % scenario.pilot_dx[channel] == 0;
    endfunction

    function automatic bit continual_within(int channel, real position, real reach);
        for (int k = $rtoi($ceil(position - reach)); k <= $rtoi($floor(position + reach)); k++) begin
            if (k > 0 && k < scenario.last_carrier[channel] && source.continual[k]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic int pilot_below(int channel, real position);
        for (int k = $rtoi($floor(position)); k > 0; k--) begin
            if (pattern_pilot(channel, k)) begin
                return k;
            end
        end
        return -1;
    endfunction

    function automatic int pilot_above(int channel, real position);
        for (int k = $rtoi($floor(position)) + 1; k < scenario.last_carrier[channel]; k++) begin
            if (pattern_pilot(channel, k)) begin
                return k;
            end
        end
        return -1;
    endfunction

    // the rows of the specification's table of cancellation by pilot pattern
    function automatic tone_kind_t tone_kind(int tone);
        int  channel;
        real position;
        real offset;
        channel = scenario.tone_channel[tone];
        position = scenario.tone_position[tone];
        offset = position - $floor(position);
        if (offset <= 1.0 / 64.0 || offset >= 63.0 / 64.0
            || pilot_below(channel, position) < 0 || pilot_above(channel, position) < 0) begin
            return TONE_ON_CARRIER;
        end
        if (scenario.pilot_dx[channel] == 3 || continual_within(channel, position, 2.0)) begin
            return TONE_CANCELLED;
        end
        if (scenario.pilot_dx[channel] * scenario.pilot_dy[channel] > 64 && !continual_within(channel, position, 32.0)) begin
            return TONE_TRACKED;
        end
        return TONE_OPEN;
    endfunction

    function automatic string kind_name(tone_kind_t kind);
        case (kind)
            TONE_CANCELLED: return "cancelled";
            TONE_TRACKED: return "tracked, not subtracted";
            TONE_OPEN: return "outside the table";
            default: return "on a carrier";
        endcase
    endfunction

    // the two nearest pilots around the tone share a symbol, so that the fine stage's sign
    // test forms: one of them is continual, or P2 symbols carry both under a dense pattern
    function automatic bit tone_votes(int tone);
        int  channel;
        real position;
        int  below;
        int  above;
        channel = scenario.tone_channel[tone];
        position = scenario.tone_position[tone];
        below = pilot_below(channel, position);
        above = pilot_above(channel, position);
        if (below < 0 || above < 0) begin
            return 0;
        end
        if (source.continual[below] || source.continual[above]) begin
            return 1;
        end
        return scenario.frame_length[channel] > 0 && scenario.pilot_dx[channel] == 3;
    endfunction

    // the first symbol of the channel to use the tone's slot: the one after the scan of the first
    // window that the tone fills completely, windows starting at the channel's first symbol
    function automatic int settle_start(int tone);
        int window;
        int appear;
        window = scenario.window[scenario.tone_channel[tone]];
        window = window < 2 ? 2 : window;
        appear = scenario.tone_amplitude[tone] != 0.0 ? 0 : -1;
        foreach (scenario.step_tone[i]) begin
            if (scenario.step_tone[i] == tone && scenario.step_amplitude[i] != 0.0
                && (appear < 0 || scenario.step_symbol[i] < appear)) begin
                appear = scenario.step_symbol[i];
            end
        end
        appear = appear < 0 ? 0 : appear;
        return ((appear + window - 1) / window + 1) * window + 1;
    endfunction

    // two fine-stage passes (2 Dy symbols each with the sign test, 4 Dy without) and 12 symbols
    // of loop updates, counted in symbols with a pilot in the slot's window
    function automatic int settle_length(int tone);
        return (tone_votes(tone) ? 4 : 8) * scenario.pilot_dy[scenario.tone_channel[tone]] + 12;
    endfunction

    // tones that cannot settle within the run are only reported, which saves their measurement
    function automatic void residual_setup(int run_symbols[4]);
        int channel;
        int settled;
        foreach (scenario.tone_position[t]) begin
            channel = scenario.tone_channel[t];
            settled = settle_start(t) + settle_length(t);
            if (settled >= run_symbols[channel]) begin
                $display("cancellation channel %0d tone at %0.3f, %s: settles from symbol %0d at the earliest, beyond the run's %0d symbols",
                         channel, scenario.tone_position[t], kind_name(tone_kind(t)), settled, run_symbols[channel]);
                continue;
            end
            residual_tone.push_back(t);
            residual_kind.push_back(tone_kind(t));
            residual_before.push_back(0.0);
            residual_after.push_back(0.0);
            residual_cells.push_back(0);
            residual_pilot.push_back(0);
            residual_count.push_back(0);
            residual_first.push_back(-1);
            settled_before.push_back(0.0);
            settled_after.push_back(0.0);
            settled_cells.push_back(0);
            settled_symbols.push_back(0);
        end
    endfunction

    function automatic void residual_symbol_end(int i, int symbol);
        int tone;
        bit measured;
        tone = residual_tone[i];
        measured = residual_first[i] >= 0 && symbol >= residual_first[i];
        if (residual_cells[i] > 0) begin
            $display("residual channel %0d symbol %0d tone at %0.3f: %0.1f dB before, %0.1f dB after (cell LSB squared)%s",
                     scenario.tone_channel[tone], symbol, scenario.tone_position[tone],
                     decibels(residual_before[i] / residual_cells[i]), decibels(residual_after[i] / residual_cells[i]),
                     measured ? ", settled" : "");
        end
        if (measured) begin
            settled_before[i] += residual_before[i];
            settled_after[i] += residual_after[i];
            settled_cells[i] += residual_cells[i];
            settled_symbols[i]++;
        end else if (symbol >= settle_start(tone) && residual_pilot[i]) begin
            residual_count[i]++;
            if (residual_count[i] == settle_length(tone)) begin
                residual_first[i] = symbol + 1;
            end
        end
        residual_before[i] = 0.0;
        residual_after[i] = 0.0;
        residual_cells[i] = 0;
        residual_pilot[i] = 0;
    endfunction

    function automatic void measure_residual();
        int channel;
        int carrier;
        real before_re;
        real before_im;
        real after_re;
        real after_im;
        if (out_valid !== 1'b1 || residual_tone.size() == 0) begin
            return;
        end
        channel = int'(out_channel);
        carrier = int'(out_carrier);
        foreach (residual_tone[i]) begin
            int  tone;
            real distance;
            tone = residual_tone[i];
            if (scenario.tone_channel[tone] != channel) begin
                continue;
            end
            distance = carrier - scenario.tone_position[tone];
            if (source.pilot[channel][carrier]) begin
                if (distance <= WINDOW_REACH && distance >= -WINDOW_REACH) begin
                    residual_pilot[i] = 1;
                end
                continue;
            end
            if (distance > residual_span || distance < -residual_span) begin
                continue;
            end
            before_re = source.cell_re[channel][carrier] - source.clean_re[channel][carrier];
            before_im = source.cell_im[channel][carrier] - source.clean_im[channel][carrier];
            after_re = int'($signed(out_cell_re)) - source.clean_re[channel][carrier];
            after_im = int'($signed(out_cell_im)) - source.clean_im[channel][carrier];
            residual_before[i] += before_re * before_re + before_im * before_im;
            residual_after[i] += after_re * after_re + after_im * after_im;
            residual_cells[i]++;
        end
        if (carrier == source.last[channel]) begin
            foreach (residual_tone[i]) begin
                if (scenario.tone_channel[residual_tone[i]] == channel) begin
                    residual_symbol_end(i, residual_symbol[channel]);
                end
            end
            residual_symbol[channel]++;
        end
    endfunction

    // residual over the settled symbols against the same cells uncancelled, for every tone
    function automatic void report_cancellation(bit required);
        int  tone;
        int  counted;
        real before_db;
        real after_db;
        real worst;
        worst = 1.0e9;
        counted = 0;
        foreach (residual_tone[i]) begin
            tone = residual_tone[i];
            if (settled_cells[i] == 0) begin
                $display("cancellation channel %0d tone at %0.3f, %s: not settled within the run",
                         scenario.tone_channel[tone], scenario.tone_position[tone], kind_name(residual_kind[i]));
                continue;
            end
            before_db = decibels(settled_before[i] / settled_cells[i]);
            after_db = decibels(settled_after[i] / settled_cells[i]);
            $display("cancellation channel %0d tone at %0.3f, %s: symbols %0d to %0d, %0.1f dB before, %0.1f dB after, %0.1f dB down",
                     scenario.tone_channel[tone], scenario.tone_position[tone], kind_name(residual_kind[i]),
                     residual_first[i], residual_first[i] + settled_symbols[i] - 1, before_db, after_db,
                     before_db - after_db);
            if (residual_kind[i] == TONE_CANCELLED) begin
                counted++;
                if (before_db - after_db < worst) begin
                    worst = before_db - after_db;
                end
                if (before_db - after_db < CANCEL_GOAL_DB) begin
                    fail($sformatf("tone at %0.3f of channel %0d cancelled by %0.1f dB, under %0.1f dB",
                                   scenario.tone_position[tone], scenario.tone_channel[tone], before_db - after_db,
                                   CANCEL_GOAL_DB));
                end
            end else if (after_db - before_db > ADDED_LIMIT_DB) begin
                fail($sformatf("tone at %0.3f of channel %0d is not cancelled, but its residual rose by %0.1f dB",
                               scenario.tone_position[tone], scenario.tone_channel[tone], after_db - before_db));
            end
        end
        if (counted > 0) begin
            $display("FIGURE cancellation_db %0.1f", worst);
        end else if (required) begin
            fail("no cancelled tone settled within the run");
        end
    endfunction

    always @(posedge core_clk) begin
        core_sample.valid = in_valid;
        core_sample.pilot = in_pilot;
        core_sample.symbol_start = in_symbol_start;
        core_sample.cell_re = in_cell_re;
        core_sample.cell_im = in_cell_im;
        core_sample.est_re = in_est_re;
        core_sample.est_im = in_est_im;
        core_sample.carrier = in_carrier;
        core_sample.channel = in_channel;
        if (model != null) begin
            core_expected = model.step(core_rst_n, core_sample);
        end
        core_edge = core_edge + 1;
        core_edge_time = $realtime;
        if (!core_rst_n) begin
            core_judging = 1;
        end
    end

    // one falling-edge slot compares, hands the model its configuration and fills idle cycles,
    // because every extra time slot costs a full evaluation of the design
    always @(negedge core_clk) begin
        // an assertion since the rising edge has already cleared the outputs
        if (core_judging && !(core_reset_time > core_edge_time)) begin
            compare_core();
        end
        measure_output();
        measure_residual();
        if (take_pending && ring_known && !core_reset_active && $realtime >= config_quiet) begin
            config_take();
        end
        if (cell_driven_edge != core_edge) begin
            in_valid = 1'b0;
            in_pilot = fill_random.chance(0.5);
            in_symbol_start = fill_random.chance(0.5);
            in_cell_re = 12'(fill_random.next32());
            in_cell_im = 12'(fill_random.next32());
            in_est_re = 12'(fill_random.next32());
            in_est_im = 12'(fill_random.next32());
            in_carrier = 13'(fill_random.next32());
            in_channel = 2'(fill_random.next32());
        end
    end

    // ring side
    int          ring_edge = 0;
    bit          ring_judging = 0;
    realtime     ring_reset_time = -1.0;
    logic [2:0]  ring_sync_model = 3'b000;
    logic [31:0] ring_queue[$];
    int          ring_queue_id[$];
    int          ring_next_id = 0;
    int          ring_drive_id = 0;
    int          ring_done_id = 0;
    bit          ring_chaos = 0;
    logic [15:0] readback[256];
    bit          readback_checked[256];
    bit          frame_checked[int];
    logic [31:0] ring_raw_response = '0;

    always @(negedge ring_rst_n) begin
        ring_sync_model = 3'b000;
    end

    function automatic void note_ring_write(int address, logic [15:0] value);
        int index;
        index = config_index(address);
        if (index >= 0) begin
            ring_shadow[index] = value;
            config_changed($realtime + SETTLE_NS);
        end
        status_event($realtime + SETTLE_NS);
    endfunction

    logic        ring_frame_valid;
    logic [31:0] ring_frame;
    int          ring_frame_id;
    bit          ring_in_reset;
    bit          ring_served;
    bit          ring_masked;
    logic        ring_expect_valid;
    logic [31:0] ring_expect_data;
    logic [15:0] ring_value;
    int          ring_address;
    realtime     ring_edge_time;

    always @(posedge ring_clk) begin
        ring_frame_valid = ring_in_valid;
        ring_frame = ring_in_data;
        ring_frame_id = ring_drive_id;
        ring_in_reset = !ring_rst_n || !ring_sync_model[2] || !ring_judging;
        ring_sync_model = ring_rst_n ? {ring_sync_model[1:0], 1'b1} : 3'b000;
        ring_edge = ring_edge + 1;
        ring_edge_time = $realtime;
        ring_served = 0;
        ring_masked = 0;
        ring_expect_valid = 0;
        ring_expect_data = '0;
        ring_address = int'(ring_frame[23:16]);
        if (ring_frame_valid && !ring_in_reset) begin
            ring_expect_valid = 1;
            ring_expect_data = ring_frame;
            if (ring_frame[31:28] == RING_NODE && !ring_frame[26]) begin
                ring_served = 1;
                if (ring_frame[27]) begin
                    ring_value = model.ring_write(ring_address, ring_frame[15:0]);
                    note_ring_write(ring_address, ring_value);
                end else begin
                    ring_value = model.ring_read(ring_address);
                end
                ring_expect_data[26] = 1'b1;
                ring_expect_data[15:0] = ring_value;
                ring_masked = status_address(ring_address) && !status_settled();
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_judging && !(ring_reset_time > ring_edge_time)) begin
            ring_compared++;
            if (ring_out_valid !== ring_expect_valid
                || (!ring_masked && ring_out_data !== ring_expect_data)
                || (ring_masked && ring_out_data[31:16] !== ring_expect_data[31:16])) begin
                ring_mismatches++;
                if (ring_mismatches <= PRINT_LIMIT) begin
                    $display("MISMATCH ring at %0.3f ns, ring edge %0d: in %0d %08h -> dut %0d %08h, expected %0d %08h%s",
                             ring_edge_time, ring_edge, ring_frame_valid, ring_frame, ring_out_valid, ring_out_data,
                             ring_expect_valid, ring_expect_data, ring_masked ? " (data not judged)" : "");
                end
            end
        end
        if (ring_served) begin
            readback[ring_address] = ring_out_data[15:0];
            readback_checked[ring_address] = !ring_masked;
            if (status_address(ring_address)) begin
                if (ring_masked) readonly_unchecked++;
                else readonly_checked++;
            end
        end
        if (ring_frame_valid && ring_frame_id != 0) begin
            frame_checked[ring_frame_id] = ring_served && !ring_masked;
            ring_done_id = ring_frame_id;
            ring_raw_response = ring_out_data;
        end
    end

    task automatic ring_driver();
        forever begin
            @(negedge ring_clk);
            if (ring_queue.size() > 0) begin
                ring_in_valid = 1'b1;
                ring_in_data = ring_queue.pop_front();
                ring_drive_id = ring_queue_id.pop_front();
            end else begin
                ring_in_valid = ring_chaos ? ring_random.chance(0.5) : 1'b0;
                ring_in_data = ring_random.next32();
                ring_drive_id = 0;
            end
        end
    endtask

    function automatic int ring_push(logic [31:0] frame);
        ring_next_id++;
        ring_queue.push_back(frame);
        ring_queue_id.push_back(ring_next_id);
        return ring_next_id;
    endfunction

    task automatic ring_wait(int id);
        for (int i = 0; i < 2000; i++) begin
            if (ring_done_id >= id) begin
                return;
            end
            @(posedge ring_clk);
        end
        fail($sformatf("ring frame %0d never left the queue", id));
        finish_test();
    endtask

    function automatic logic [31:0] request(bit write, int address, logic [15:0] data);
        return {RING_NODE, write, 1'b0, 2'b00, address[7:0], data};
    endfunction

    task automatic ring_write(int address, logic [15:0] data);
        ring_wait(ring_push(request(1, address, data)));
    endtask

    task automatic ring_read(int address, output logic [15:0] value);
        ring_wait(ring_push(request(0, address, 16'(ring_random.next32()))));
        value = readback[address];
    endtask

    // core stimulus
    int  last_member_edge[4] = '{FAR_PAST, FAR_PAST, FAR_PAST, FAR_PAST};
    int  symbol_last[4] = '{6816, 6816, 6816, 6816};
    bit  tracker_active = 0;
    int  tracker_channel = 0;
    int  tracker_next = 0;
    int  cells_sent = 0;

    task automatic core_tick();
        @(negedge core_clk);
    endtask

    function automatic bit last_candidate(int channel, int carrier);
        int index;
        index = config_index('h10 + channel);
        return carrier == symbol_last[channel] || carrier == 4096 + int'(ring_shadow[index])
            || carrier == 4096 + int'(core_shadow[index]);
    endfunction

    function automatic void note_cell(bit start, int carrier, int channel, bit last_cell);
        int sample_edge;
        sample_edge = core_edge + 1;
        cells_sent++;
        if (measuring) begin
            latency_queue.push_back(sample_edge);
            measured_inputs++;
        end
        if (start) begin
            status_event($realtime + SETTLE_NS);
            tracker_active = 1;
            tracker_channel = channel;
            tracker_next = carrier + 1;
            last_member_edge[channel] = sample_edge;
        end else if (tracker_active && channel == tracker_channel && carrier == tracker_next) begin
            tracker_next++;
            last_member_edge[channel] = sample_edge;
        end else begin
            status_event($realtime + SETTLE_NS);
        end
        if (last_cell || last_candidate(channel, carrier)) begin
            status_event($realtime + LOCATOR_CYCLES * core_period + SETTLE_NS);
        end
        if (last_cell) begin
            tracker_active = 0;
        end
    endfunction

    bit gate_enabled = 1;

    task automatic config_gate();
        if (!gate_enabled) begin
            return;
        end
        while (take_pending && (config_dirty || !ring_known)) begin
            core_tick();
        end
    endtask

    task automatic send_cell(bit valid, bit pilot, bit start, int cell_re, int cell_im, int est_re, int est_im,
                             int carrier, int channel, bit last_cell = 0);
        if (valid && start) begin
            config_gate();
        end
        core_tick();
        cell_driven_edge = core_edge;
        in_valid = valid;
        in_pilot = pilot;
        in_symbol_start = start;
        in_cell_re = 12'(cell_re);
        in_cell_im = 12'(cell_im);
        in_est_re = 12'(est_re);
        in_est_im = 12'(est_im);
        in_carrier = 13'(carrier);
        in_channel = 2'(channel);
        if (valid) begin
            note_cell(start, carrier, channel, last_cell);
        end
    endtask

    task automatic send_idle(int cycles);
        repeat (cycles) begin
            core_tick();
        end
    endtask

    // one cell of the channel's symbol buffer, any flags
    task automatic send_buffer_cell(int channel, int carrier, bit start, bit last_cell = 0);
        send_cell(1, source.pilot[channel][carrier], start, source.cell_re[channel][carrier],
                  source.cell_im[channel][carrier], source.est_re[channel][carrier],
                  source.est_im[channel][carrier], carrier, channel, last_cell);
    endtask

    task automatic wait_gap(int channel, int gap = G_MIN + 2);
        while (core_edge + 2 - last_member_edge[channel] < gap) begin
            core_tick();
        end
    endtask

    task automatic send_symbol(int channel, int cut = -1, int start = 0, bit respect_gap = 1,
                               real drop = -1.0, int reset_at = -1, int reset_cycles = 4);
        int  stop;
        real drop_probability;
        stop = (cut >= 0 && cut < symbol_last[channel]) ? cut : symbol_last[channel];
        source.build(channel, symbol_last[channel], stop);
        if (respect_gap) begin
            wait_gap(channel);
        end
        drop_probability = drop >= 0.0 ? drop : scenario.drop;
        for (int k = start; k <= stop; k++) begin
            if (k != start && drop_probability > 0.0 && random.chance(drop_probability)) begin
                send_idle(random.range(1, 3));
            end
            if (k == reset_at) begin
                fork
                    core_reset(reset_cycles);
                join_none
            end
            send_buffer_cell(channel, k, k == start, k == stop);
        end
    endtask

    task automatic run_rounds(int rounds);
        for (int r = 0; r < rounds; r++) begin
            foreach (scenario.channels[i]) begin
                send_symbol(scenario.channels[i]);
            end
        end
    endtask

    // resets
    int core_resets = 0;
    int ring_resets = 0;

    task automatic core_reset_now(int cycles);
        realtime phase;

        // keep an asynchronous assertion off the clock edges, where the sampled level would be a race
        phase = $realtime - core_edge_time;
        if (phase < 0.002 || phase > core_period - 0.002
            || (phase > core_period / 2.0 - 0.002 && phase < core_period / 2.0 + 0.002)) begin
            #(0.003);
        end
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        core_reset_active = 1;
        core_judging = 1;
        status_event($realtime);
        latency_queue.delete();
        repeat (cycles) begin
            @(posedge core_clk);
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            core_shadow[i] = config_reset[i];
        end
        config_changed($realtime + 3 * core_period + SETTLE_NS);
        status_event($realtime + 3 * core_period + SETTLE_NS);
        tracker_active = 0;
        for (int ch = 0; ch < 4; ch++) begin
            last_member_edge[ch] = FAR_PAST;
        end
        core_resets++;
        repeat (3) begin
            @(posedge core_clk);
        end
        core_reset_active = 0;
    endtask

    task automatic core_reset(int cycles);
        core_tick();
        core_reset_now(cycles);
    endtask

    task automatic ring_reset_now(int cycles, int frames_after = 0);
        bit known;
        ring_rst_n = 1'b0;
        ring_reset_time = $realtime;
        ring_reset_active = 1;
        ring_judging = 1;
        model.ring_reset();
        known = ring_known;
        ring_known = 1;
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            ring_shadow[i] = config_reset[i];
        end
        config_changed($realtime + SETTLE_NS);
        if (!known) begin
            config_dirty = 1;
        end
        status_event($realtime);
        repeat (cycles) begin
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        for (int i = 0; i < frames_after; i++) begin
            void'(ring_push(request(0, config_address[ring_random.range(0, CONFIG_COUNT - 1)],
                                    16'(ring_random.next32()))));
        end
        config_changed($realtime + 3 * RING_PERIOD + SETTLE_NS);
        status_event($realtime + 3 * RING_PERIOD + SETTLE_NS);
        ring_resets++;
        repeat (3) begin
            @(posedge ring_clk);
        end
        ring_reset_active = 0;
    endtask

    task automatic ring_reset(int cycles);
        @(negedge ring_clk);
        ring_reset_now(cycles);
    endtask

    // arguments are drawn one by one, since their order of evaluation in a call is free
    task automatic send_random_cell(bit valid, bit start, int carrier, int channel, int level);
        bit pilot;
        int cell_re;
        int cell_im;
        int est_re;
        int est_im;
        pilot = random.chance(0.1);
        cell_re = random.range(-level, level);
        cell_im = random.range(-level, level);
        est_re = random.range(-level, level);
        est_im = random.range(-level, level);
        send_cell(valid, pilot, start, cell_re, cell_im, est_re, est_im, carrier, channel);
    endtask

    task automatic send_chaos_cell();
        bit valid;
        bit start;
        int carrier;
        int channel;
        valid = random.chance(0.7);
        start = random.chance(0.1);
        carrier = random.range(0, 8191);
        channel = random.range(0, 3);
        send_random_cell(valid, start, carrier, channel, 2047);
    endtask

    // random cells and frames before any reset, as a random start state
    task automatic chaos(int cycles);
        ring_chaos = 1;
        gate_enabled = 0;
        if (model == null) begin
            for (int i = 0; i < cycles; i++) begin
                send_chaos_cell();
            end
            discover_slots();
            ring_chaos = 1;
        end
        for (int i = 0; i < cycles; i++) begin
            send_chaos_cell();
        end
        ring_chaos = 0;
        gate_enabled = 1;
        tracker_active = 0;
        for (int ch = 0; ch < 4; ch++) begin
            last_member_edge[ch] = FAR_PAST;
        end
    endtask

    // the slot count is the parameter's default, read from the reset value of SLOT_ENABLE
    task automatic discover_slots();
        logic [15:0] enables;
        int id;
        ring_chaos = 0;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) begin
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) begin
            @(posedge ring_clk);
        end
        id = ring_push(request(0, 'h04, 16'h0));
        ring_wait(id);
        @(posedge ring_clk);
        enables = ring_raw_response[15:0];
        num_slots = 0;
        while (num_slots < 16 && enables[num_slots]) begin
            num_slots++;
        end
        if (ring_raw_response[31:16] !== 16'h3404 || enables !== 16'((1 << num_slots) - 1)
            || num_slots < 3 || num_slots > 8) begin
            fail($sformatf("SLOT_ENABLE reads %08h after a ring reset, no slot count follows from it",
                           ring_raw_response));
            finish_test();
        end
        config_reset[config_index('h04)] = 16'((1 << num_slots) - 1);
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            ring_shadow[i] = config_reset[i];
            core_shadow[i] = config_reset[i];
        end
        build_status_addresses();
        model = new(num_slots);
        $display("%0d slots", num_slots);
    endtask

    task automatic startup();
        chaos(64);
        fork
            ring_reset(8);
            core_reset(16);
        join
        send_idle(8);
    endtask

    task automatic configure();
        logic [15:0] window;
        logic [15:0] value;
        window = '0;
        for (int ch = 0; ch < 4; ch++) begin
            window |= 16'(((scenario.window[ch] - 1) & 15) << (4 * ch));
            symbol_last[ch] = scenario.last_carrier[ch];
        end
        ring_write('h01, window);
        for (int ch = 0; ch < 4; ch++) begin
            ring_write('h10 + ch, 16'(scenario.last_carrier[ch] - 4096));
        end
        foreach (scenario.register_address[i]) begin
            ring_write(scenario.register_address[i], 16'(scenario.register_value[i]));
        end
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            ring_read(config_address[i], value);
        end
    endtask

    // read-back of every read-only register
    int status_addresses[$];

    function automatic void build_status_addresses();
        status_addresses.delete();
        for (int address = 'h20; address <= 'h24; address++) begin
            status_addresses.push_back(address);
        end
        for (int ch = 0; ch < 4; ch++) begin
            for (int s = 0; s < num_slots; s++) begin
                status_addresses.push_back('h40 + 8 * ch + s);
                status_addresses.push_back('h60 + 8 * ch + s);
            end
        end
    endfunction

    task automatic readout(output bit complete);
        int first;
        int id;
        first = ring_next_id + 1;
        foreach (status_addresses[i]) begin
            id = ring_push(request(0, status_addresses[i], 16'(ring_random.next32())));
        end
        ring_wait(id);
        complete = 1;
        for (int i = first; i <= id; i++) begin
            if (!frame_checked.exists(i) || !frame_checked[i]) begin
                complete = 0;
            end
        end
    endtask

    bit monitor_enabled = 0;
    int monitor_readouts = 0;
    int monitor_complete = 0;
    bit tracking_enabled = 0;

    task automatic monitor();
        int seen;
        bit complete;
        seen = -1;
        forever begin
            @(posedge ring_clk);
            if (monitor_enabled && status_epoch != seen && status_settled()) begin
                seen = status_epoch;
                readout(complete);
                monitor_readouts++;
                if (complete) begin
                    monitor_complete++;
                    if (tracking_enabled) begin
                        check_tracking();
                    end
                end
            end
        end
    endtask

    task automatic wait_settled();
        while (!status_settled()) begin
            core_tick();
        end
    endtask

    task automatic final_readout();
        bit complete;
        monitor_enabled = 0;
        for (int attempt = 0; attempt < 4; attempt++) begin
            wait_settled();
            readout(complete);
            if (complete) begin
                return;
            end
        end
        fail("read-only registers never settled for a complete read-back");
    endtask

    function automatic real slot_position(int channel, int slot);
        logic [15:0] position;
        logic [15:0] fraction;
        position = readback['h40 + 8 * channel + slot];
        fraction = readback['h60 + 8 * channel + slot];
        return position[12:0] + fraction[5:0] / 64.0;
    endfunction

    function automatic bit slot_active(int channel, int slot);
        logic [15:0] position;
        position = readback['h40 + 8 * channel + slot];
        return position[15];
    endfunction

    function automatic bit slot_tracking(int channel, int slot);
        logic [15:0] fraction;
        fraction = readback['h60 + 8 * channel + slot];
        return fraction[6];
    endfunction

    function automatic bit slot_cancelling(int channel, int slot);
        logic [15:0] fraction;
        fraction = readback['h60 + 8 * channel + slot];
        return fraction[7];
    endfunction

    function automatic void print_slots(int channel);
        logic [15:0] position;
        logic [15:0] fraction;
        $display("channel %0d: noise %0d, %0d located by the model", channel, readback['h21 + channel],
                 model.located_count(channel));
        for (int s = 0; s < num_slots; s++) begin
            position = readback['h40 + 8 * channel + s];
            fraction = readback['h60 + 8 * channel + s];
            if (position[15]) begin
                $display("  slot %0d active, class %0d, position %0.4f, power %0d, tracking %0d, cancelling %0d", s,
                         position[14:13], slot_position(channel, s), fraction[15:8], fraction[6], fraction[7]);
            end
        end
    endfunction

    // nearest active slot to a tone, -1 if none
    function automatic int nearest_slot(int tone);
        int  channel;
        int  best;
        real best_error;
        real error;
        channel = scenario.tone_channel[tone];
        best = -1;
        best_error = 1.0e9;
        for (int s = 0; s < num_slots; s++) begin
            if (!slot_active(channel, s)) begin
                continue;
            end
            error = slot_position(channel, s) - scenario.tone_position[tone];
            if ((error < 0.0 ? -error : error) < (best_error < 0.0 ? -best_error : best_error)) begin
                best = s;
                best_error = error;
            end
        end
        return best;
    endfunction

    function automatic void check_positions();
        int  slot;
        real error;
        foreach (scenario.tone_position[t]) begin
            slot = nearest_slot(t);
            if (slot < 0) begin
                $display("tone channel %0d at %0.4f: no active slot", scenario.tone_channel[t],
                         scenario.tone_position[t]);
                if (scenario.tone_tolerance[t] > 0.0) begin
                    fail($sformatf("tone at %0.4f of channel %0d was not located", scenario.tone_position[t],
                                   scenario.tone_channel[t]));
                end
                continue;
            end
            error = slot_position(scenario.tone_channel[t], slot) - scenario.tone_position[t];
            $display("tone channel %0d at %0.4f: slot %0d at %0.4f, position error %0.4f carrier",
                     scenario.tone_channel[t], scenario.tone_position[t], slot,
                     slot_position(scenario.tone_channel[t], slot), error);
            if (scenario.tone_tolerance[t] > 0.0 && (error > scenario.tone_tolerance[t]
                                                     || error < -scenario.tone_tolerance[t])) begin
                fail($sformatf("tone at %0.4f located at %0.4f, beyond %0.2f carrier", scenario.tone_position[t],
                               slot_position(scenario.tone_channel[t], slot), scenario.tone_tolerance[t]));
            end
        end
    endfunction

    // the tracked tone must keep its slot once assigned, and once placed its position may move
    // only inside the loop's range of 3/8 carrier around the placement
    localparam real LOOP_RANGE = 0.375;

    int  tracked_tone = -1;
    int  tracked_slot = -1;
    bit  tracked_placed = 0;
    real tracked_position = 0.0;
    int  tracked_checks = 0;

    function automatic void check_tracking();
        int  channel;
        int  slot;
        real position;
        real moved;
        if (tracked_tone < 0) begin
            return;
        end
        channel = scenario.tone_channel[tracked_tone];
        if (tracked_slot < 0) begin
            slot = nearest_slot(tracked_tone);
            if (slot >= 0) begin
                tracked_slot = slot;
                $display("tracked tone at %0.4f assigned to slot %0d at %0.4f", scenario.tone_position[tracked_tone],
                         slot, slot_position(channel, slot));
            end
            return;
        end
        tracked_checks++;
        position = slot_position(channel, tracked_slot);
        if (!slot_active(channel, tracked_slot)) begin
            fail($sformatf("tracked tone left slot %0d (position %0.4f)", tracked_slot, position));
        end else if (slot_tracking(channel, tracked_slot)) begin
            if (!tracked_placed) begin
                tracked_placed = 1;
                tracked_position = position;
                $display("tracked tone at %0.4f placed by slot %0d at %0.4f", scenario.tone_position[tracked_tone],
                         tracked_slot, position);
            end else begin
                moved = position - tracked_position;
                if (moved > 2.0 * LOOP_RANGE + 1.0 / 64.0 || moved < -2.0 * LOOP_RANGE - 1.0 / 64.0) begin
                    fail($sformatf("tracked tone moved from %0.4f to %0.4f in slot %0d, beyond the loop's range",
                                   tracked_position, position, tracked_slot));
                end
            end
        end else if (tracked_placed) begin
            fail($sformatf("slot %0d of the tracked tone left tracking", tracked_slot));
        end
    endfunction

    // tracking and cancelling as the specification gives them for each settled tone
    function automatic void check_slot_flags();
        int channel;
        int tone;
        int slot;
        bit expected;
        foreach (residual_tone[i]) begin
            tone = residual_tone[i];
            channel = scenario.tone_channel[tone];
            if ((residual_kind[i] != TONE_CANCELLED && residual_kind[i] != TONE_TRACKED) || settled_symbols[i] == 0) begin
                continue;
            end
            slot = nearest_slot(tone);
            if (slot < 0) begin
                fail($sformatf("tone at %0.3f of channel %0d has no slot at the end", scenario.tone_position[tone], channel));
                continue;
            end
            expected = residual_kind[i] == TONE_CANCELLED;
            $display("tone channel %0d at %0.3f, %s: slot %0d tracking %0d, cancelling %0d", channel,
                     scenario.tone_position[tone], kind_name(residual_kind[i]), slot, slot_tracking(channel, slot),
                     slot_cancelling(channel, slot));
            if (!slot_tracking(channel, slot) || slot_cancelling(channel, slot) != expected) begin
                fail($sformatf("slot %0d of the tone at %0.3f of channel %0d reads tracking %0d and cancelling %0d, 1 and %0d expected",
                               slot, scenario.tone_position[tone], channel, slot_tracking(channel, slot),
                               slot_cancelling(channel, slot), expected));
            end
        end
    endfunction

    task automatic final_checks();
        send_idle(32);
        final_readout();
        foreach (scenario.channels[i]) begin
            print_slots(scenario.channels[i]);
        end
        check_positions();
    endtask

    task automatic finish_test();
        bit passed;
        $display("summary: test %s, %0d core edges compared, %0d core mismatches, %0d ring edges compared, %0d ring mismatches",
                 test_name, core_compared, core_mismatches, ring_compared, ring_mismatches);
        $display("summary: %0d cells sent, %0d core resets, %0d ring resets, read-only reads %0d judged and %0d not settled, %0d read-backs by the monitor (%0d complete), %0d other check failures",
                 cells_sent, core_resets, ring_resets, readonly_checked, readonly_unchecked, monitor_readouts,
                 monitor_complete, check_failures);
        passed = core_mismatches == 0 && ring_mismatches == 0 && check_failures == 0
              && core_compared > 0 && ring_compared > 0;
        if (passed) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic send_loose(int channel, int carrier);
        send_random_cell(1, 0, carrier, channel, 700);
    endtask

    // a symbol of one cell, cut by the next symbol start
    task automatic send_cut_start(int channel);
        wait_gap(channel);
        send_cell(1, 0, 1, 0, 0, 0, 0, 0, channel);
    endtask

    function automatic logic [15:0] read_status();
        return readback['h20];
    endfunction

    task automatic expect_register(int address, logic [15:0] value);
        logic [15:0] dut_value;
        ring_read(address, dut_value);
        if (dut_value !== value) begin
            fail($sformatf("register %02h reads %04h, %04h expected", address, dut_value, value));
        end
    endtask

    task automatic expect_sync_bits();
        logic [15:0] status;
        wait_settled();
        ring_read('h20, status);
        if (status[1:0] !== 2'b11) begin
            fail($sformatf("STATUS %04h: config_synced and status_fresh not both set after the resets", status));
        end
    endtask

    // whole symbols on every channel, back to back, measuring latency and throughput
    task automatic test_workload();
        real rate;
        startup();
        configure();
        monitor_enabled = 1;
        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});
        send_idle(32);
        measuring = 1;
        run_rounds(scenario.symbols);
        measuring = 0;
        send_idle(40);
        if (latency_queue.size() != 0 || measured_outputs != measured_inputs) begin
            fail($sformatf("%0d cells in, %0d out", measured_inputs, measured_outputs));
        end
        if (latency_min != latency_max) begin
            fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
        end
        rate = last_output_edge >= first_output_edge && first_output_edge >= 0
             ? real'(measured_outputs) / (last_output_edge - first_output_edge + 1) : 0.0;
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE cells_per_clock %0.4f", rate);
        final_checks();
        report_cancellation(0);
    endtask

    // located carriers after window ends, read back over the ring
    task automatic test_located();
        logic [15:0] status;
        startup();
        configure();
        monitor_enabled = 1;
        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});
        run_rounds(scenario.symbols);
        if (test_name == "window_ends") begin
            send_symbol(scenario.channels[0]);
        end
        final_checks();
        report_cancellation(test_name == "fractions");
        if (test_name == "fractions") begin
            check_slot_flags();
        end
        if (test_name == "window_ends") begin
            status = read_status();
            foreach (scenario.channels[i]) begin
                if (!status[2 + scenario.channels[i]]) begin
                    fail($sformatf("table of channel %0d not valid after its window end", scenario.channels[i]));
                end
            end
        end
    endtask

    // a window of 16 on one channel, with a window of 2 on the other in its gaps from the second on
    task automatic test_pilots();
        int long_window;
        int short_window;
        int run_symbols[4];
        short_window = scenario.channels[0];
        long_window = scenario.channels[1];
        startup();
        configure();
        monitor_enabled = 1;
        run_symbols = '{0, 0, 0, 0};
        run_symbols[long_window] = scenario.symbols;
        run_symbols[short_window] = scenario.short_symbols < scenario.symbols - 1 ? scenario.short_symbols
                                                                               : scenario.symbols - 1;
        residual_setup(run_symbols);
        for (int s = 0; s < scenario.symbols; s++) begin
            send_symbol(long_window);
            if (s >= 1 && s <= scenario.short_symbols) begin
                send_symbol(short_window);
            end
        end
        final_checks();
        report_cancellation(0);
    endtask

    task automatic test_protocol();
        int last;
        logic [15:0] status;
        startup();
        configure();
        monitor_enabled = 1;

        // valid cells with no symbol in progress
        for (int k = 0; k < 4; k++) begin
            send_loose(1, k);
        end

        // a table on channel 0, in_valid dropping inside the bursts
        for (int r = 0; r < 3; r++) begin
            send_symbol(0, -1, 0, 1, 0.02);
        end

        // An early symbol as late as it can come after the first scan. The locator has raised the
        // noise from 0 by then, and the early cells must still weigh with the 0 of the scan's start.
        wait_gap(0, G_MIN - 1);
        send_symbol(0, 100, 0, 0);

        // a symbol left open and cut by its own channel's next start after the gap
        send_symbol(0, 2000);
        send_symbol(0);
        send_symbol(0);

        // a repeated carrier in channel 1
        last = symbol_last[1];
        source.build(1, last);
        wait_gap(1);
        for (int k = 0; k <= last; k++) begin
            send_buffer_cell(1, k, k == 0, k == last);
            if (k == 2000) begin
                send_buffer_cell(1, k, 0);
            end
        end

        // two carriers swapped near the end of channel 0
        last = symbol_last[0];
        source.build(0, last);
        wait_gap(0);
        for (int k = 0; k <= last; k++) begin
            if (k == 4000) begin
                send_buffer_cell(0, 4001, 0);
                send_buffer_cell(0, 4000, 0);
                k = 4001;
                continue;
            end
            send_buffer_cell(0, k, k == 0, k == last);
        end

        // cells beyond the last carrier
        for (int k = 1; k <= 3; k++) begin
            send_loose(0, last + k);
        end

        // channel 2 cells without a symbol start inside a channel 1 symbol, which channel 0 then cuts
        last = symbol_last[1];
        source.build(1, last);
        wait_gap(1);
        for (int k = 0; k < 3000; k++) begin
            if (k == 1000) begin
                for (int j = 0; j < 4; j++) begin
                    send_loose(2, 1000 + j);
                end
            end
            send_buffer_cell(1, k, k == 0, 0);
        end
        send_symbol(0);

        // channel 0 again 1535 cycles after its last cell (early), then exactly 1536 after that one
        wait_gap(0, G_MIN - 1);
        send_symbol(0, -1, 0, 0);
        wait_gap(0, G_MIN);
        send_symbol(0, -1, 0, 0);

        // start carriers other than 0, one of them the last carrier itself
        send_symbol(3, -1, 7);
        send_symbol(3, -1, symbol_last[3], 0);
        send_idle(16);

        // extended mode on channel 2, the normal 6816 on channel 3
        ring_write('h12, 16'h0b00);
        ring_write('h13, 16'h0aa0);
        symbol_last[2] = 6912;
        symbol_last[3] = 6816;
        send_symbol(2);
        send_symbol(3);

        final_checks();
        status = read_status();
        if (status[9:6] !== 4'hf) begin
            fail($sformatf("STATUS %04h: protocol error flags %b, 1111 expected", status, status[9:6]));
        end
        if (status[10] !== 1'b1 || status[13] !== 1'b1) begin
            fail($sformatf("STATUS %04h: early flags %b, channels 0 and 3 expected", status, status[13:10]));
        end
    endtask

    task automatic test_core_reset();
        logic [15:0] status;
        chaos(64);
        ring_reset(4);
        send_idle(random.range(1, 8));
        core_reset(4);
        configure();
        monitor_enabled = 1;

        for (int r = 0; r < 2; r++) begin
            send_symbol(0);
            send_symbol(1);
        end

        // In the middle of channel 1's scan symbol, cells go on through the reset. It comes while
        // the locator steps through the bins of one word, and the next scan must still begin at
        // bin 0, where channel 0 has a tone.
        send_symbol(0);
        send_symbol(1, -1, 0, 1, -1.0, 2008, 4);

        // right after channel 1's last carrier, so that channel 2's start cell is lost
        send_symbol(0);
        send_symbol(1);
        fork
            core_reset(4);
        join_none
        send_symbol(2);

        // channel 0 alone again: its last carrier of 4096 and window of 2 must come from the ring
        send_symbol(0);
        for (int k = 1; k <= 4; k++) begin
            send_loose(0, symbol_last[0] + k);
        end
        send_symbol(0);
        send_symbol(0);
        final_checks();
        status = read_status();
        if (status[5:2] !== 4'b0001) begin
            fail($sformatf("STATUS %04h: table valid %b after the resets, 0001 expected", status, status[5:2]));
        end
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            expect_register(config_address[i], ring_shadow[i]);
        end
        expect_sync_bits();
    endtask

    bit background_done = 0;

    // short symbols alternating on channels 0 and 1, so that symbol starts fall at any time
    task automatic short_symbols();
        int channel;
        channel = 0;
        while (!background_done) begin
            send_symbol(channel, 150, 0, 0);
            channel ^= 1;
        end
    endtask

    // ring reset asserted at an offset from a transfer that starts with a write
    task automatic ring_sweep_step(int offset, logic [15:0] weight_ref);
        repeat (40) begin
            @(posedge ring_clk);
        end
        void'(ring_push(request(1, 'h06, weight_ref)));
        repeat (offset) begin
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        for (int i = 0; i < 4; i++) begin
            void'(ring_push(request(0, 'h20, 16'h0)));
        end
        ring_reset_now(4, 6);
    endtask

    task automatic test_ring_reset();
        chaos(64);
        core_reset(4);
        send_idle(random.range(1, 8));
        ring_reset(4);
        configure();
        monitor_enabled = 1;
        for (int r = 0; r < 3; r++) begin
            send_symbol(0);
            send_symbol(1);
        end

        // back to the reset values, so that the ring never holds anything else
        ring_write('h01, 16'h7777);
        ring_write('h10, 16'd2720);
        ring_write('h11, 16'd2720);
        symbol_last[0] = 6816;
        symbol_last[1] = 6816;

        background_done = 0;
        fork
            begin
                for (int offset = 0; offset < 16; offset++) begin
                    ring_sweep_step(offset, 16'h0040);
                end

                // the ring held another value when the reset came
                for (int offset = 0; offset < 6; offset++) begin
                    ring_write('h06, 16'h0058);
                    #(2.0 * SETTLE_NS);
                    ring_sweep_step(offset, 16'h0050);
                    #(2.0 * SETTLE_NS);
                end
                background_done = 1;
            end
        join_none
        short_symbols();

        send_idle(16);
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            expect_register(config_address[i], config_reset[i]);
        end
        final_checks();
        expect_sync_bits();
    endtask

    // both resets at their minimum length, together and overlapping, at an offset from a transfer
    task automatic both_sweep_step(int offset, int variant);
        repeat (40) begin
            @(posedge ring_clk);
        end
        void'(ring_push(request(1, 'h06, 16'h0040)));
        repeat (offset) begin
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        for (int i = 0; i < 4; i++) begin
            void'(ring_push(request(0, 'h20, 16'h0)));
        end
        case (variant)
            0: fork
                ring_reset_now(4, 6);
                core_reset_now(4);
            join
            1: fork
                core_reset_now(4);
                begin
                    #(core_period);
                    ring_reset_now(4, 6);
                end
            join
            2: fork
                ring_reset_now(4, 6);
                begin
                    #(2.0 * RING_PERIOD);
                    core_reset_now(4);
                end
            join
            default: fork
                ring_reset_now(4, 6);
                begin
                    #(4.0 * RING_PERIOD);
                    core_reset_now(4);
                end
            join
        endcase
        background_done = 1;
    endtask

    task automatic test_both_resets();
        int channel;
        chaos(64);
        fork
            ring_reset_now(4);
            core_reset_now(4);
        join
        monitor_enabled = 1;
        channel = 0;
        for (int step = 0; step < scenario.symbols; step++) begin
            background_done = 0;
            fork
                both_sweep_step(step, step % 4);
            join_none

            // cells through the resets, then a probe symbol as soon as the core takes cells
            source.build(channel, symbol_last[channel], 4200);
            for (int k = 0; !background_done || core_reset_active; k++) begin
                send_buffer_cell(channel, k % 4000, k == 0);
            end
            channel = (channel + 1) % 4;
            send_symbol(channel, 4100, 0, 0);
        end
        send_idle(16);
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            expect_register(config_address[i], config_reset[i]);
        end
        final_checks();
        expect_sync_bits();
    endtask

    // Residuals on slot 0's two nearest pilots, carriers m and m + 1, while it is in its fine stage.
    // The first symbol votes for a tone between them on the imaginary parts alone. The second
    // gives residuals at right angles, whose dot product is exactly 0 although each of its two
    // products is odd. That is no sign change, so the vote falls back to 0 and the stage waits
    // for four samples on each side instead of placing the tone.
    task automatic send_crossed_symbol(int channel, int symbol);
        int last;
        int m;
        int error_re[2][2] = '{'{0, 15}, '{21, 13}};
        int error_im[2][2] = '{'{25, -20}, '{13, -21}};
        last = symbol_last[channel];
        wait_gap(channel);
        if (!model.slot_active[channel][0] || model.slot_tracking[channel][0]) begin
            fail($sformatf("slot 0 of channel %0d is not in its fine stage", channel));
        end
        m = model.slot_position(channel, 0) >> 6;
        source.build(channel, last);
        for (int i = 0; i < 2; i++) begin
            source.pilot[channel][m + i] = 1;
            source.cell_re[channel][m + i] = source.est_re[channel][m + i] + error_re[symbol][i];
            source.cell_im[channel][m + i] = source.est_im[channel][m + i] + error_im[symbol][i];
        end
        for (int k = 0; k <= last; k++) begin
            send_buffer_cell(channel, k, k == 0, k == last);
        end
    endtask

    task automatic test_ring();
        logic [15:0] value;
        logic [31:0] frame;
        int id;
        startup();
        wait_settled();

        // reset values of every address, in consecutive frames
        for (int address = 0; address < 256; address++) begin
            id = ring_push(request(0, address, 16'(ring_random.next32())));
        end
        ring_wait(id);
        for (int address = 0; address < 256; address++) begin
            value = readback[address];
            if (config_index(address) >= 0 && value !== config_reset[config_index(address)]) begin
                fail($sformatf("register %02h resets to %04h", address, value));
            end
            if (!listed_address(address) && value !== 16'h0) begin
                fail($sformatf("unlisted address %02h reads %04h", address, value));
            end
        end

        // every address written and read back in consecutive frames
        for (int address = 0; address < 256; address++) begin
            void'(ring_push(request(1, address, 16'(random.next32()))));
            id = ring_push(request(0, address, 16'(random.next32())));
        end
        ring_wait(id);
        for (int address = 0; address < 256; address++) begin
            if (!listed_address(address) && readback[address] !== 16'h0) begin
                fail($sformatf("unlisted address %02h reads %04h after a write", address, readback[address]));
            end
        end

        // other nodes' frames and responses, back to back with served ones
        for (int i = 0; i < 96; i++) begin
            frame = random.next32();
            case (random.range(0, 3))
                0: begin
                    if (frame[31:28] == RING_NODE) begin
                        frame[31:28] = RING_NODE + 4'd1;
                    end
                end
                1: begin
                    frame[31:28] = RING_NODE;
                    frame[26] = 1'b1;
                end
                default: begin
                    frame[31:28] = RING_NODE;
                    frame[27] = 1'b0;
                    frame[26] = 1'b0;
                    frame[23:16] = 8'(config_address[random.range(0, CONFIG_COUNT - 1)]);
                end
            endcase
            id = ring_push(frame);
        end
        ring_wait(id);

        // traffic configuration
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            ring_write(config_address[i], config_reset[i]);
        end
        configure();
        monitor_enabled = 1;
        for (int r = 0; r < 3; r++) begin
            send_symbol(0);
            send_symbol(1);
        end

        // slot enables and window length changed in the middle of a symbol, later guard and cancel
        fork
            begin
                #(100.0 * core_period);
                ring_write('h04, 16'h0005);
                ring_write('h01, 16'h7722);
            end
        join_none

        // channel 0's last two symbols also hold exact residuals for slot 0's sign test
        send_crossed_symbol(0, 0);
        send_symbol(1);

        // No slot is active on channel 3, so its cut symbol leaves every update engine idle at
        // step 0, and slot 0's next fine-stage job starts from there.
        send_cut_start(3);
        fork
            begin
                #(100.0 * core_period);
                ring_write('h04, 16'((1 << num_slots) - 1));
                ring_write('h02, 16'h0030);
                ring_write('h05, 16'h3000);
                ring_write('h00, 16'h0000);
            end
        join_none
        send_crossed_symbol(0, 1);
        send_symbol(1);
        final_checks();
    endtask

    task automatic test_tracking();
        startup();
        configure();
        monitor_enabled = 1;
        tracked_tone = 0;
        tracking_enabled = 1;
        residual_setup('{scenario.symbols, scenario.symbols, scenario.symbols, scenario.symbols});

        // the slots must keep the loop settings of the channel's own ends, not of this incomplete one
        send_cut_start(3);
        for (int s = 0; s < scenario.symbols; s++) begin
            send_symbol(scenario.channels[0]);
        end
        final_checks();
        check_tracking();
        report_cancellation(1);
        check_slot_flags();
        if (tracked_checks < 2) begin
            fail($sformatf("the tracked tone was seen in %0d read-backs only", tracked_checks));
        end
    endtask

    // pilot error peaks laid out for the locator: every carrier is a pilot without error except
    // one carrier of each peak bin and one of its neighbour bin, whose error sets the step
    // (q - q2) >> 2 of the interpolation. Peaks of equal power rank by bin, so the first ones
    // of a layout go to the free slots in order and set their fractional positions.
    localparam int PEAK_COUNT = 32;
    localparam int PEAK_PITCH = 24;
    localparam int PEAK_FIRST = 8;

    int peak_step[64];
    int peak_targets[$];
    int peak_next = 0;
    int peak_shift[4];
    int peak_spacing[4][PEAK_COUNT];
    bit peak_up[4][PEAK_COUNT];
    int peak_error_re[4][PEAK_COUNT];
    int peak_error_im[4][PEAK_COUNT];
    int peak_position[4][PEAK_COUNT];
    int peak_assigned[4][8];

    function automatic void peak_init();
        real rho;
        int  order[64];
        int  other;
        int  value;
        for (int j = 0; j < 64; j++) begin
            rho = $pow(2.0, -j / 8.0);
            peak_step[j] = $rtoi($floor(256.0 * rho / (1.0 + rho) + 0.5));
        end
        for (int d = 0; d < 64; d++) begin
            order[d] = d;
        end
        for (int d = 63; d > 0; d--) begin
            other = random.range(0, d);
            value = order[d];
            order[d] = order[other];
            order[other] = value;
        end
        peak_targets.delete();
        for (int d = 0; d < 64; d++) begin
            peak_targets.push_back(order[d]);
        end
    endfunction

    // neighbour error whose power per pilot has log_q4 = 350 - 4 step, so that the peak, with
    // a power of 2^22 per pilot, lies 4 step + 2 above it
    function automatic void peak_error(int step, output int error_re, output int error_im);
        int level;
        int exponent;
        int low;
        int high;
        int rest;
        level = 350 - 4 * step;
        exponent = level >> 4;
        low = (16 + (level & 15)) << (exponent - 4);
        high = (17 + (level & 15)) << (exponent - 4);
        error_re = $rtoi($floor($sqrt(real'(high - 1))));
        forever begin
            rest = low - error_re * error_re;
            error_im = rest <= 0 ? 0 : $rtoi($ceil($sqrt(real'(rest))));
            if (error_re * error_re + error_im * error_im < high) begin
                return;
            end
            error_re--;
        end
    endfunction

    function automatic void peak_plan(int channel, int layout, bit targeted);
        int options[$];
        int target;
        int choice;
        int step;
        int spacing;
        int bin;
        for (int i = 0; i < PEAK_COUNT; i++) begin
            if (targeted && i < num_slots && peak_targets.size() > 0) begin
                target = peak_targets.pop_front();
                options.delete();
                for (int s = 1; s <= 3; s++) begin
                    for (int up = 0; up < 2; up++) begin
                        for (int j = 0; j < 64; j++) begin
                            if (((32 + (up ? s : -s) * peak_step[j]) & 63) == target) begin
                                options.push_back(128 * s + 64 * up + j);
                            end
                        end
                    end
                end
                choice = options[random.range(0, options.size() - 1)];
                step = choice & 63;
                peak_spacing[channel][i] = choice >> 7;
                peak_up[channel][i] = choice[6];
            end else begin
                step = peak_next;
                peak_next = (peak_next + 1) % 64;
                peak_spacing[channel][i] = random.range(1, 3);
                peak_up[channel][i] = random.chance(0.5);
            end
            peak_error(step, peak_error_re[channel][i], peak_error_im[channel][i]);
            spacing = peak_spacing[channel][i] * peak_step[step];
            bin = PEAK_FIRST + PEAK_PITCH * i + 6 * (layout % 4);
            peak_position[channel][i] = 256 * bin + 96 + (peak_up[channel][i] ? spacing : -spacing);
        end
        peak_shift[channel] = 6 * (layout % 4);
        for (int i = 0; targeted && i < num_slots; i++) begin
            peak_assigned[channel][i] = peak_position[channel][i];
        end
    endfunction

    // cells of the planned layout, or of no pilot at all
    task automatic send_peak_symbol(int channel, bit pilots);
        int last;
        int bin;
        int side;
        int carrier;
        last = symbol_last[channel];
        source.build(channel, last);
        for (int k = 0; k <= last; k++) begin
            source.pilot[channel][k] = pilots;
            source.est_re[channel][k] = source.cell_re[channel][k];
            source.est_im[channel][k] = source.cell_im[channel][k];
        end
        for (int i = 0; pilots && i < PEAK_COUNT; i++) begin
            bin = PEAK_FIRST + PEAK_PITCH * i + peak_shift[channel];
            carrier = 4 * bin;
            source.cell_re[channel][carrier] = 1024;
            source.cell_im[channel][carrier] = 0;
            source.est_re[channel][carrier] = -1024;
            source.est_im[channel][carrier] = 0;
            side = peak_up[channel][i] ? 1 : -1;
            carrier = 4 * (bin + side * peak_spacing[channel][i]) + 1;
            source.cell_re[channel][carrier] = peak_error_re[channel][i];
            source.cell_im[channel][carrier] = -peak_error_im[channel][i];
            source.est_re[channel][carrier] = 0;
            source.est_im[channel][carrier] = 0;
            for (int g = 1; g < peak_spacing[channel][i]; g++) begin
                for (int c = 0; c < 4; c++) begin
                    source.pilot[channel][4 * (bin + side * g) + c] = 0;
                end
            end
        end
        wait_gap(channel);
        for (int k = 0; k <= last; k++) begin
            send_buffer_cell(channel, k, k == 0, k == last);
        end
    endtask

    // one full-scale pilot two carriers above each assigned peak, the only pilot in its slot's
    // window, so that the gradient and then the amplitude saturate
    task automatic send_push_symbol(int channel, int sign);
        int last;
        int carrier;
        last = symbol_last[channel];
        source.build(channel, last);
        for (int k = 0; k <= last; k++) begin
            source.pilot[channel][k] = 0;
        end
        for (int i = 0; i < num_slots; i++) begin
            carrier = (peak_assigned[channel][i] >> 6) + 2;
            source.pilot[channel][carrier] = 1;
            source.cell_re[channel][carrier] = sign > 0 ? 2047 : -2048;
            source.cell_im[channel][carrier] = sign > 0 ? 2047 : -2048;
            source.est_re[channel][carrier] = sign > 0 ? -2048 : 2047;
            source.est_im[channel][carrier] = sign > 0 ? -2048 : 2047;
        end
        wait_gap(channel);
        for (int k = 0; k <= last; k++) begin
            send_buffer_cell(channel, k, k == 0, k == last);
        end
    endtask

    // windows of 2 on channels 0 to 2 (channel 0 through a WINDOW field of 0) and of 8 on
    // channel 3, whose all-pilot bins pass a count of 31. Channel 2 starts with a window
    // without pilots. Layouts move by six bins, so that every slot misses twice and is
    // released and given a new peak at every second window end. Channels 0 and 1 end with
    // two symbols that saturate the loops of the slots assigned in round 6.
    task automatic peak_phase();
        int length;
        int layout;
        bit targeted;
        peak_init();
        ring_write('h01, 16'h7110);
        for (int ch = 0; ch < 4; ch++) begin
            ring_write('h10 + ch, 16'h0000);
            symbol_last[ch] = 4096;
        end
        for (int round = 0; round < 8; round++) begin
            for (int ch = 0; ch < 4; ch++) begin
                length = ch == 3 ? 8 : 2;
                layout = round / length;
                targeted = ch < 2 ? layout % 2 == 0 : ch == 2 && layout == 1;
                if (round % length == 0) begin
                    peak_plan(ch, layout, targeted);
                end
                send_peak_symbol(ch, ch != 2 || layout != 0);
            end
        end
        for (int r = 0; r < 2; r++) begin
            send_push_symbol(0, 1);
            send_push_symbol(1, -1);
        end
    endtask

    // random traffic with protocol errors, gaps and ring traffic
    task automatic test_random();
        int channel;
        int last;
        int choice;
        int at;
        int id;
        int cut;
        bit respect;
        real drop;
        int loose_channel;
        startup();
        monitor_enabled = 1;
        peak_phase();
        for (int ch = 0; ch < 4; ch++) begin
            scenario.window[ch] = random.range(2, 3);
            scenario.last_carrier[ch] = 4096 + random.range(0, 400);
        end
        configure();
        ring_write('h02, 16'(random.range('h30, 'h50)));
        ring_write('h03, 16'(random.range(0, 255)));
        ring_write('h04, 16'(random.range(1, (1 << num_slots) - 1)));
        ring_write('h06, 16'(random.range('h30, 'h50)));
        monitor_enabled = 1;
        for (int action = 0; action < scenario.symbols; action++) begin
            channel = random.range(0, 3);
            last = symbol_last[channel];
            choice = random.range(0, 99);
            if (choice < 45) begin
                cut = random.chance(0.2) ? random.range(0, last) : -1;
                respect = random.chance(0.85);
                drop = random.chance(0.3) ? 0.05 : 0.0;
                send_symbol(channel, cut, 0, respect, drop);
            end else if (choice < 53) begin
                for (int i = random.range(1, 16); i > 0; i--) begin
                    loose_channel = random.range(0, 3);
                    send_loose(loose_channel, random.range(0, 8191));
                end
            end else if (choice < 61) begin
                send_idle(random.range(1, 1500));
            end else if (choice < 67) begin
                send_symbol(channel, -1, random.range(1, last), 1);
            end else if (choice < 77) begin
                // one carrier skipped, repeated or swapped
                at = random.range(1, last - 2);
                source.build(channel, last);
                wait_gap(channel);
                case (random.range(0, 2))
                    0: for (int k = 0; k <= last; k++) begin
                        if (k != at) send_buffer_cell(channel, k, k == 0, k == last);
                    end
                    1: for (int k = 0; k <= last; k++) begin
                        send_buffer_cell(channel, k, k == 0, k == last);
                        if (k == at) send_buffer_cell(channel, k, 0);
                    end
                    default: for (int k = 0; k <= last; k++) begin
                        if (k == at) begin
                            send_buffer_cell(channel, at + 1, 0);
                            send_buffer_cell(channel, at, 0);
                            k = at + 1;
                        end else begin
                            send_buffer_cell(channel, k, k == 0, k == last);
                        end
                    end
                endcase
            end else if (choice < 85) begin
                // another channel's cells inside the symbol
                at = random.range(1, last - 1);
                source.build(channel, last);
                wait_gap(channel);
                for (int k = 0; k <= last; k++) begin
                    if (k == at) begin
                        send_loose((channel + random.range(1, 3)) % 4, k);
                    end
                    send_buffer_cell(channel, k, k == 0, k == last);
                end
            end else if (choice < 92) begin
                case (random.range(0, 3))
                    0: ring_write('h02, 16'(random.range('h28, 'h60)));
                    1: ring_write('h03, 16'(random.range(0, 255)));
                    2: ring_write('h04, 16'(random.range(0, (1 << num_slots) - 1)));
                    default: ring_write('h06, 16'(random.range('h20, 'h60)));
                endcase
            end else begin
                for (int i = 0; i < 24; i++) begin
                    id = ring_push(random.next32());
                end
            end
        end
        final_checks();
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "pilots_sparse", "pilots_dense": test_pilots();
            "fractions", "window_ends": test_located();
            "protocol": test_protocol();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "both_resets": test_both_resets();
            "ring": test_ring();
            "tracking": test_tracking();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
    endtask

    initial begin
        string path;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 7.8125;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int i = 0; i < 256; i++) begin
            readback[i] = '0;
            readback_checked[i] = 0;
        end
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            ring_shadow[i] = config_reset[i];
            core_shadow[i] = config_reset[i];
        end
        random = new(64'(seed));
        fill_random = new(64'(seed) + 64'd1000);
        ring_random = new(64'(seed) + 64'd2000);
        scenario = new();
        path = {"tests/cases/", test_name, ".txt"};
        if (!scenario.load(path) || !scenario.load_continual("tests/cases/continual_pilots.txt")) begin
            fail($sformatf("scenario %s could not be read", path));
            finish_test();
        end
        source = new(scenario, random);
        $display("test %s, seed %0d, core_clk %0.4f ns, ring_clk %0.3f ns", test_name, seed, core_period, RING_PERIOD);

        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(RING_OFFSET);
                forever begin
                    ring_clk = ~ring_clk;
                    #(RING_PERIOD / 2.0);
                end
            end
            ring_driver();
            monitor();
            begin
                #(scenario.timeout_us * 1000.0);
                fail($sformatf("watchdog: test still running after %0.0f us", scenario.timeout_us));
                finish_test();
            end
        join_none

        run_test();
        finish_test();
    end

endmodule
