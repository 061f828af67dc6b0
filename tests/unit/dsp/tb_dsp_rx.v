`timescale 1ns/1ps
// Receive DSP chain against the model's symbols, phases, taps and integrator.
module tb_dsp_rx;

    parameter FFE_TAPS = 6;
    localparam INDEX_OFFSET = 32'd65530;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #4.1665 clk = ~clk;

    // STIMULUS FILES
    reg [7:0]   samples [0:8191];
    reg [171:0] expected  [0:8191];
    reg [1023:0] sample_file;
    reg [1023:0] expect_file;
    integer mode;
    integer adapt;
    integer seed;
    integer total_samples;
    integer total_symbols;
    integer restart_at;
    reg     discard;

    // CLEAN LINE
    reg signed [3:0] sent [0:8191];  // line level of each sample, -7 to 7
    integer line_samples;
    integer warmup;
    integer flip_at;
    integer run_left;
    reg signed [3:0] run_level;
    reg [31:0] line_state;

    // SAMPLE FIFO
    integer written;
    integer read;
    integer gap;
    reg     dsp_run;
    reg     adapt_enable;
    wire        smp_valid = (read < written);
    wire [7:0]  smp_data  = smp_valid ? samples[read % 8192] : 8'd0;
    wire [31:0] smp_count = read + INDEX_OFFSET;
    wire        smp_pop;

    // RECEIVE CHAIN
    wire        nco_valid;
    wire [1:0]  nco_advance;
    wire [7:0]  nco_mu;
    wire        nco_take;
    wire        probe_busy;
    wire        probe_start;
    wire        itp_valid;
    wire [9:0]  itp_sample;
    wire [7:0]  itp_mu;
    wire [15:0] itp_index;
    wire        itp_probe;
    wire [2:0]  err_history;
    wire [2:0]  err_quiet;
    wire        restart;
    wire        ffe_valid;
    wire [14:0] ffe_sum;
    wire [7:0]  ffe_mu;
    wire [15:0] ffe_index;
    wire        ffe_probe;
    wire [127:0] ffe_coef;
    wire        sym_valid;
    wire [2:0]  sym_bits;
    wire [5:0]  sym_mu;
    wire [15:0] sym_index;
    wire [9:0]  slc_level;
    wire [3:0]  slc_decision;
    wire        slc_bad;
    wire        slc_probe;
    wire        ted_valid;
    wire [14:0] ted_error;
    wire        ted_bad;
    wire        ted_probe;
    wire        lf_valid;
    wire [23:0] lf_correction;
    wire        lf_probe;
    wire [15:0] loop_freq;
    wire [3:0]  loop_latency;

    rx_interp u_interp (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run),
        .smp_valid (smp_valid), .smp_data (smp_data), .smp_count (smp_count), .smp_pop (smp_pop),
        .nco_valid (nco_valid), .nco_advance (nco_advance), .nco_mu (nco_mu), .nco_take (nco_take),
        .probe_busy (probe_busy), .probe_start (probe_start),
        .itp_valid (itp_valid), .itp_sample (itp_sample), .itp_mu (itp_mu), .itp_index (itp_index),
        .itp_probe (itp_probe)
    );

    rx_ffe #(.FFE_TAPS (FFE_TAPS)) u_ffe (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run), .adapt_enable (adapt_enable),
        .itp_valid (itp_valid), .itp_sample (itp_sample), .itp_mu (itp_mu), .itp_index (itp_index),
        .itp_probe (itp_probe), .err_history (err_history), .err_quiet (err_quiet), .restart (restart),
        .ffe_valid (ffe_valid), .ffe_sum (ffe_sum), .ffe_mu (ffe_mu), .ffe_index (ffe_index),
        .ffe_probe (ffe_probe), .ffe_coef (ffe_coef)
    );

    rx_slicer u_slicer (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run),
        .ffe_valid (ffe_valid), .ffe_sum (ffe_sum), .ffe_mu (ffe_mu), .ffe_index (ffe_index),
        .ffe_probe (ffe_probe),
        .sym_valid (sym_valid), .sym_bits (sym_bits), .sym_mu (sym_mu), .sym_index (sym_index),
        .slc_level (slc_level), .slc_decision (slc_decision), .slc_bad (slc_bad),
        .slc_probe (slc_probe), .err_history (err_history), .err_quiet (err_quiet)
    );

    rx_ted u_ted (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run),
        .sym_valid (sym_valid), .slc_level (slc_level), .slc_decision (slc_decision),
        .slc_bad (slc_bad), .slc_probe (slc_probe),
        .ted_valid (ted_valid), .ted_error (ted_error), .ted_bad (ted_bad), .ted_probe (ted_probe)
    );

    rx_loop_filter u_loop (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run),
        .ted_valid (ted_valid), .ted_error (ted_error), .ted_bad (ted_bad), .ted_probe (ted_probe),
        .lf_valid (lf_valid), .lf_correction (lf_correction), .lf_probe (lf_probe),
        .restart (restart), .loop_freq (loop_freq)
    );

    rx_nco u_nco (
        .clk (clk), .rst_n (rst_n), .dsp_run (dsp_run),
        .lf_valid (lf_valid), .lf_correction (lf_correction), .lf_probe (lf_probe),
        .nco_take (nco_take), .nco_valid (nco_valid), .nco_advance (nco_advance), .nco_mu (nco_mu),
        .probe_start (probe_start), .probe_busy (probe_busy), .loop_latency (loop_latency)
    );

    // CHECKS
    integer symbols;
    integer failures;
    integer drains;
    integer cycle;
    integer last_activity;
    reg [171:0] want;

    task fail_now;
        input [8*64-1:0] what;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("mismatch %0s at symbol %0d, cycle %0d", what, symbols, cycle);
        end
    endtask

    task check_state;
        begin
            if (symbols > 0) begin
                want = expected[symbols];
                if (ffe_coef !== want[127:0])
                    fail_now("taps");
                if (loop_freq !== want[143:128])
                    fail_now("integrator");
            end
        end
    endtask

    // DECISIONS AND SYMBOL TIMES ON A CLEAN LINE
    // The symbol peaks at s[0] for mu below one half and at s[1] above it, and the 1 + D target
    // decides the mean of that level and the one before.
    integer checked;
    integer wrong;
    integer peak;
    integer tap;
    reg signed [4:0] sum_sent;
    reg signed [3:0] want_decision;
    integer timed;
    integer time_misses;
    integer timing_shift;          // reference moved by this many 1/64 sample
    reg [21:0] sym_time;           // 1/64 sample, index less INDEX_OFFSET
    reg signed [18:0] time_error;  // 1/64 sample

    always @(posedge clk) begin
        if (rst_n && sym_valid && line_samples > 0 && symbols >= warmup) begin
            peak = (sym_index - INDEX_OFFSET[15:0] + (sym_mu >= 6'd32 ? 1 : 0)) % 8192;
            sum_sent = sent[peak] + sent[(peak + 8191) % 8192];
            want_decision = sum_sent >>> 1;
            if (slc_decision !== want_decision) begin
                wrong = wrong + 1;
                failures = failures + 1;
                if (wrong <= 10) begin
                    $write("mismatch decision at symbol %0d: sent %0d, decided %0d, sym_mu %0d, taps",
                           symbols, want_decision, $signed(slc_decision), sym_mu);
                    for (tap = 0; tap < FFE_TAPS; tap = tap + 1)
                        $write(" %0d", $signed(ffe_coef[16*tap +: 16]));
                    $write("\n");
                end
            end
            checked = checked + 1;

            // Symbol time
            // The error is taken modulo the 8192-sample ring, because the peak is a ring address.
            // The 16-bit index wraps at a multiple of the ring, so its wrap drops out as well.
            sym_time = {sym_index - INDEX_OFFSET[15:0], sym_mu};
            time_error = sym_time[18:0] - 64 * peak - timing_shift;
            if (time_error > 1 || time_error < -1) begin
                time_misses = time_misses + 1;
                failures = failures + 1;
                if (time_misses <= 10)
                    $display("mismatch time at symbol %0d: error %0d/64, time %0d + %0d/64, peak sample %0d",
                             symbols, time_error, sym_time[21:6] % 8192, sym_mu, peak);
            end
            timed = timed + 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && smp_pop && (!smp_valid || !dsp_run))
            fail_now("pop without sample or run");
        if (rst_n && sym_valid && !discard && line_samples > 0) begin
            symbols = symbols + 1;
        end else if (rst_n && sym_valid && !discard) begin
            if (symbols >= total_symbols) begin
                fail_now("extra symbol");
            end else begin
                want = expected[symbols + 1];
                if (sym_index !== want[171:156] + INDEX_OFFSET[15:0])
                    fail_now("index");
                if (sym_bits !== want[154:152])
                    fail_now("bits");
                if (sym_mu !== want[149:144])
                    fail_now("mu");
            end
            symbols = symbols + 1;
        end
        if (smp_pop)
            read <= read + 1;
        if (sym_valid || itp_valid || smp_pop)
            last_activity = cycle;
        cycle = cycle + 1;
    end

    // LINE SOURCE
    // Random levels, with runs of 6 to 12 symbols at -7 or +7 started on one symbol in 16. The sample is
    // 12.5 times the level, rounded away from zero so that the line has no offset.
    function [31:0] next_random;
        input [31:0] value;
        reg [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            next_random = x ^ (x << 5);
        end
    endfunction

    reg signed [3:0] level;
    reg signed [7:0] magnitude;

    task line_sample;
        begin
            line_state = next_random(line_state);
            if (run_left > 0) begin
                level = run_level;
                run_left = run_left - 1;
            end else if (line_state[31:28] == 4'd0) begin
                run_left = 5 + line_state[3:0] % 7;
                run_level = line_state[4] ? 4'sd7 : -4'sd7;
                level = run_level;
            end else begin
                level = {line_state[10:8], 1'b1};
            end
            sent[written % 8192] = level;
            if (written == flip_at)
                level = -level;
            magnitude = (25 * (level < 0 ? -level : level) + 1) / 2;
            samples[written % 8192] = (level < 0) ? -magnitude : magnitude;
        end
    endtask

    // ARRIVALS
    // Mode 0 delivers a sample every third cycle, mode 1 at random spacing, mode 2 in bursts of one a cycle
    // and mode 3 one every cycle, which leaves the timing loop as the only limit.
    always @(posedge clk) begin
        if (rst_n && written < total_samples) begin
            if (gap > 0) begin
                gap = gap - 1;
            end else begin
                if (line_samples > 0)
                    line_sample;
                written = written + 1;
                case (mode)
                    0: gap = 2;
                    1: gap = $urandom(seed) % 5;
                    3: gap = 0;
                    default: gap = (($urandom(seed) % 4) == 0) ? 0 : 2 + ($urandom(seed) % 3);
                endcase
                seed = seed + 1;
                if (written % 317 == 0)
                    gap = 60;
            end
        end
    end

    // DRAIN POINTS
    always @(posedge clk) begin
        if (rst_n && dsp_run && gap == 5 && cycle - last_activity > 15 && line_samples == 0) begin
            check_state;
            drains = drains + 1;
        end
    end

    initial begin
        symbols = 0;
        failures = 0;
        drains = 0;
        cycle = 0;
        last_activity = 0;
        written = 0;
        read = 0;
        gap = 0;
        dsp_run = 1'b0;
        if (!$value$plusargs("samples=%s", sample_file)) sample_file = "tests/cases/dsp_rx_t6_fast_samples.hex";
        if (!$value$plusargs("expect=%s", expect_file)) expect_file = "tests/cases/dsp_rx_t6_fast_expect.hex";
        if (!$value$plusargs("mode=%d", mode)) mode = 0;
        if (!$value$plusargs("adapt=%d", adapt)) adapt = 1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("samples_count=%d", total_samples)) total_samples = 2600;
        if (!$value$plusargs("restart_at=%d", restart_at)) restart_at = 0;
        if (!$value$plusargs("line_samples=%d", line_samples)) line_samples = 0;
        if (!$value$plusargs("warmup=%d", warmup)) warmup = 3000;
        if (!$value$plusargs("flip_at=%d", flip_at)) flip_at = -1;
        if (!$value$plusargs("timing_shift=%d", timing_shift)) timing_shift = 0;
        discard = 1'b0;
        adapt_enable = (adapt != 0);
        checked = 0;
        wrong = 0;
        timed = 0;
        time_misses = 0;
        run_left = 0;
        run_level = 4'sd0;
        line_state = 32'h2545_f491 + seed;
        if (line_samples > 0) begin
            total_samples = line_samples;
            total_symbols = line_samples - 16;
        end else begin
            $readmemh(sample_file, samples);
            $readmemh(expect_file, expected);
            total_symbols = expected[0];
        end

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (30) @(posedge clk);
        dsp_run = 1'b1;

        // A run stopped part way must start again from the model's cold start.
        if (restart_at > 0) begin
            wait (symbols >= restart_at);
            @(negedge clk);
            discard = 1'b1;
            dsp_run = 1'b0;
            repeat (20) @(negedge clk);
            read = 0;
            written = 0;
            gap = 0;
            symbols = 0;
            discard = 1'b0;
            dsp_run = 1'b1;
        end

        wait (written == total_samples);
        wait (cycle - last_activity > 50);
        if (line_samples == 0)
            check_state;

        if (line_samples > 0 && checked < total_symbols - warmup) begin
            $display("decisions checked %0d, expected at least %0d", checked, total_symbols - warmup);
            failures = failures + 1;
        end
        if (line_samples > 0) begin
            $display("decisions checked %0d, wrong %0d", checked, wrong);
            $display("symbols timed %0d, time misses %0d", timed, time_misses);
        end
        if (line_samples == 0 && symbols != total_symbols) begin
            $display("symbol count %0d, model %0d", symbols, total_symbols);
            failures = failures + 1;
        end
        if (loop_latency != 4'd9) begin
            $display("loop latency %0d", loop_latency);
            failures = failures + 1;
        end
        $display("FIGURE loop_latency_cycles %0d", loop_latency);
        $display("symbols %0d, drain checks %0d, cycles %0d, failures %0d", symbols, drains, cycle, failures);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // A clean-line run takes about four cycles a sample with the pauses.
    initial begin
        #(8.333 * 200000);
        if (line_samples > 0)
            #(8.333 * 5 * line_samples);
        $display("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
