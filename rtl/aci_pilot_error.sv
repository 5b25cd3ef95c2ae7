module aci_pilot_error (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        c_valid,
    input  logic        c_correct,
    input  logic        c_pilot,
    input  logic        c_first,
    input  logic        c_last,
    input  logic        c_window_start,
    input  logic        c_scan,
    input  logic [11:0] c_cell_re,
    input  logic [11:0] c_cell_im,
    input  logic [11:0] c_est_re,
    input  logic [11:0] c_est_im,
    input  logic [12:0] c_carrier,
    input  logic [1:0]  c_channel,
    input  logic        e_end,
    input  logic [1:0]  e_channel,
    input  logic        e_complete,
    output logic        b_valid,
    output logic [1:0]  b_channel,
    output logic [8:0]  b_addr,
    output logic [63:0] b_word,
    output logic        s_done,
    output logic        s_abort
);

    function automatic logic [36:0] bin_value(logic [10:0] code);
        if (code[10:6] == 5'd0) begin
            return {31'd0, code[5:0]};
        end
        return {30'd0, 1'b1, code[5:0]} << (code[10:6] - 5'd1);
    endfunction

    function automatic logic [10:0] bin_float(logic [37:0] value);
        logic [5:0]  zeros;
        logic [5:0]  mantissa;
        zeros = 6'd37;
        for (int i = 0; i < 37; i++) begin
            if (value[i]) begin
                zeros = 6'(36 - i);
            end
        end
        mantissa = 6'((value[36:0] << zeros) >> 30);
        if (value[37]) begin
            return {5'd31, 6'd63};
        end
        if (zeros >= 6'd31) begin
            return {5'd0, value[5:0]};
        end
        return {5'(6'd31 - zeros), mantissa};
    endfunction

    // word jobs, decided at the cell bus
    logic       member;
    logic       self_job;
    logic       cut_job;
    logic       job;
    logic [1:0] job_channel;
    logic [8:0] job_addr;
    logic       job_first;
    logic       job_scan;
    logic       word_open;
    logic [8:0] word_addr;
    logic       word_first;
    logic       word_scan;

    assign member      = c_valid & c_correct;
    assign self_job    = member & (c_last | (c_carrier[3:0] == 4'hf));
    assign cut_job     = e_end & word_open & ~self_job;
    assign job         = self_job | cut_job;
    assign job_channel = self_job ? c_channel : e_channel;
    assign job_addr    = self_job ? c_carrier[12:4] : word_addr;
    assign job_first   = self_job ? c_window_start : word_first;
    assign job_scan    = self_job ? c_scan : word_scan;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_open  <= 1'b0;
            word_addr  <= '0;
            word_first <= 1'b0;
            word_scan  <= 1'b0;
        end else begin
            if (member) begin
                word_open  <= ~self_job;
                word_addr  <= c_carrier[12:4];
                word_first <= c_window_start;
                word_scan  <= c_scan;
            end else if (cut_job) begin
                word_open <= 1'b0;
            end
        end
    end

    // job tags down the read-modify-write pipeline
    logic       t1_job;
    logic       t1_self;
    logic [1:0] t1_channel;
    logic [8:0] t1_addr;
    logic       t1_first;
    logic       t1_scan;
    logic       t1_done;
    logic       t1_abort;
    logic       t2_job;
    logic       t2_self;
    logic [1:0] t2_channel;
    logic [8:0] t2_addr;
    logic       t2_first;
    logic       t2_scan;
    logic       t2_done;
    logic       t2_abort;
    logic       t3_job;
    logic       t3_self;
    logic [1:0] t3_channel;
    logic [8:0] t3_addr;
    logic       t3_first;
    logic       t3_scan;
    logic       t3_done;
    logic       t3_abort;
    logic       t4_job;
    logic [1:0] t4_channel;
    logic [8:0] t4_addr;
    logic       t4_first;
    logic       t5_job;
    logic [1:0] t5_channel;
    logic [8:0] t5_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_job     <= 1'b0;
            t1_self    <= 1'b0;
            t1_channel <= '0;
            t1_addr    <= '0;
            t1_first   <= 1'b0;
            t1_scan    <= 1'b0;
            t1_done    <= 1'b0;
            t1_abort   <= 1'b0;
            t2_job     <= 1'b0;
            t2_self    <= 1'b0;
            t2_channel <= '0;
            t2_addr    <= '0;
            t2_first   <= 1'b0;
            t2_scan    <= 1'b0;
            t2_done    <= 1'b0;
            t2_abort   <= 1'b0;
            t3_job     <= 1'b0;
            t3_self    <= 1'b0;
            t3_channel <= '0;
            t3_addr    <= '0;
            t3_first   <= 1'b0;
            t3_scan    <= 1'b0;
            t3_done    <= 1'b0;
            t3_abort   <= 1'b0;
            t4_job     <= 1'b0;
            t4_channel <= '0;
            t4_addr    <= '0;
            t4_first   <= 1'b0;
            t5_job     <= 1'b0;
            t5_channel <= '0;
            t5_addr    <= '0;
        end else begin
            t1_job     <= job;
            t1_self    <= self_job;
            t1_channel <= job_channel;
            t1_addr    <= job_addr;
            t1_first   <= job_first;
            t1_scan    <= job_scan;
            t1_done    <= e_end & e_complete & job_scan;
            t1_abort   <= e_end & ~e_complete & job_scan;
            t2_job     <= t1_job;
            t2_self    <= t1_self;
            t2_channel <= t1_channel;
            t2_addr    <= t1_addr;
            t2_first   <= t1_first;
            t2_scan    <= t1_scan;
            t2_done    <= t1_done;
            t2_abort   <= t1_abort;
            t3_job     <= t2_job;
            t3_self    <= t2_self;
            t3_channel <= t2_channel;
            t3_addr    <= t2_addr;
            t3_first   <= t2_first;
            t3_scan    <= t2_scan;
            t3_done    <= t2_done;
            t3_abort   <= t2_abort;
            t4_job     <= t3_job;
            t4_channel <= t3_channel;
            t4_addr    <= t3_addr;
            t4_first   <= t3_first;
            t5_job     <= t4_job;
            t5_channel <= t4_channel;
            t5_addr    <= t4_addr;
        end
    end

    // pilot error magnitude
    logic        e_member;
    logic        e_pilot;
    logic        e_first;
    logic [1:0]  e_bin;
    logic [11:0] e_mag_re;
    logic [11:0] e_mag_im;
    logic [12:0] diff_re;
    logic [12:0] diff_im;
    logic        pilot_member;
    logic        e_clk;

    assign pilot_member = member & c_pilot;
    assign diff_re      = {c_cell_re[11], c_cell_re} - {c_est_re[11], c_est_re};
    assign diff_im      = {c_cell_im[11], c_cell_im} - {c_est_im[11], c_est_im};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_member <= 1'b0;
            e_pilot  <= 1'b0;
            e_first  <= 1'b0;
        end else begin
            e_member <= member;
            e_pilot  <= pilot_member;
            e_first  <= c_valid & c_first;
        end
    end

    aci_clock_gate u_gate_error (
        .clk         (clk),
        .enable      (pilot_member),
        .test_enable (scan_en),
        .gated_clk   (e_clk)
    );

    always_ff @(posedge e_clk) begin
        e_bin    <= c_carrier[3:2];
        e_mag_re <= diff_re[12] ? 12'(-diff_re) : diff_re[11:0];
        e_mag_im <= diff_im[12] ? 12'(-diff_im) : diff_im[11:0];
    end

    // squares
    logic        sq_member;
    logic        sq_pilot;
    logic        sq_first;
    logic [1:0]  sq_bin;
    logic [23:0] sq_re;
    logic [23:0] sq_im;
    logic        sq_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_member <= 1'b0;
            sq_pilot  <= 1'b0;
            sq_first  <= 1'b0;
        end else begin
            sq_member <= e_member;
            sq_pilot  <= e_pilot;
            sq_first  <= e_first;
        end
    end

    aci_clock_gate u_gate_square (
        .clk         (clk),
        .enable      (e_pilot),
        .test_enable (scan_en),
        .gated_clk   (sq_clk)
    );

    always_ff @(posedge sq_clk) begin
        sq_bin <= e_bin;
        sq_re  <= e_mag_re * e_mag_re;
        sq_im  <= e_mag_im * e_mag_im;
    end

    // error power
    logic        p_member;
    logic        p_pilot;
    logic        p_first;
    logic [1:0]  p_bin;
    logic [24:0] power;
    logic        power_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_member <= 1'b0;
            p_pilot  <= 1'b0;
            p_first  <= 1'b0;
        end else begin
            p_member <= sq_member;
            p_pilot  <= sq_pilot;
            p_first  <= sq_first;
        end
    end

    aci_clock_gate u_gate_power (
        .clk         (clk),
        .enable      (sq_pilot),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        p_bin <= sq_bin;
        power <= {1'b0, sq_re} + {1'b0, sq_im};
    end

    // word accumulator and closed word
    logic [3:0][26:0] acc_sum;
    logic [3:0][2:0]  acc_count;
    logic [3:0][26:0] next_sum;
    logic [3:0][2:0]  next_count;
    logic [3:0][26:0] job_sum;
    logic [3:0][2:0]  job_count;
    logic             acc_load;
    logic             acc_clk;
    logic             job_clk;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic hit;
            hit = p_pilot & (p_bin == 2'(j));
            next_sum[j]   = (p_first ? 27'd0 : acc_sum[j]) + (hit ? {2'd0, power} : 27'd0);
            next_count[j] = (p_first ? 3'd0 : acc_count[j]) + {2'd0, hit};
        end
    end

    assign acc_load = p_member | p_first | t3_job;

    aci_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (acc_load),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        if (t3_job & t3_self) begin
            acc_sum   <= '0;
            acc_count <= '0;
        end else begin
            acc_sum   <= next_sum;
            acc_count <= next_count;
        end
    end

    aci_clock_gate u_gate_job (
        .clk         (clk),
        .enable      (t3_job),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
        job_sum   <= t3_self ? next_sum : acc_sum;
        job_count <= t3_self ? next_count : acc_count;
    end

    // bin memories, one per channel, with their port and capture registers
    logic [3:0]       rd_req;
    logic [3:0]       wr_go;
    logic             wr_req;
    logic [1:0]       wr_channel;
    logic [8:0]       wr_addr;
    logic             wr_defer;
    logic [1:0]       defer_channel;
    logic [8:0]       defer_addr;
    logic [3:0]       ram_en;
    logic [3:0]       ram_we;
    logic [3:0][8:0]  ram_addr;
    logic [3:0]       ram_read;
    logic [3:0][63:0] ram_rdata;
    logic [3:0][63:0] captured;
    logic [63:0]      write_word;

    // a partial last word can issue its read in the slot of the previous word's write;
    // the read goes first and the write follows one cycle later, while write_word still
    // holds, because the symbol protocol puts no other job between the two
    assign wr_req     = wr_defer | t5_job;
    assign wr_channel = wr_defer ? defer_channel : t5_channel;
    assign wr_addr    = wr_defer ? defer_addr : t5_addr;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            rd_req[r] = job & (job_channel == 2'(r));
            wr_go[r]  = wr_req & (wr_channel == 2'(r)) & ~rd_req[r];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_defer      <= 1'b0;
            defer_channel <= '0;
            defer_addr    <= '0;
            ram_en        <= '0;
            ram_we        <= '0;
            ram_addr      <= '0;
            ram_read      <= '0;
        end else begin
            wr_defer      <= wr_req & rd_req[wr_channel];
            defer_channel <= wr_channel;
            defer_addr    <= wr_addr;
            ram_en        <= rd_req | wr_go;
            ram_we        <= wr_go;
            ram_read      <= ram_en & ~ram_we;
            for (int r = 0; r < 4; r++) begin
                if (rd_req[r]) begin
                    ram_addr[r] <= job_addr;
                end else if (wr_go[r]) begin
                    ram_addr[r] <= wr_addr;
                end
            end
        end
    end

    for (genvar r = 0; r < 4; r++) begin : g_ram
        logic        capture_clk;

        aci_sram_512x64 u_ram (
            .clk   (clk),
            .en    (ram_en[r]),
            .we    (ram_we[r]),
            .addr  (ram_addr[r]),
            .wdata (write_word),
            .rdata (ram_rdata[r])
        );

        aci_clock_gate u_gate_capture (
            .clk         (clk),
            .enable      (ram_read[r]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [63:0] capture_q;

        always_ff @(posedge capture_clk) begin
            capture_q <= ram_rdata[r];
        end

        assign captured[r] = capture_q;
    end

    // old word of the job's channel, also the scan's bin stream
    logic x_clk;
    logic write_clk;
    logic word_clk;

    aci_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (t3_job),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        b_word <= captured[t3_channel];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid   <= 1'b0;
            b_channel <= '0;
            b_addr    <= '0;
            s_done    <= 1'b0;
            s_abort   <= 1'b0;
        end else begin
            b_valid   <= t3_job & t3_scan;
            b_channel <= t3_channel;
            b_addr    <= t3_addr;
            s_done    <= t3_done;
            s_abort   <= t3_abort;
        end
    end

    // old word plus the symbol's sums
    logic [3:0][37:0] x_sum;
    logic [3:0][4:0]  x_count;

    aci_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (t4_job),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
    );

    always_ff @(posedge x_clk) begin
        for (int j = 0; j < 4; j++) begin
            logic [36:0] value;
            logic [5:0]  count;
            value = t4_first ? 37'd0 : bin_value(b_word[16*j +: 11]);
            count = (t4_first ? 6'd0 : {1'b0, b_word[16*j+11 +: 5]}) + {3'd0, job_count[j]};
            x_sum[j]   <= {1'b0, value} + {11'd0, job_sum[j]};
            x_count[j] <= (count > 6'd31) ? 5'd31 : count[4:0];
        end
    end

    aci_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (t5_job),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int j = 0; j < 4; j++) begin
            write_word[16*j +: 16] <= {x_count[j], bin_float(x_sum[j])};
        end
    end

endmodule
