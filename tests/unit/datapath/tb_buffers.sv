`timescale 1ns / 1ps

// Transmit and receive buffers with a behavioral SRAM, and their BIST checkers.
module tb_buffers #(
    parameter OUTPUT_STAGE = 1                    // 0: the direct form of ports 1 to 3
);

    string plant;
    int    failures = 0;

    task automatic fail(string check, string message);
        failures++;
        if (failures < 15)
            $display("FAIL %s: %s at %0t", check, message, $time);
    endtask

    typedef byte unsigned bytes_t[$];

    typedef struct {
        int     id;
        bytes_t data;
        bit     bad;                      // ended with txb_bad or line_abort
        time    first_taken;
        int     cycles;                   // from the first byte taken to the last
    } frame_t;

    // Byte 0 names the frame; the rest follow from the name and the position.
    function automatic byte unsigned frame_byte(int id, int index);
        if (index == 0)
            return 8'(id);
        return 8'(id * 7 + index * 13 + index / 256 * 5);
    endfunction

    function automatic bytes_t frame_bytes(int id, int length);
        bytes_t data;
        for (int i = 0; i < length; i++)
            data.push_back(frame_byte(id, i));
        return data;
    endfunction

    // CLOCK AND RESET
    logic clk = 0;
    logic rst_n = 0;

    always #4.1665 clk = ~clk;

    // BIST PORT, SHARED BY BOTH BUFFERS
    logic        mbist_run = 0;
    logic        bist_en = 0;
    logic        bist_men = 0;
    logic        bist_wen = 0;
    logic        bist_ren = 0;
    logic [8:0]  bist_addr = 0;
    logic [31:0] bist_din = 0;
    logic        bist_check = 0;
    logic [31:0] bist_expect = 0;
    logic        bist_clear = 0;
    logic        bist_fail_tx;
    logic        bist_fail_rx;

    // TRANSMIT BUFFER
    logic       tx_link_up = 1;
    logic       line_down = 0;
    logic       mac_byte_valid = 0;
    logic [7:0] mac_byte = 0;
    logic       mac_byte_first = 0;
    logic       mac_byte_last = 0;
    logic       mac_byte_bad = 0;
    logic       cfg_claim = 0;
    logic       txb_avail;
    logic [6:0] txb_level;
    logic       txb_complete;
    logic       txb_failed;
    logic       txb_next;
    logic       txb_valid;
    logic [7:0] txb_data;
    logic       txb_last;
    logic       txb_bad;
    logic       txb_ready = 0;
    logic       tx_overflow;

    tx_buffer u_tx (
        .clk (clk), .rst_n (rst_n), .link_up (tx_link_up), .line_down (line_down),
        .mac_byte_valid (mac_byte_valid), .mac_byte (mac_byte), .mac_byte_first (mac_byte_first),
        .mac_byte_last (mac_byte_last), .mac_byte_bad (mac_byte_bad), .cfg_claim (cfg_claim),
        .txb_avail (txb_avail), .txb_level (txb_level), .txb_complete (txb_complete),
        .txb_failed (txb_failed), .txb_next (txb_next), .txb_valid (txb_valid), .txb_data (txb_data), .txb_last (txb_last),
        .txb_bad (txb_bad), .txb_ready (txb_ready), .tx_overflow (tx_overflow),
        .mbist_run (mbist_run), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din), .bist_check (bist_check),
        .bist_expect (bist_expect), .bist_clear (bist_clear), .bist_fail (bist_fail_tx));

    // RECEIVE BUFFER
    logic       rx_link_up = 1;
    logic       rxb_valid = 0;
    logic [7:0] rxb_data = 0;
    logic       rxb_first = 0;
    logic       rxb_last = 0;
    logic       rxb_abort = 0;
    logic       line_valid;
    logic [7:0] line_data;
    logic       line_last;
    logic       line_abort;
    logic       line_ready = 0;
    logic       short_gap;
    logic       rx_frame;
    logic       rx_dropped;

    rx_buffer #(
        .OUTPUT_STAGE (OUTPUT_STAGE)
    ) u_rx (
        .clk (clk), .rst_n (rst_n), .link_up (rx_link_up), .mac_rst_n (1'b1),
        .rxb_valid (rxb_valid), .rxb_data (rxb_data), .rxb_first (rxb_first), .rxb_last (rxb_last),
        .rxb_abort (rxb_abort), .line_valid (line_valid), .line_data (line_data), .line_last (line_last),
        .line_abort (line_abort), .line_ready (line_ready), .short_gap (short_gap), .rx_frame (rx_frame),
        .rx_dropped (rx_dropped),
        .mbist_run (mbist_run), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din), .bist_check (bist_check),
        .bist_expect (bist_expect), .bist_clear (bist_clear), .bist_fail (bist_fail_rx));

    // SRAM ENABLE MONITOR
    // In func mode neither SRAM may be enabled while its link is down.
    int tx_accesses_down = 0;
    int rx_accesses_down = 0;

    always @(posedge clk) begin
        logic tx_up;
        tx_up = tx_link_up & !(plant == "men" && u_tx.u_sram.u_mem.A_MEN);
        if (!bist_en && u_tx.u_sram.u_mem.A_MEN && !tx_up) begin
            tx_accesses_down++;
            fail("men", "transmit SRAM enabled with the link down");
        end
        if (!bist_en && u_rx.u_sram.u_mem.A_MEN && !rx_link_up) begin
            rx_accesses_down++;
            fail("men", "receive SRAM enabled with the link down");
        end
    end

    // ================================================================
    // TRANSMIT SIDE
    // ================================================================

    time    tx_ready_time [int];          // when the start level or the end was pushed
    frame_t tx_out [$];
    int     tx_overflows = 0;
    bit     framer_on = 1;
    int     framer_rate = 70;
    bit     framer_open = 0;
    frame_t framer_frame;
    int     mac_gap = 4;
    int     mac_sent = 0;                 // bytes of the frame the MAC is sending
    time    mac_done [int];               // when the MAC gave a frame's last byte

    // MAC side: one byte a cycle at most, claim in the cycle after byte 13
    task automatic mac_send(int id, int length, bit bad = 0, bit claim = 0, bit no_last = 0);
        int start_index = 191 + 100 * (plant == "tx_start");
        if (start_index > length - 1)
            start_index = length - 1;
        for (int i = 0; i < length; i++) begin
            @(negedge clk);
            mac_byte_valid = 1;
            mac_byte = frame_byte(id, i);
            mac_byte_first = (i == 0);
            mac_byte_last = (i == length - 1) && !no_last;
            mac_byte_bad = bad && mac_byte_last;
            cfg_claim = 0;
            if (i == start_index)
                tx_ready_time[id] = $time;
            mac_sent = i + 1;
            if (mac_byte_last)
                mac_done[id] = $time;
            @(negedge clk);
            mac_byte_valid = 0;
            mac_byte_first = 0;
            mac_byte_last = 0;
            mac_byte_bad = 0;
            cfg_claim = claim && (i == 13);
            repeat ($urandom_range(0, mac_gap)) begin
                @(negedge clk);
                cfg_claim = 0;
            end
        end
        @(negedge clk);
        cfg_claim = 0;
    endtask

    // HEAD FRAME STATE
    // The registered state is read only in a cycle after one without a take, as the
    // framer does. It is then a promise: with the end stored, txb_last comes with
    // exactly the promised byte; without it, that many bytes come before any end. A
    // flush does not cancel the promise of a frame the framer has begun. While
    // the frame is still arriving, the level trails the MAC by at most a word and a few
    // cycles. txb_next, read while the head frame is whole, must say whether the frame
    // behind it is whole and at least 43 bytes long.
    bit  took_before = 0;
    bit  promised = 0;
    int  promise_left;
    bit  promise_exact;
    bit  promise_complete;
    bit  promise_failed;
    bit  next_said;                       // for the head frame: txb_next seen high
    time next_denied;                     // and the last time it was seen low
    int  ends_promised = 0;
    int  follows_said = 0;
    int  follows_denied = 0;
    bit  next_pending = 0;                // the same for the frame behind it
    bit  pending_said;
    time pending_denied;

    task automatic head_state_check();
        bit flush = line_down || !tx_link_up || mbist_run;
        bit take = txb_valid && txb_ready;
        if (flush) begin
            if (!framer_open)
                promised = 0;
            next_said = 0;
            next_denied = 0;
            next_pending = 0;
        end else if (!took_before && (framer_open || txb_avail)) begin
            int  level = txb_level;
            int  taken = framer_open ? framer_frame.data.size() : 0;
            int  slack = (plant == "tx_lag") ? -6 : 6;
            bit  said = txb_next ^ (plant == "tx_next");
            if (plant == "tx_level" && txb_complete && level < 100)
                level++;
            if (promised && promise_complete && promise_exact
                && !(txb_complete && level == promise_left && txb_failed == promise_failed))
                fail("tx_level", $sformatf("head frame with %0d bytes left now reports %0d", promise_left, level));
            if (promised && !promise_complete && level < promise_left && (promise_exact || level < 127))
                fail("tx_level", $sformatf("level fell from %0d to %0d without a take", promise_left, level));
            if (!txb_complete && level < 127 && level < mac_sent - taken - slack)
                fail("tx_level", $sformatf("level %0d with %0d bytes given and %0d taken", level, mac_sent, taken));
            if (txb_next && !txb_complete)
                fail("tx_next", "txb_next high while the head frame is still arriving");
            promised = 1;
            promise_left = level;
            promise_exact = level < 127;
            promise_complete = txb_complete;
            promise_failed = txb_failed;
            if (txb_complete) begin
                if (said)
                    next_said = 1;
                else
                    next_denied = $time;
            end
        end
        if (take && promised) begin
            if (txb_last && !promise_complete && promise_left > 0)
                fail("tx_level", $sformatf("frame ended with %0d promised bytes left", promise_left));
            ends_promised += txb_last && promise_complete && promise_exact;
            if (txb_last && promise_complete && promise_exact && (promise_left != 1 || txb_bad != promise_failed))
                fail("tx_level", $sformatf("frame ended with %0d promised bytes left, bad %b", promise_left, txb_bad));
            if (!txb_last && promise_complete && promise_exact && promise_left <= 1)
                fail("tx_level", "frame goes on past its promised end");
            promise_left--;
            if (promise_left < 0)
                promised = 0;
        end
        if (take && txb_last) begin
            int length = framer_opened_size() + 1;
            int id = framer_open ? framer_frame.data[0] : txb_data;
            bit follows = !txb_bad && length >= 43;
            if (next_pending) begin
                follows_said += pending_said;
                follows_denied += mac_done.exists(id) && pending_denied > mac_done[id] + 50;
                if (pending_said && !follows)
                    fail("tx_next", $sformatf("txb_next was high before frame %0d of %0d bytes", id, length));
                if (mac_done.exists(id) && pending_denied > mac_done[id] + 50 && follows)
                    fail("tx_next", $sformatf("txb_next stayed low with frame %0d stored", id));
            end
            next_pending = 1;
            pending_said = next_said;
            pending_denied = next_denied;
            next_said = 0;
            next_denied = 0;
            promised = 0;
        end
        took_before = take;
    endtask

    function automatic int framer_opened_size();
        return framer_open ? framer_frame.data.size() : 0;
    endfunction

    // Framer side: starts a frame on txb_avail and takes bytes at a random rate
    always @(posedge clk) begin
        if (tx_overflow && plant != "tx_overflow")
            tx_overflows++;
        if (rst_n)
            head_state_check();
        if (txb_valid && txb_ready) begin
            logic [7:0] data;
            data = txb_data;
            if (plant == "tx_data" && tx_out.size() == 3 && framer_frame.data.size() == 50)
                data = ~data;
            if (plant == "tx_cut" && framer_open && framer_frame.data[0] == 40 && framer_frame.data.size() == 60)
                data = ~data;
            if (!framer_open) begin
                framer_open = 1;
                framer_frame.data = {};
                framer_frame.first_taken = $time;
            end
            framer_frame.data.push_back(data);
            if (txb_last) begin
                framer_frame.bad = txb_bad;
                framer_frame.id = framer_frame.data[0];
                tx_out.push_back(framer_frame);
                framer_open = 0;
            end else if (txb_bad || (plant == "tx_flags" && framer_frame.data.size() == 30)) begin
                fail("tx_flags", "txb_bad without txb_last");
            end
        end
    end

    always @(negedge clk)
        txb_ready = framer_on && (framer_open || txb_avail) && ($urandom_range(0, 99) < framer_rate);

    // Kinds of outcome: whole, absent, bad (a bad-ended prefix), bad_or_absent, and
    // flushed or flushed_good (bytes up to the flush, then zero fill and the end)
    int     flush_taken = 0;              // bytes of the open frame taken before the flush

    typedef struct {
        int    id;
        int    length;
        string kind;
    } outcome_t;

    task automatic check_tx(outcome_t expected[$], string check);
        foreach (expected[e]) begin
            outcome_t want;
            frame_t   got;
            bytes_t   sent;
            want = expected[e];
            sent = frame_bytes(want.id, want.length);
            if (want.kind == "absent" || (want.kind == "bad_or_absent" && (tx_out.size() == 0 || tx_out[0].id != want.id))) begin
                if (tx_out.size() > 0 && tx_out[0].id == want.id)
                    fail(check, $sformatf("frame %0d came out but should have been discarded", want.id));
                continue;
            end
            if (tx_out.size() == 0) begin
                fail(check, $sformatf("frame %0d missing", want.id));
                continue;
            end
            got = tx_out.pop_front();
            if (got.id != want.id) begin
                fail(check, $sformatf("frame %0d came out where frame %0d was due", got.id, want.id));
                continue;
            end
            if (want.kind == "whole") begin
                if (got.bad || got.data != sent)
                    fail(check, $sformatf("frame %0d: %0d bytes, bad %b, for %0d sent", want.id, got.data.size(), got.bad, want.length));
            end else if (want.kind == "flushed" || want.kind == "flushed_good") begin
                if (got.bad != (want.kind == "flushed"))
                    fail(check, $sformatf("frame %0d ended with txb_bad %b after the flush", want.id, got.bad));
                for (int i = 0; i + 1 < got.data.size(); i++)
                    if (i < flush_taken ? got.data[i] != sent[i] : got.data[i] != 0) begin
                        fail(check, $sformatf("frame %0d: byte %0d of %0d is wrong, %0d taken before the flush",
                                              want.id, i, got.data.size(), flush_taken));
                        break;
                    end
            end else begin
                if (!got.bad)
                    fail(check, $sformatf("frame %0d did not end with txb_bad", want.id));
                for (int i = 0; i + 1 < got.data.size(); i++)
                    if (i >= sent.size() || got.data[i] != sent[i]) begin
                        fail(check, $sformatf("frame %0d: byte %0d is not what was sent", want.id, i));
                        break;
                    end
            end
            if (got.first_taken <= tx_ready_time[want.id])
                fail("tx_start", $sformatf("frame %0d started before 192 bytes or its end", want.id));
        end
        if (tx_out.size() != 0)
            fail(check, $sformatf("%0d frames more than expected, first %0d", tx_out.size(), tx_out[0].id));
        tx_out.delete();
    endtask

    task automatic tx_settle();
        repeat (8000) begin
            @(posedge clk);
            if (!txb_avail && !txb_valid && !framer_open && !mac_byte_valid && u_tx.queue_count == 0 && !u_tx.storing)
                break;
        end
        repeat (10) @(posedge clk);
    endtask

    task automatic transmit_tests();
        outcome_t expected[$];
        int       follow_lengths[6] = '{300, 42, 43, 20, 2, 64};

        // Frames of many lengths, written and read at once
        expected = {};
        for (int n = 0; n < 10; n++) begin
            int length = (n == 0) ? 64 : (n == 1) ? 1522 : $urandom_range(64, 1522);
            mac_send(10 + n, length);
            expected.push_back('{10 + n, length, "whole"});
        end
        tx_settle();
        check_tx(expected, "tx_frames");

        // Claimed frame, short bad frame, long bad frame that has started
        expected = {};
        mac_send(30, 100);
        mac_send(31, 200, 0, plant != "tx_claim");
        mac_send(32, 90);
        mac_send(33, 150, 1);
        mac_send(34, 800, 1);
        mac_send(35, 70);
        expected.push_back('{30, 100, "whole"});
        expected.push_back('{31, 200, "absent"});
        expected.push_back('{32, 90, "whole"});
        expected.push_back('{33, 150, "absent"});
        expected.push_back('{34, 800, "bad"});
        expected.push_back('{35, 70, "whole"});
        tx_settle();
        check_tx(expected, "tx_discard");

        // A frame cut by a new start: long and offered, then short
        expected = {};
        mac_send(40, 400, 0, 0, 1);
        mac_send(41, 100, 0, 0, 1);
        mac_send(42, 120);
        expected.push_back('{40, 400, "bad"});
        expected.push_back('{41, 100, "absent"});
        expected.push_back('{42, 120, "whole"});
        tx_settle();
        check_tx(expected, "tx_cut");

        // Overflow with the framer stopped: queue full, then SRAM full
        framer_on = 0;
        expected = {};
        tx_overflows = 0;
        for (int n = 0; n < 9; n++) begin
            mac_send(50 + n, 64);
            expected.push_back('{50 + n, 64, n < 8 ? "whole" : "absent"});
        end
        repeat (20) @(posedge clk);
        if (tx_overflows != 1)
            fail("tx_overflow", $sformatf("%0d overflow pulses with the queue full", tx_overflows));
        framer_on = 1;
        tx_settle();
        check_tx(expected, "tx_overflow");
        framer_on = 0;
        expected = {};
        tx_overflows = 0;
        for (int n = 0; n < 4; n++) begin
            mac_send(60 + n, 600);
            expected.push_back('{60 + n, 600, n < 3 ? "whole" : "absent"});
        end
        mac_send(64, 64);
        expected.push_back('{64, 64, "whole"});
        repeat (20) @(posedge clk);
        if (tx_overflows != 1)
            fail("tx_overflow", $sformatf("%0d overflow pulses with the SRAM full", tx_overflows));
        framer_on = 1;
        tx_settle();
        check_tx(expected, "tx_overflow");

        // Frames around one payload long queued behind a long one, for txb_next
        framer_on = 0;
        expected = {};
        foreach (follow_lengths[n]) begin
            mac_send(90 + n, follow_lengths[n]);
            expected.push_back('{90 + n, follow_lengths[n], "whole"});
        end
        repeat (20) @(posedge clk);
        framer_on = 1;
        tx_settle();
        check_tx(expected, "tx_next");

        // Line down in mid-frame: the open frame closes bad, the stored one goes
        expected = {};
        framer_rate = 5;
        fork
            mac_send(70, 1000);
            begin
                repeat (2500) @(posedge clk);
                @(negedge clk);
                line_down = (plant != "tx_flush");
                framer_on = 0;
                flush_taken = framer_frame.data.size();
                repeat (50) @(negedge clk);
                line_down = 0;
                repeat (20) @(negedge clk);
                framer_on = 1;
            end
        join
        framer_rate = 70;
        mac_send(71, 90);
        expected.push_back('{70, 1000, "flushed"});
        expected.push_back('{71, 90, "whole"});
        tx_settle();
        check_tx(expected, "tx_flush");

        // Line down near the end of a stored frame, whose end may already be planned
        expected = {};
        framer_on = 0;
        mac_send(72, 200);
        mac_send(73, 70);
        framer_rate = 5;
        framer_on = 1;
        wait (framer_open && framer_frame.data.size() >= 110);
        @(negedge clk);
        line_down = (plant != "tx_flush");
        framer_on = 0;
        flush_taken = framer_frame.data.size();
        repeat (50) @(negedge clk);
        line_down = 0;
        repeat (20) @(negedge clk);
        framer_rate = 70;
        framer_on = 1;
        mac_send(74, 80);
        expected.push_back('{72, 200, "flushed_good"});
        expected.push_back('{74, 80, "whole"});
        tx_settle();
        check_tx(expected, "tx_flush");

        // Link down with frames arriving: no SRAM access at all
        @(negedge clk);
        tx_link_up = 0;
        line_down = 1;
        if (plant == "assert_men") begin
            force u_tx.sram_men = 1'b1;
            @(negedge clk);
            release u_tx.sram_men;
        end
        mac_send(80, 300);
        @(negedge clk);
        tx_link_up = 1;
        line_down = 0;
        mac_send(81, 66);
        expected = {};
        expected.push_back('{80, 300, "absent"});
        expected.push_back('{81, 66, "whole"});
        tx_settle();
        check_tx(expected, "tx_flush");
    endtask

    // ================================================================
    // RECEIVE SIDE
    // ================================================================

    time    rx_ready_time [int];
    frame_t rx_out [$];
    int     rx_frames_written = 0;
    int     rx_drops = 0;
    bit     sink_on = 1;
    bit     sink_always = 0;
    bit     sink_open = 0;
    frame_t sink_frame;

    // Decoder side: abort_at < 0 for a normal frame, else an abort word after that many bytes
    task automatic rxb_send(int id, int length, int abort_at = -1, int gap = 8);
        int bytes = (abort_at >= 0) ? abort_at : length;
        int start_index = 39 + 20 * (plant == "rx_start");
        if (start_index > bytes)
            start_index = bytes;
        if (abort_at < 0 && start_index > length - 1)
            start_index = length - 1;
        for (int i = 0; i <= bytes; i++) begin
            bit abort_word = (i == bytes) && (abort_at >= 0);
            if (i == bytes && abort_at < 0)
                break;
            @(negedge clk);
            rxb_valid = 1;
            rxb_data = abort_word ? 8'h00 : frame_byte(id, i);
            rxb_first = (i == 0);
            rxb_last = abort_word || (i == length - 1);
            rxb_abort = abort_word && (plant != "rx_abort");
            if (i == start_index)
                rx_ready_time[id] = $time;
            @(negedge clk);
            rxb_valid = 0;
            rxb_first = 0;
            rxb_last = 0;
            rxb_abort = 0;
            repeat ($urandom_range(0, gap)) @(negedge clk);
        end
    endtask

    always @(posedge clk) begin
        if (rx_frame)
            rx_frames_written++;
        if (rx_dropped && plant != "rx_room")
            rx_drops++;
        if (sink_open && !(line_valid && line_ready))
            sink_frame.cycles++;
        if (line_valid && line_ready) begin
            logic [7:0] data;
            data = line_data;
            if (plant == "rx_data" && rx_out.size() == 2 && sink_frame.data.size() == 50)
                data = ~data;
            if (!sink_open) begin
                sink_open = 1;
                sink_frame.data = {};
                sink_frame.first_taken = $time;
                sink_frame.cycles = 0;
            end
            sink_frame.cycles++;
            if (!line_abort)
                sink_frame.data.push_back(data);
            if (line_last) begin
                sink_frame.bad = line_abort;
                sink_frame.id = (sink_frame.data.size() > 0) ? sink_frame.data[0] : -1;
                rx_out.push_back(sink_frame);
                sink_open = 0;
            end else if (line_abort || (plant == "rx_flags" && sink_frame.data.size() == 30)) begin
                fail("rx_flags", "line_abort without line_last");
            end
        end
    end

    always @(negedge clk)
        line_ready = sink_on && (sink_always || $urandom_range(0, 99) < 60);

    task automatic check_rx(outcome_t expected[$], string check);
        foreach (expected[e]) begin
            outcome_t want;
            frame_t   got;
            bytes_t   sent;
            want = expected[e];
            sent = frame_bytes(want.id, want.length);
            if (want.kind == "absent") begin
                if (rx_out.size() > 0 && rx_out[0].id == want.id)
                    fail(check, $sformatf("frame %0d came out but should have been dropped", want.id));
                continue;
            end
            if (rx_out.size() == 0) begin
                fail(check, $sformatf("frame %0d missing", want.id));
                continue;
            end
            got = rx_out.pop_front();
            if (got.id != want.id) begin
                fail(check, $sformatf("frame %0d came out where frame %0d was due", got.id, want.id));
                continue;
            end
            if (want.kind == "whole") begin
                if (got.bad || got.data != sent)
                    fail(check, $sformatf("frame %0d: %0d bytes, abort %b, for %0d sent", want.id, got.data.size(), got.bad, want.length));
            end else begin
                if (!got.bad)
                    fail(check, $sformatf("frame %0d did not end with an abort word", want.id));
                foreach (got.data[i])
                    if (i >= sent.size() || got.data[i] != sent[i]) begin
                        fail(check, $sformatf("frame %0d: byte %0d is not what was sent", want.id, i));
                        break;
                    end
            end
            if (rx_ready_time.exists(want.id) && got.first_taken <= rx_ready_time[want.id])
                fail("rx_start", $sformatf("frame %0d went out before 40 bytes or its end", want.id));
        end
        if (rx_out.size() != 0)
            fail(check, $sformatf("%0d frames more than expected, first %0d", rx_out.size(), rx_out[0].id));
        rx_out.delete();
    endtask

    task automatic rx_settle();
        repeat (5000) begin
            @(posedge clk);
            if (!line_valid && !sink_open && !rxb_valid && u_rx.words_used == 0 && u_rx.queue_count == 0)
                break;
        end
        repeat (10) @(posedge clk);
    endtask

    task automatic receive_tests();
        outcome_t expected[$];
        int       written;

        // Frames of many lengths, cut-through
        expected = {};
        written = rx_frames_written;
        for (int n = 0; n < 10; n++) begin
            int length = (n == 0) ? 64 : (n == 1) ? 1522 : $urandom_range(64, 1522);
            rxb_send(100 + n, length, -1, n % 3 == 0 ? 0 : 10);
            expected.push_back('{100 + n, length, "whole"});
        end
        rx_settle();
        check_rx(expected, "rx_frames");
        if (rx_frames_written - written != 10)
            fail("rx_frames", $sformatf("%0d rx_frame pulses for 10 frames", rx_frames_written - written));

        // A stored frame leaves at one byte a cycle while the MAC side is always ready
        sink_on = 0;
        rxb_send(124, 1000, -1, 0);
        repeat (20) @(posedge clk);
        @(negedge clk);
        sink_always = (plant != "rx_rate");
        sink_on = 1;
        rx_settle();
        sink_always = 0;
        if (rx_out.size() > 0 && rx_out[0].cycles != 1000)
            fail("rx_rate", $sformatf("a 1000-byte frame took %0d cycles toward the MAC", rx_out[0].cycles));
        expected = {};
        expected.push_back('{124, 1000, "whole"});
        check_rx(expected, "rx_rate");

        // Aborted frames: after the start level, before it, and at once
        expected = {};
        rxb_send(120, 300, 100);
        rxb_send(121, 300, 21);
        rxb_send(122, 300, 0);
        rxb_send(123, 80);
        expected.push_back('{120, 300, "aborted"});
        expected.push_back('{121, 300, "aborted"});
        expected.push_back('{123, 80, "whole"});
        rx_settle();
        check_rx(expected, "rx_abort");

        // Room check with the MAC side stopped: 50-word frames until more
        // than 128 words are stored, then whole frames are dropped
        sink_on = 0;
        rx_drops = 0;
        expected = {};
        for (int n = 0; n < 5; n++) begin
            rxb_send(130 + n, 200, -1, 0);
            expected.push_back('{130 + n, 200, n < 3 ? "whole" : "absent"});
        end
        repeat (10) @(posedge clk);
        if (rx_drops != 2)
            fail("rx_room", $sformatf("%0d rx_dropped pulses for two frames without room", rx_drops));
        if ((short_gap ^ (plant == "short_gap")) !== 1'b1)
            fail("short_gap", "short_gap low with 150 words stored");
        sink_on = 1;
        rx_settle();
        if (short_gap !== 1'b0)
            fail("short_gap", "short_gap high with the buffer empty");
        check_rx(expected, "rx_room");

        // Descriptor queue full: small frames with the MAC side stopped
        sink_on = 0;
        rx_drops = 0;
        expected = {};
        for (int n = 0; n < 34; n++) begin
            rxb_send(140 + n, 8, -1, 0);
            expected.push_back('{140 + n, 8, n < 32 ? "whole" : "absent"});
        end
        repeat (10) @(posedge clk);
        if (rx_drops != 2)
            fail("rx_room", $sformatf("%0d rx_dropped pulses with the queue full", rx_drops));
        sink_on = 1;
        rx_settle();
        check_rx(expected, "rx_room");

        // Link down while a frame goes out: it closes with an abort word
        expected = {};
        fork
            rxb_send(180, 1000, -1, 4);
            begin
                repeat (1500) @(posedge clk);
                @(negedge clk);
                rx_link_up = (plant == "rx_flush");
                sink_on = 0;
                if (plant == "assert_men_rx") begin
                    force u_rx.sram_men = 1'b1;
                    @(negedge clk);
                    release u_rx.sram_men;
                end
                repeat (100) @(negedge clk);
                rx_link_up = 1;
                repeat (20) @(negedge clk);
                sink_on = 1;
            end
        join
        rxb_send(181, 70);
        expected.push_back('{180, 1000, "aborted"});
        expected.push_back('{181, 70, "whole"});
        rx_settle();
        check_rx(expected, "rx_flush");
    endtask

    // ================================================================
    // BIST CHECKER
    // ================================================================

    // A read issued in cycle k is compared in cycle k + 2.
    task automatic bist_cycle(logic men, logic wen, logic ren, logic [8:0] addr, logic [31:0] din,
                              logic check, logic [31:0] expect_word, logic clear);
        @(negedge clk);
        bist_men = men;
        bist_wen = wen;
        bist_ren = ren;
        bist_addr = addr;
        bist_din = din;
        bist_check = check;
        bist_expect = expect_word;
        bist_clear = clear;
    endtask

    function automatic logic [31:0] pattern(int address);
        return 32'(address) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
    endfunction

    task automatic bist_tests();
        int early = (plant == "bist_early") ? 1 : 0;

        @(negedge clk);
        mbist_run = 1;
        bist_en = 1;
        for (int a = 0; a < 16; a++)
            bist_cycle(1, 1, 0, 9'(a), pattern(a), 0, 0, 0);

        // Reads with the expected words two cycles later: no fail
        for (int a = 0; a < 16; a++) begin
            bist_cycle(1, 0, 1, 9'(a), 0, a >= 2 + early, pattern(a - 2 + early), 0);
        end
        bist_cycle(0, 0, 0, 0, 0, 1, pattern(14), 0);
        bist_cycle(0, 0, 0, 0, 0, 1, pattern(15), 0);
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        @(posedge clk);
        if (bist_fail_tx || bist_fail_rx)
            fail("bist_pass", "fail bit set on matching words");

        // One wrong expectation: the fail bit rises at the edge that ends cycle k + 2
        bist_cycle(1, 0, 1, 9'd5, 0, 0, 0, 0);
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        bist_cycle(0, 0, 0, 0, 0, 1, pattern(5) ^ 32'h100, 0);
        if (bist_fail_tx || bist_fail_rx)
            fail("bist_detect", "fail bit set before the compare cycle ended");
        @(posedge clk);
        #0.1;
        if (!(bist_fail_tx && bist_fail_rx))
            fail("bist_detect", "fail bit not set after a mismatch");
        bist_cycle(0, 0, 0, 0, 0, 0, 0, plant != "bist_clear");
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        if (bist_fail_tx || bist_fail_rx)
            fail("bist_clear", "fail bit not cleared");

        // A stuck cell in the receive SRAM model only
        if (plant != "bist_no_fault")
            u_rx.u_sram.u_mem.stuck_high = 32'h0000_0400;
        bist_cycle(1, 0, 1, 9'd9, 0, 0, 0, 0);
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        bist_cycle(0, 0, 0, 0, 0, 1, pattern(9), 0);
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        if (!bist_fail_rx || bist_fail_tx)
            fail("bist_detect", $sformatf("stuck cell: fail bits rx %b tx %b", bist_fail_rx, bist_fail_tx));
        u_rx.u_sram.u_mem.stuck_high = 0;
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 1);
        bist_cycle(0, 0, 0, 0, 0, 0, 0, 0);
        mbist_run = 0;
        bist_en = 0;
    endtask

    // SEQUENCE
    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        begin
            int seed = 3;
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));
        end
        repeat (4) @(posedge clk);
        #1 rst_n = 1;
        repeat (4) @(posedge clk);

        fork
            transmit_tests();
            receive_tests();
        join
        bist_tests();
        $display("head state: %0d frame ends as promised, txb_next high before %0d frames and low with %0d stored",
                 ends_promised, follows_said, follows_denied);

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
