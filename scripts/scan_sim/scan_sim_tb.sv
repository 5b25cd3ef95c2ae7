`timescale 1ns / 1ps

module scan_sim_tb;

    localparam int CHAINS = 16;
    localparam int RING_CHAIN = 15;
    localparam real HALF_PERIOD = 20.0;
    localparam real RING_OFFSET = 10.0;
    localparam int EXTRA_BITS = 128;
    localparam int MAX_LENGTH = 4096;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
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
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    pyrite_aci u_dut (.*);

    // both clocks at 25 MHz, ring edges apart from core edges
    always #(HALF_PERIOD) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(HALF_PERIOD) ring_clk = ~ring_clk;
    end

    // chain lengths and seed
    int lengths[CHAINS];
    int seed = 1;

    function automatic void read_arguments();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain])) begin
                $fatal(1, "chain %0d: no +chain_length_%0d given", chain, chain);
            end
            if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
                $fatal(1, "chain %0d: length %0d out of range", chain, lengths[chain]);
            end
        end
    endfunction

    // each chain gets its own xorshift stream
    logic patterns[CHAINS][MAX_LENGTH + EXTRA_BITS];
    logic returned[CHAINS][MAX_LENGTH + EXTRA_BITS];

    function automatic void make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            longint unsigned state = 64'h9e37_79b9_7f4a_7c15 * longint'(seed * CHAINS + chain + 1);
            for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_BITS; bit_index++) begin
                state ^= state << 13;
                state ^= state >> 7;
                state ^= state << 17;
                patterns[chain][bit_index] = state[63];
            end
        end
    endfunction

    // scan_in changes on the falling edge, and scan_out is read just before it
    task automatic shift_chain(int chain);
        int shifts = lengths[chain] + EXTRA_BITS;
        for (int shift = 0; shift < shifts; shift++) begin
            if (chain == RING_CHAIN) begin
                @(negedge ring_clk);
            end else begin
                @(negedge core_clk);
            end
            returned[chain][shift] = scan_out[chain];
            scan_in[chain] = patterns[chain][shift];
        end
    endtask

    // stream of one chain against a pattern delayed by a given length
    function automatic bit delayed_copy(int chain, int source, int delay);
        for (int shift = delay; shift < lengths[chain] + EXTRA_BITS; shift++) begin
            if (returned[chain][shift] !== patterns[source][shift - delay]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic string diagnose(int chain);
        int first_bad = -1;
        int unknown = 0;
        for (int shift = lengths[chain]; shift < lengths[chain] + EXTRA_BITS; shift++) begin
            if ($isunknown(returned[chain][shift])) begin
                unknown++;
            end
            if (first_bad < 0 && returned[chain][shift] !== patterns[chain][shift - lengths[chain]]) begin
                first_bad = shift;
            end
        end
        for (int delay = 1; delay < lengths[chain] + EXTRA_BITS / 2; delay++) begin
            if (delay != lengths[chain] && delayed_copy(chain, chain, delay)) begin
                return $sformatf("own pattern returned after %0d shifts, expected %0d", delay, lengths[chain]);
            end
        end
        for (int source = 0; source < CHAINS; source++) begin
            for (int delay = 1; delay < lengths[chain] + EXTRA_BITS / 2; delay++) begin
                if (source != chain && delayed_copy(chain, source, delay)) begin
                    return $sformatf("pattern of chain %0d returned after %0d shifts", source, delay);
                end
            end
        end
        return $sformatf("first wrong bit at shift %0d, %0d unknown bits", first_bad, unknown);
    endfunction

    initial begin
        automatic int failed = 0;
        read_arguments();
        make_patterns();
        $display("scan mode, scan enable high, both clocks at %0.1f ns", 2 * HALF_PERIOD);

        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int index = chain;
                shift_chain(index);
            join_none
        end
        wait fork;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (delayed_copy(chain, chain, lengths[chain])) begin
                $display("chain %0d: %0d flops, pass", chain, lengths[chain]);
            end else begin
                failed++;
                $error("chain %0d: %0d flops expected, %s", chain, lengths[chain], diagnose(chain));
            end
        end

        if (failed == 0) begin
            $display("SCAN SIM PASS");
        end else begin
            $display("SCAN SIM FAIL (%0d of %0d chains)", failed, CHAINS);
        end
        $finish;
    end

endmodule
