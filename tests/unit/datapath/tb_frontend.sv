`timescale 1ns / 1ps

// Front-end pads through the sample FIFO, and the DAC FIFO out to the pads.
module tb_frontend;

    string plant;
    int    failures = 0;

    task automatic fail(string check, string message);
        failures++;
        if (failures < 12)
            $display("FAIL %s: %s at %0t", check, message, $time);
    endtask

    // CLOCKS
    real fe_period = 25.0;
    real core_period = 8.333;
    logic clk_fe = 0;
    logic clk_core = 0;

    always #(fe_period / 2.0) clk_fe = ~clk_fe;
    always #(core_period / 2.0) clk_core = ~clk_core;

    // RESETS
    // A front-end domain reset holds both sides of both FIFOs. The clk_core
    // side leaves first and the front-end side two of its cycles later.
    logic rst_core_n = 0;
    logic rst_fe_n = 0;
    int   resets = 0;

    logic [6:0] pushed[$];                // {sof, code} in order

    task automatic domain_reset();
        #1;
        rst_core_n = 0;
        rst_fe_n = 0;
        pushed.delete();
        resets++;
        repeat (64) @(posedge clk_core);
        #1 rst_core_n = 1;
        repeat (2) @(posedge clk_fe);
        #1 rst_fe_n = 1;
    endtask

    // DUT
    logic [3:0]  fe_rxd = 0;
    logic [7:0]  fe_sample;
    logic        smp_valid;
    logic [7:0]  smp_data;
    logic [31:0] smp_count;
    logic        smp_pop = 0;
    logic        sample_overflow;

    logic        dac_valid = 0;
    logic [5:0]  dac_code = 0;
    logic        dac_sof = 0;
    logic        dac_room;
    logic        tx_running = 0;
    logic        dac_underrun;
    logic [5:0]  fe_code;
    logic        fe_sof;
    logic [31:0] fe_count;
    logic [2:0]  fe_txd;
    logic        fe_clk_o;
    logic        test_mode = 0;

    fe_rx_ddr u_rx_ddr (
        .clk       (clk_fe),
        .rst_n     (rst_fe_n),
        .fe_rxd    (fe_rxd),
        .fe_sample (fe_sample)
    );

    rx_sample_fifo u_sample_fifo (
        .clk_fe          (clk_fe),
        .rst_fe_n        (rst_fe_n),
        .fe_sample       (fe_sample),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .smp_count       (smp_count),
        .smp_pop         (smp_pop),
        .sample_overflow (sample_overflow)
    );

    tx_dac_fifo u_dac_fifo (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .dac_valid    (dac_valid),
        .dac_code     (dac_code),
        .dac_sof      (dac_sof),
        .dac_room     (dac_room),
        .tx_running   (tx_running),
        .dac_underrun (dac_underrun),
        .clk_fe       (clk_fe),
        .rst_fe_n     (rst_fe_n),
        .fe_code      (fe_code),
        .fe_sof       (fe_sof),
        .fe_count     (fe_count)
    );

    fe_tx_ddr #(
        .FORWARD_CLOCK (1)
    ) u_tx_ddr (
        .clk       (clk_fe),
        .rst_n     (rst_fe_n),
        .clear_n   (1'b1),
        .test_mode (test_mode),
        .fe_code   (fe_code),
        .fe_txd    (fe_txd),
        .fe_clk_o  (fe_clk_o)
    );

    // RECEIVE PADS
    // Sample a(edge) is launched 3 ns after the edges around it: its low
    // nibble after the falling edge before rising edge a, its high nibble
    // after rising edge a.
    longint fe_edge = 0;                  // rising edges since time zero
    longint release_edge = -1;            // first edge with the front-end side out of reset

    function automatic logic [7:0] pad_sample(longint edge_number);
        return 8'((edge_number * 37 + 11) % 256);
    endfunction

    always @(posedge clk_fe) begin
        logic [7:0] sample;
        fe_edge++;
        if (rst_fe_n && release_edge < 0)
            release_edge = fe_edge;
        if (!rst_fe_n)
            release_edge = -1;
        sample = pad_sample(fe_edge);
        #3.0;
        fe_rxd = sample[7:4];
    end

    always @(negedge clk_fe) begin
        logic [7:0] sample;
        sample = pad_sample(fe_edge + 1);
        #3.0;
        fe_rxd = sample[3:0];
    end

    // The sample with index k was on the pads at rising edge release_edge + k - 2.
    // Samples 0 and 1 are partly reset values and are not checked.
    function automatic logic [7:0] expected_sample(logic [31:0] index);
        return pad_sample(release_edge + longint'(index) - 2);
    endfunction

    // SAMPLE READER
    bit          stall = 0;
    bit          force_pop = 0;
    bit          have_last = 0;
    logic [31:0] last_count;
    int          samples = 0;
    int          overflow_pulses = 0;
    bit          overflow_window = 0;
    bit          restart_check = 0;

    always @(posedge clk_core) begin
        logic [31:0] count;
        logic [7:0]  data;
        logic        overflow_seen;
        count = smp_count;
        data = smp_data;
        overflow_seen = sample_overflow & (plant != "no_overflow");
        if (plant == "data" && samples == 300)
            data[3] = ~data[3];
        if (plant == "count" && samples > 400)
            count = count + 1;
        if (plant == "restart" && resets > 1)
            count = count + 16;
        if (overflow_seen)
            overflow_pulses++;
        if (rst_core_n && smp_valid && smp_pop) begin
            if (count >= 2 && data !== expected_sample(count))
                fail("data", $sformatf("index %0d data %h, expected %h", count, data, expected_sample(count)));
            if (restart_check && count != 0)
                fail("restart", $sformatf("first index after reset is %0d", count));
            else if (have_last && !overflow_window && count != last_count + 1)
                fail("count", $sformatf("index %0d after %0d", count, last_count));
            else if (have_last && count <= last_count)
                fail("count", $sformatf("index %0d after %0d", count, last_count));
            restart_check = 0;
            last_count = count;
            have_last = 1;
            samples++;
        end
        if (!rst_core_n) begin
            have_last = 0;
            restart_check = 1;
        end
        #0.1;
        smp_pop = force_pop || (!stall && ($urandom_range(0, 99) < 80));
    end

    // Resync path of the sample FIFO, seen from inside
    int resync_writes = 0;
    int busy_drops = 0;

    always @(posedge clk_fe) begin
        if (u_sample_fifo.resync_write)
            resync_writes++;
        if (u_sample_fifo.dropping && u_sample_fifo.resync_busy)
            busy_drops++;
    end

    // DAC WRITER AND PAD READER
    int         push_number = 0;
    bit         feed = 0;
    bit         ignore_room = 0;
    int         codes_seen = 0;
    int         underrun_pulses = 0;
    logic [2:0] low_bits;
    logic       reset_in_high = 1;

    always @(posedge clk_core) begin
        logic room_seen;
        room_seen = dac_room | (plant == "room" && !rst_core_n);
        if (!rst_core_n && room_seen)
            fail("room", "dac_room high with the core side in reset");
        if (rst_core_n && dac_valid)
            pushed.push_back({dac_sof, dac_code});
        if (dac_underrun && plant != "no_underrun")
            underrun_pulses++;
        #0.1;
        dac_valid = rst_core_n && feed && (room_seen || ignore_room) && ($urandom_range(0, 99) < 70);
        if (dac_valid) begin
            push_number++;
            dac_code = 6'((push_number * 7) % 63 + 1);
            dac_sof = (push_number % 10 == 0);
        end
    end

    // Bits [2:0] show while the clock is high, bits [5:3] while it is low.
    always @(posedge clk_fe) begin
        #(fe_period / 4.0);
        low_bits = fe_txd;
        reset_in_high = !rst_fe_n;
        if (!test_mode && (fe_clk_o & (plant != "clock_stuck")) !== 1'b1)
            fail("clock", "forwarded clock low in the high phase");
    end

    logic [31:0] last_fe_count = 0;
    bit     count_known = 0;
    logic   sof_next = 0;

    always @(negedge clk_fe) begin
        logic [5:0] code;
        #(fe_period / 4.0);
        code = {fe_txd, low_bits};
        if (fe_clk_o !== 1'b0)
            fail("clock", "forwarded clock high in the low phase");
        if (plant == "pad" && codes_seen == 200)
            code = code ^ 6'd4;
        if (test_mode) begin
            // Checked below
        end else if (reset_in_high != !rst_fe_n) begin
            // Reset changed within this cycle
        end else if (!rst_fe_n) begin
            if (plant == "reset_code")
                code[0] = 1'b1;
            if (code != 0)
                fail("reset", $sformatf("code %h on the pads in reset", code));
        end else if (code != 0) begin
            if (pushed.size() == 0)
                fail("pad", $sformatf("code %h on the pads with nothing pushed", code));
            else if (pushed[0][5:0] !== code)
                fail("pad", $sformatf("code %h on the pads, expected %h", code, pushed[0][5:0]));
            else if (pushed[0][6] !== sof_next)
                fail("sof", $sformatf("code %h with fe_sof %b", code, sof_next));
            if (pushed.size() > 0)
                void'(pushed.pop_front());
            codes_seen++;
        end
    end

    // TEST MODE
    // The pads hold the rising-edge bits through both phases, and the forwarded clock stays low.
    logic [2:0] test_high_bits;
    logic [2:0] test_last_bits = 0;
    int         test_cycles = 0;
    int         test_changes = 0;

    always @(posedge clk_fe) begin
        #(fe_period / 4.0);
        test_high_bits = fe_txd;
        if (test_mode && fe_clk_o !== 1'b0)
            fail("test_select", "forwarded clock high in test mode");
    end

    always @(negedge clk_fe) begin
        logic [2:0] shown;
        #(fe_period / 4.0);
        shown = fe_txd ^ {2'b0, plant == "test_select" && test_cycles == 50};
        if (test_mode) begin
            if (shown !== test_high_bits)
                fail("test_select", $sformatf("pads show %h then %h within one test cycle", test_high_bits, shown));
            if (shown != test_last_bits)
                test_changes++;
            test_last_bits = shown;
            test_cycles++;
        end
    end

    // fe_sof and fe_count go with the code that the next rising edge shows.
    always @(posedge clk_fe) begin
        logic        sof;
        logic [31:0] count;
        sof = fe_sof ^ (plant == "sof" && fe_count == 500);
        count = fe_count + 32'(plant == "fe_count" && fe_count > 700);
        sof_next <= sof;
        if (rst_fe_n) begin
            if (count_known && count != last_fe_count + 32'd1)
                fail("fe_count", $sformatf("fe_count %0d after %0d", count, last_fe_count));
            last_fe_count = count;
            count_known = 1;
        end else begin
            count_known = 0;
        end
    end

    // SEQUENCE
    task automatic run_phase(real fe_ns, real core_ns, int cycles);
        fe_period = fe_ns;
        core_period = core_ns;
        tx_running = 0;
        domain_reset();
        feed = (plant != "no_feed");
        repeat (40) @(posedge clk_core);
        tx_running = 1;
        repeat (cycles) @(posedge clk_core);
    endtask

    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        ignore_room = (plant == "ignore_room");
        begin
            int seed = 11;
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));
        end

        // Nominal and off-nominal ratios, both sides fed
        run_phase(25.0, 8.333, 3000);
        run_phase(24.9975, 8.3342, 3000);
        run_phase(21.7, 9.1, 3000);
        if (underrun_pulses != 0)
            fail("underrun", $sformatf("%0d underrun pulses while fed", underrun_pulses));

        // Reader stalls: the FIFO overflows and drops runs of samples. The
        // second stall ends while the first resync is still queued.
        overflow_pulses = 0;
        overflow_window = 1;
        stall = 1;
        repeat (60) @(posedge clk_fe);
        // Two pops free two entries; the resync sample lands behind the rest
        stall = (plant != "short_stall");
        force_pop = 1;
        repeat (2) @(posedge clk_core);
        force_pop = 0;
        repeat (40) @(posedge clk_fe);
        stall = 0;
        repeat (200) @(posedge clk_core);
        overflow_window = 0;
        if (overflow_pulses == 0)
            fail("overflow", "no sample_overflow pulse after a reader stall");
        if (resync_writes < 2 || busy_drops == 0)
            fail("stimulus", $sformatf("%0d resync writes, %0d drops on a busy resync", resync_writes, busy_drops));

        // DAC starved while running, then idle
        feed = 0;
        repeat (200) @(posedge clk_core);
        if (underrun_pulses == 0)
            fail("underrun", "no dac_underrun pulse with the FIFO empty while running");
        tx_running = 0;
        repeat (100) @(posedge clk_core);
        underrun_pulses = 0;
        repeat (300) @(posedge clk_core);
        if (underrun_pulses != 0)
            fail("underrun", "dac_underrun pulses with tx_running low");

        // Reset in mid-transfer, then traffic again
        feed = 1;
        repeat (500) @(posedge clk_core);
        domain_reset();
        repeat (2000) @(posedge clk_core);

        // Test mode in mid-transfer, left through a reset
        @(posedge clk_fe);
        #1 test_mode = 1;
        repeat (300) @(posedge clk_fe);
        @(posedge clk_fe);
        #1 test_mode = 0;
        domain_reset();
        repeat (200) @(posedge clk_core);
        if (test_changes < 20)
            fail("test_select", $sformatf("%0d changes on the pads in %0d test cycles", test_changes, test_cycles));

        if (samples < 3000 || codes_seen < 2000)
            fail("traffic", $sformatf("%0d samples, %0d codes", samples, codes_seen));
        $display("samples %0d, codes %0d, resync writes %0d, drops on a busy resync %0d",
                 samples, codes_seen, resync_writes, busy_drops);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
