`timescale 1ns / 1ps

// RMII framing in both directions, on port 0 and on a port that honours line_down.
module tb_rmii;

    string plant;
    int    failures = 0;

    task automatic fail(string check, string message);
        failures++;
        if (failures < 12)
            $display("FAIL %s: %s at %0t", check, message, $time);
    endtask

    typedef byte unsigned bytes_t[$];

    // CLOCKS AND RESETS
    logic clk_rmii = 0;
    logic clk_core = 0;
    logic rst_rmii_n = 0;
    logic rst_core_n = 0;

    always #10.0 clk_rmii = ~clk_rmii;
    always #4.1665 clk_core = ~clk_core;

    // TRANSMIT SIDE: MAC MODEL
    logic [1:0] mac_txd = 0;
    logic       mac_tx_en = 0;
    logic       line_down_tx = 0;

    task automatic drive(logic [1:0] dibit, logic enable);
        @(posedge clk_rmii);
        #5.0;
        mac_txd = dibit;
        mac_tx_en = enable;
    endtask

    // Preamble, SFD and the bytes; tail_dibits adds a broken last byte.
    task automatic mac_send(bytes_t data, int tail_dibits = 0, bit with_sfd = 1);
        for (int i = 0; i < 7; i++)
            for (int d = 0; d < 4; d++)
                drive(2'b01, 1);
        if (with_sfd) begin
            drive(2'b01, 1);
            drive(2'b01, 1);
            drive(2'b01, 1);
            drive(2'b11, 1);
        end
        foreach (data[i])
            for (int d = 0; d < 4; d++)
                drive(2'(data[i] >> (2 * d)), 1);
        for (int d = 0; d < tail_dibits; d++)
            drive(2'(d + 1), 1);
        drive(2'b00, 0);
        repeat (12) drive(2'b00, 0);
    endtask

    // TRANSMIT SIDE: DUTS
    logic       tx_valid [2];
    logic [7:0] tx_data [2];
    logic       tx_first [2];
    logic       tx_last [2];
    logic       tx_bad [2];

    tx_rmii #(.PORT (0)) u_tx0 (
        .clk (clk_rmii), .rst_n (rst_rmii_n), .rmii_txd (mac_txd), .rmii_tx_en (mac_tx_en),
        .line_down (line_down_tx), .rmii_tx_valid (tx_valid[0]), .rmii_tx_data (tx_data[0]),
        .rmii_tx_first (tx_first[0]), .rmii_tx_last (tx_last[0]), .rmii_tx_bad (tx_bad[0]));

    tx_rmii #(.PORT (1)) u_tx1 (
        .clk (clk_rmii), .rst_n (rst_rmii_n), .rmii_txd (mac_txd), .rmii_tx_en (mac_tx_en),
        .line_down (line_down_tx), .rmii_tx_valid (tx_valid[1]), .rmii_tx_data (tx_data[1]),
        .rmii_tx_first (tx_first[1]), .rmii_tx_last (tx_last[1]), .rmii_tx_bad (tx_bad[1]));

    // TRANSMIT SIDE: COLLECTORS
    // Each finished frame is kept as its bytes and its bad flag.
    bytes_t tx_frames [2][$];
    bit     tx_frame_bad [2][$];
    bytes_t tx_current [2];
    bit     tx_open [2];
    int     tx_count [2] = '{0, 0};

    for (genvar p = 0; p < 2; p++) begin : g_collect
        always @(posedge clk_rmii) begin
            if (tx_valid[p]) begin
                logic bad;
                bad = tx_bad[p] ^ (plant == "tx_bad" && p == 0 && tx_count[0] == 1 && tx_last[p]);
                if (tx_first[p]) begin
                    if (tx_open[p])
                        fail("tx_flags", $sformatf("port %0d: first inside a frame", p));
                    tx_current[p] = {};
                    tx_open[p] = 1;
                end else if (!tx_open[p]) begin
                    fail("tx_flags", $sformatf("port %0d: byte outside a frame", p));
                end
                if (bad && !tx_last[p])
                    fail("tx_flags", $sformatf("port %0d: bad without last", p));
                if (!(plant == "tx_port0" && p == 0 && line_down_tx))
                    tx_current[p].push_back(tx_data[p]);
                if (tx_last[p]) begin
                    tx_frames[p].push_back(tx_current[p]);
                    tx_frame_bad[p].push_back(bad);
                    tx_open[p] = 0;
                    tx_count[p]++;
                end
            end
        end
    end

    function automatic bytes_t random_frame(int length, int seed);
        bytes_t data;
        for (int i = 0; i < length; i++)
            data.push_back(8'((i * 29 + seed * 13 + 7) % 256));
        return data;
    endfunction

    task automatic expect_tx(int port, bytes_t data, bit bad, string check);
        bytes_t got;
        bit     got_bad;
        if (tx_frames[port].size() == 0) begin
            fail(check, $sformatf("port %0d: frame of %0d bytes missing", port, data.size()));
            return;
        end
        got = tx_frames[port].pop_front();
        got_bad = tx_frame_bad[port].pop_front();
        if (got_bad != bad)
            fail("tx_bad", $sformatf("port %0d: bad %b, expected %b (%0d bytes)", port, got_bad, bad, data.size()));
        if (!bad && got != data)
            fail(check, $sformatf("port %0d: %0d bytes differ from the %0d sent", port, got.size(), data.size()));
        if (bad && data.size() > 0 && got.size() > 0) begin
            for (int i = 0; i < got.size() - 1 && i < data.size(); i++)
                if (got[i] != data[i]) begin
                    fail(check, $sformatf("port %0d: byte %0d of a bad frame differs", port, i));
                    break;
                end
        end
    endtask

    task automatic transmit_tests();
        bytes_t frame;

        // Good frames of 64 and more bytes, on both ports
        for (int n = 0; n < 4; n++) begin
            frame = random_frame(64 + n * 37, n);
            if (plant == "tx_data" && n == 2)
                frame[10] = ~frame[10];
            mac_send(random_frame(64 + n * 37, n));
            expect_tx(0, frame, 0, "tx_bytes");
            expect_tx(1, frame, 0, "tx_bytes");
        end

        // Short frame, and a frame ending off a byte boundary, which closes
        // with an empty bad byte
        frame = random_frame(63, 9);
        mac_send(frame);
        expect_tx(0, frame, 1, "tx_bytes");
        expect_tx(1, frame, 1, "tx_bytes");
        frame = random_frame(80, 10);
        mac_send(frame, plant == "tx_boundary" ? 0 : 2);
        frame.push_back(8'h00);
        expect_tx(0, frame, 1, "tx_bytes");
        expect_tx(1, frame, 1, "tx_bytes");

        // Preamble and zero bytes with no SFD give nothing
        frame = {};
        repeat (10) frame.push_back(8'h00);
        mac_send(frame, 0, plant == "tx_sfd");
        repeat (3) @(posedge clk_rmii);
        if (tx_frames[0].size() != 0 || tx_frames[1].size() != 0)
            fail("tx_sfd", "a preamble without SFD gave a frame");
        tx_frames[0].delete();
        tx_frame_bad[0].delete();
        tx_frames[1].delete();
        tx_frame_bad[1].delete();

        // Line down: port 1 cuts the frame in progress and ignores the next
        // one, port 0 passes both
        fork
            begin
                repeat (300) @(posedge clk_rmii);
                line_down_tx = (plant != "tx_down");
            end
            mac_send(random_frame(200, 12));
        join
        mac_send(random_frame(100, 13));
        line_down_tx = 0;
        repeat (10) @(posedge clk_rmii);
        mac_send(random_frame(90, 14));
        expect_tx(0, random_frame(200, 12), 0, "tx_port0");
        expect_tx(0, random_frame(100, 13), 0, "tx_port0");
        expect_tx(0, random_frame(90, 14), 0, "tx_port0");
        if (tx_frames[1].size() != 2 || tx_frame_bad[1].size() != 2 || tx_frame_bad[1][0] != 1)
            fail("tx_down", $sformatf("port 1 gave %0d frames around link-down", tx_frames[1].size()));
        else begin
            expect_tx(1, random_frame(200, 12), 1, "tx_down");
            expect_tx(1, random_frame(90, 14), 0, "tx_down");
        end

        // Link-down while idle, then a frame after it
        line_down_tx = 1;
        repeat (10) @(posedge clk_rmii);
        line_down_tx = 0;
        repeat (10) @(posedge clk_rmii);
        mac_send(random_frame(75, 15));
        expect_tx(0, random_frame(75, 15), 0, "tx_down");
        expect_tx(1, random_frame(75, 15), 0, "tx_down");
    endtask

    // RECEIVE SIDE: LINE SOURCE AND FIFOS
    logic       line_down_rx = 0;
    logic       short_gap = 0;
    logic       src_valid = 0;
    logic [9:0] src_word = 0;             // {abort, last, data}
    logic       fifo_room [2];
    logic       fifo_valid [2];
    logic [9:0] fifo_word [2];
    logic       fifo_pop [2];
    logic [1:0] rxd [2];
    logic       crs_dv [2];
    logic       underrun [2];
    logic       mac_idle [2];
    logic       source_hold = 0;
    logic       source_drop = 0;          // give up the word in hand and the rest of the frame

    wire source_ready = fifo_room[0] & fifo_room[1] & !source_hold;

    // An RMII soft reset of the receive path. As in the chip, the clk_core side of the FIFOs enters
    // and leaves it first, and rx_rmii and the FIFOs' read side follow two rmii_clk edges later.
    // The pad flops keep the bench's own reset.
    logic       rx_reset = 0;
    logic [1:0] rx_reset_rmii = 0;

    always @(posedge clk_rmii)
        rx_reset_rmii <= {rx_reset_rmii[0], rx_reset};

    wire rx_rst_core_n = rst_core_n & ~rx_reset;
    wire rx_rst_rmii_n = rst_rmii_n & ~rx_reset_rmii[1];

    for (genvar p = 0; p < 2; p++) begin : g_rx
        cdc_fifo #(.WIDTH (10), .DEPTH (4)) u_fifo (
            .clk_wr (clk_core), .rst_wr_n (rx_rst_core_n), .wr_en (src_valid & source_ready),
            .wr_data (src_word), .wr_full (), .wr_room (fifo_room[p]),
            .clk_rd (clk_rmii), .rst_rd_n (rx_rst_rmii_n), .rd_en (fifo_pop[p]),
            .rd_valid (fifo_valid[p]), .rd_data (fifo_word[p]));

        rx_rmii #(.PORT (p)) u_rx (
            .clk_rmii (clk_rmii), .rst_rmii_n (rx_rst_rmii_n), .rst_pad_n (rst_rmii_n),
            .rmii_rx_valid (fifo_valid[p]), .rmii_rx_data (fifo_word[p][7:0]),
            .rmii_rx_last (fifo_word[p][8]), .rmii_rx_abort (fifo_word[p][9]),
            .rmii_rx_pop (fifo_pop[p]), .short_gap (short_gap), .line_down (line_down_rx),
            .rmii_rxd (rxd[p]), .rmii_crs_dv (crs_dv[p]),
            .clk_core (clk_core), .rst_core_n (rx_rst_core_n),
            .rmii_underrun (underrun[p]), .mac_idle (mac_idle[p]));
    end

    // One word a core cycle while both FIFOs have room.
    // The FIFOs take the word at the rising edge after a falling edge that sees room.
    task automatic line_word(logic [7:0] data, logic last, logic abort);
        @(negedge clk_core);
        src_word = {abort, last, data};
        src_valid = 1;
        while (!source_ready && !source_drop)
            @(negedge clk_core);
        if (!source_drop)
            @(posedge clk_core);
        #0.1;
        src_valid = 0;
    endtask

    task automatic line_frame(bytes_t data);
        foreach (data[i]) begin
            if (source_drop)
                break;
            line_word(data[i], i == data.size() - 1, 0);
        end
    endtask

    // RECEIVE SIDE: MAC RECEIVER MODELS
    bytes_t rx_frames [2][$];
    bit     rx_whole [2][$];              // ended on a byte boundary after the SFD
    int     rx_gaps [2][$];
    int     underrun_pulses [2];
    time    crs_fall [2];
    time    crs_rise [2];

    for (genvar p = 0; p < 2; p++) begin : g_mac
        int         dibits;
        int         gap;
        logic [7:0] shift;
        bytes_t     bytes;
        bit         in_frame;
        bit         preamble_ok;

        initial begin
            in_frame = 0;
            gap = 1000;
            underrun_pulses[p] = 0;
        end

        always @(negedge clk_rmii) begin
            logic [1:0] dibit;
            logic       carrier;
            dibit = rxd[p];
            carrier = crs_dv[p] & !(plant == "rx_port0" && p == 0 && line_down_rx);
            if (plant == "rx_preamble" && p == 0 && rx_frames[0].size() == 2 && in_frame && dibits == 9)
                dibit = 2'b00;
            if (carrier) begin
                if (!in_frame) begin
                    rx_gaps[p].push_back(gap);
                    crs_rise[p] = $time;
                    in_frame = 1;
                    dibits = 0;
                    bytes = {};
                    preamble_ok = 1;
                end
                shift = {dibit, shift[7:2]};
                dibits++;
                if (dibits <= 32 && dibits % 4 == 0) begin
                    if (shift != (dibits == 32 ? 8'hD5 : 8'h55))
                        preamble_ok = 0;
                end else if (dibits > 32 && dibits % 4 == 0) begin
                    bytes.push_back(shift);
                end
                gap = 0;
            end else begin
                if (in_frame) begin
                    if (!preamble_ok || dibits < 32)
                        fail("rx_preamble", $sformatf("port %0d: bad preamble or SFD", p));
                    rx_frames[p].push_back(bytes);
                    rx_whole[p].push_back(dibits % 4 == 0);
                    crs_fall[p] = $time;
                end
                in_frame = 0;
                gap++;
            end
        end

        always @(posedge clk_core)
            if (underrun[p] && !(plant == "rx_underrun" && p == 1))
                underrun_pulses[p]++;
    end

    task automatic expect_rx(int port, bytes_t data, string check);
        bytes_t got;
        bit     whole;
        if (rx_frames[port].size() == 0) begin
            fail(check, $sformatf("port %0d: frame of %0d bytes missing", port, data.size()));
            return;
        end
        got = rx_frames[port].pop_front();
        whole = rx_whole[port].pop_front();
        if (got != data || !whole)
            fail(check, $sformatf("port %0d: got %0d bytes for a %0d-byte frame", port, got.size(), data.size()));
    endtask

    // A cut frame must be a prefix of what was sent.
    task automatic expect_prefix(int port, bytes_t data, int at_most, string check);
        bytes_t got;
        if (rx_frames[port].size() == 0) begin
            fail(check, $sformatf("port %0d: cut frame missing", port));
            return;
        end
        got = rx_frames[port].pop_front();
        void'(rx_whole[port].pop_front());
        if (got.size() > at_most)
            fail(check, $sformatf("port %0d: cut frame has %0d bytes, at most %0d expected", port, got.size(), at_most));
        foreach (got[i])
            if (got[i] != data[i]) begin
                fail(check, $sformatf("port %0d: byte %0d of the cut frame differs", port, i));
                break;
            end
    endtask

    task automatic wait_idle();
        repeat (20) @(posedge clk_core);
        repeat (4000) begin
            @(posedge clk_core);
            if (mac_idle[0] && mac_idle[1] && !src_valid)
                break;
        end
        repeat (20) @(posedge clk_core);
    endtask

    // GAP AFTER A RESET
    // The reset cuts a frame 100 bytes in, the source drops the rest as rx_buffer does, and the next
    // frame enters the FIFOs as soon as their write side leaves the reset, so it waits in them when
    // rx_rmii leaves it.
    time rx_released;

    always @(negedge rx_reset_rmii[1])
        rx_released = $time;

    task automatic reset_under_frame(bit short);
        bytes_t cut_frame;
        bytes_t next_frame;
        int     underruns_before;
        int     minimum;
        int     gap;
        int     start;

        short_gap = short;
        wait_idle();
        for (int p = 0; p < 2; p++) begin
            rx_frames[p].delete();
            rx_whole[p].delete();
            rx_gaps[p].delete();
        end
        underruns_before = underrun_pulses[0] + underrun_pulses[1];
        cut_frame = random_frame(300, 80 + short);
        next_frame = random_frame(100, 82 + short);

        fork
            line_frame(cut_frame);
        join_none
        wait (crs_dv[0] && crs_dv[1]);
        repeat (4 * 100) @(posedge clk_rmii);

        // pulse of 64 clk_core cycles
        @(negedge clk_core);
        source_drop = 1;
        rx_reset = 1;
        wait fork;
        repeat (64) @(posedge clk_core);
        #1;
        rx_reset = 0;
        source_drop = 0;
        if (plant == "reset_late")
            repeat (300) @(posedge clk_core);
        line_frame(next_frame);
        wait_idle();

        minimum = (short ? 32 : 48) + 40 * (plant == "reset_gap");
        for (int p = 0; p < 2; p++) begin
            expect_prefix(p, cut_frame, cut_frame.size() - 1, "rx_reset_hit");
            expect_rx(p, next_frame, "rx_frames");
            if (rx_gaps[p].size() != 2) begin
                fail("rx_reset_hit", $sformatf("port %0d: %0d frames around the reset, expected 2", p, rx_gaps[p].size()));
                continue;
            end
            gap = rx_gaps[p][1];
            start = int'((crs_rise[p] - rx_released) / 20);
            $display("port %0d: gap of %0d rmii_clk cycles after the reset (short_gap %0d), next frame %0d cycles after its release",
                     p, gap, short, start);
            if (gap < minimum)
                fail("rx_reset_gap", $sformatf("port %0d: gap of %0d cycles after a reset, at least %0d required", p, gap, minimum));
            if (start > (short ? 32 : 48) + 8)
                fail("rx_reset_hit", $sformatf("port %0d: next frame %0d cycles after the reset, so it did not wait in the FIFO", p, start));
        end
        if (underrun_pulses[0] + underrun_pulses[1] != underruns_before)
            fail("rx_underrun", "underrun pulse for a reset");
        short_gap = 0;
    endtask

    task automatic receive_tests();
        bytes_t frame;
        int     gap_before;
        time    down_at;

        // Back-to-back frames: exact data, preamble, 12-byte gaps
        for (int n = 0; n < 5; n++)
            line_frame(random_frame(64 + n * 50, 20 + n));
        wait_idle();
        for (int n = 0; n < 5; n++) begin
            frame = random_frame(64 + n * 50, 20 + n);
            if (plant == "rx_data" && n == 3)
                frame[5] = ~frame[5];
            expect_rx(0, frame, "rx_frames");
            expect_rx(1, random_frame(64 + n * 50, 20 + n), "rx_frames");
        end
        for (int n = 1; n < 5; n++)
            if (rx_gaps[0][n] != 48 + 4 * (plant == "rx_gap"))
                fail("rx_gap", $sformatf("gap of %0d cycles before frame %0d", rx_gaps[0][n], n));
        rx_gaps[0].delete();
        rx_gaps[1].delete();

        // Short gap
        short_gap = 1;
        repeat (10) @(posedge clk_core);
        for (int n = 0; n < 3; n++)
            line_frame(random_frame(64, 30 + n));
        wait_idle();
        for (int n = 0; n < 3; n++)
            expect_rx(0, random_frame(64, 30 + n), "rx_frames");
        for (int n = 1; n < 3; n++)
            if (rx_gaps[0][n] != 32)
                fail("rx_gap", $sformatf("short gap of %0d cycles", rx_gaps[0][n]));
        short_gap = 0;
        rx_frames[1].delete();
        rx_whole[1].delete();

        // The preamble waits for the first word
        wait_idle();
        gap_before = underrun_pulses[0] + underrun_pulses[1];
        @(negedge clk_core);
        source_hold = (plant != "rx_start");
        fork
            line_word(8'h11, 1, 0);
        join_none
        repeat (200) begin
            @(posedge clk_core);
            if (crs_dv[0] || crs_dv[1])
                fail("rx_start", "crs_dv high with nothing queued");
        end
        @(negedge clk_core);
        source_hold = 0;
        wait fork;
        repeat (300) @(posedge clk_core);
        wait_idle();
        rx_frames[0].delete();
        rx_whole[0].delete();
        rx_frames[1].delete();
        rx_whole[1].delete();

        // Underrun: the source stops inside a frame, then sends the rest
        frame = random_frame(120, 40);
        if (plant == "rx_cut")
            frame[3] = ~frame[3];
        for (int i = 0; i < 30; i++)
            line_word(random_frame(120, 40)[i], 0, 0);
        repeat (600) @(posedge clk_core);
        for (int i = 30; i < 120; i++)
            line_word(frame[i], i == 119, 0);
        line_frame(random_frame(70, 41));
        wait_idle();
        if (underrun_pulses[0] != 1 || underrun_pulses[1] != 1)
            fail("rx_underrun", $sformatf("%0d and %0d underrun pulses for one underrun", underrun_pulses[0], underrun_pulses[1]));
        for (int p = 0; p < 2; p++) begin
            expect_prefix(p, frame, 30, "rx_cut");
            expect_rx(p, random_frame(70, 41), "rx_frames");
        end

        // Abort word inside a frame, and a stray abort word between frames
        frame = random_frame(90, 50);
        for (int i = 0; i < 40; i++)
            line_word(frame[i], 0, 0);
        line_word(8'h00, 1, plant != "rx_abort");
        line_word(8'h00, 1, 1);
        line_frame(random_frame(66, 51));
        wait_idle();
        if (underrun_pulses[0] != 1 || underrun_pulses[1] != 1)
            fail("rx_underrun", "underrun pulse for an abort word");
        for (int p = 0; p < 2; p++) begin
            expect_prefix(p, frame, 40, "rx_abort");
            if (rx_whole[p].size() > 0 && !rx_whole[p][0])
                fail("rx_abort", "aborted frame cut inside a byte");
            expect_rx(p, random_frame(66, 51), "rx_frames");
        end

        // Line down in mid-frame: port 1 drops crs_dv within two rmii_clk cycles
        frame = random_frame(300, 60);
        fork
            line_frame(frame);
            begin
                repeat (800) @(posedge clk_core);
                @(posedge clk_core);
                #1 line_down_rx = (plant != "rx_down");
                down_at = $time;
            end
        join_any
        repeat (60) @(posedge clk_rmii);
        if (!(crs_fall[1] > down_at && crs_fall[1] - down_at <= 2 * 20 + 10))
            fail("rx_down", $sformatf("crs_dv fell %0t after the request", crs_fall[1] - down_at));
        if (crs_dv[0] !== 1'b1)
            fail("rx_port0", "port 0 stopped on link-down");
        wait fork;

        // A frame that fits in the FIFOs, so port 0 sends it whole while port 1 holds it
        fork
            line_frame(random_frame(4, 61));
        join_none
        repeat (400) @(posedge clk_core);
        line_down_rx = 0;
        wait fork;
        wait_idle();
        expect_rx(0, frame, "rx_port0");
        expect_rx(0, random_frame(4, 61), "rx_port0");
        expect_prefix(1, frame, 300, "rx_down");
        expect_rx(1, random_frame(4, 61), "rx_frames");

        // RMII reset under a frame, with both gap lengths
        reset_under_frame(0);
        reset_under_frame(1);
    endtask

    // IDLE REPORT
    // mac_idle must be low while a frame goes out, after its synchronizers settle.
    int crs_high_cycles [2];

    for (genvar p = 0; p < 2; p++) begin : g_idle
        always @(posedge clk_rmii)
            crs_high_cycles[p] = crs_dv[p] ? crs_high_cycles[p] + 1 : 0;

        always @(posedge clk_core) begin
            logic idle;
            idle = mac_idle[p] | (plant == "rx_idle" && p == 0 && crs_high_cycles[p] > 100);
            if (crs_high_cycles[p] > 4 && idle && rx_rst_core_n)
                fail("rx_idle", $sformatf("port %0d: mac_idle high while a frame goes out", p));
        end
    end

    // SEQUENCE
    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        crs_high_cycles[0] = 0;
        crs_high_cycles[1] = 0;
        repeat (5) @(posedge clk_core);
        #1;
        rst_core_n = 1;
        repeat (2) @(posedge clk_rmii);
        #1;
        rst_rmii_n = 1;
        repeat (5) @(posedge clk_rmii);

        fork
            transmit_tests();
            receive_tests();
        join

        if (!(mac_idle[0] && mac_idle[1]))
            fail("rx_idle", "mac_idle low at the end");
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
