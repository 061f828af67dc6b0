`timescale 1ns/1ps
module tb_link_ctrl;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #4.1665 clk = ~clk;

    // DUT
    reg        soft_reset = 1'b0;
    reg        fifo_in_reset = 1'b0;
    reg        energy_fe = 1'b0;
    reg        sync_lock = 1'b0;
    reg        port_enable = 1'b1;
    reg        mbist_run = 1'b0;
    wire [1:0] link_state;
    wire       energy;
    wire       dsp_run;
    wire [1:0] tx_mode;
    wire       ctl_locked;
    wire       ctl_up;
    wire       line_down;
    wire       link_clear;
    wire       in_reset;
    wire       link_up;
    wire       root_enable_core;
    wire       root_enable_buffer;
    wire       en_fe_rmii;
    wire       burst_enable;

    link_ctrl dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .soft_reset         (soft_reset),
        .fifo_in_reset      (fifo_in_reset),
        .energy_fe          (energy_fe),
        .sync_lock          (sync_lock),
        .port_enable        (port_enable),
        .mbist_run          (mbist_run),
        .link_state         (link_state),
        .energy             (energy),
        .dsp_run            (dsp_run),
        .tx_mode            (tx_mode),
        .ctl_locked         (ctl_locked),
        .ctl_up             (ctl_up),
        .line_down          (line_down),
        .link_clear         (link_clear),
        .in_reset           (in_reset),
        .link_up            (link_up),
        .root_enable_core   (root_enable_core),
        .root_enable_buffer (root_enable_buffer),
        .en_fe_rmii         (en_fe_rmii),
        .burst_enable       (burst_enable)
    );

    // CHECK BOOKKEEPING
    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check(input [8*24-1:0] name, input condition, input [8*80-1:0] message);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s: %0s (cycle %0d)", name, message, cycle);
            end
        end
    endtask

    // MONITORS
    // Clearing order: line_down before link_clear, the core gates open through the clear and closed
    // as it ends, the front-end and RMII enable closed FAR_GATE_LEAD cycles before it ends.
    reg     soft_reset_seen = 1'b0;
    integer clear_start = -1;
    integer clear_end = -1;
    integer clear_length = 0;
    integer clear_runs = 0;
    integer line_down_rise = -1;
    integer gates_closed = -1;
    integer far_closed = -1;
    integer order_faults = 0;
    integer gate_faults = 0;
    integer down_faults = 0;
    reg     last_clear = 1'b0;
    reg     last_line_down = 1'b1;
    reg     last_core = 1'b0;
    reg     last_far = 1'b0;
    reg     last_mbist = 1'b0;

    always @(posedge clk) begin
        #1;
        if (link_clear && !line_down)
            order_faults = order_faults + 1;
        if (link_clear && !last_clear) begin
            clear_start  = cycle;
            clear_length = 0;
            clear_runs   = clear_runs + 1;
        end
        if (!link_clear && last_clear)
            clear_end = cycle;
        if (link_clear) begin
            clear_length = clear_length + 1;
            if (!soft_reset_seen && (!root_enable_core || !root_enable_buffer
                                     || (!en_fe_rmii && clear_length <= 48)))
                gate_faults = gate_faults + 1;
        end
        if (line_down && !last_line_down)
            line_down_rise = cycle;
        if (!root_enable_core && last_core)
            gates_closed = cycle;
        if (!en_fe_rmii && last_far)
            far_closed = cycle;
        // A down port keeps every gate closed and its timer still.
        if (link_state == 2'd0 && last_clear == 1'b0 && (root_enable_core || en_fe_rmii
            || (root_enable_buffer && !last_mbist)) && !dut.waking && !dut.port_open)
            down_faults = down_faults + 1;
        last_clear     = link_clear;
        last_line_down = line_down;
        last_core      = root_enable_core;
        last_far       = en_fe_rmii;
        last_mbist     = mbist_run;
    end

    task wait_state(input [1:0] state, input integer limit);
        integer t;
        begin
            t = 0;
            while (link_state != state && t < limit) begin
                @(posedge clk);
                t = t + 1;
            end
            #1;
        end
    endtask

    // Changes the front-end energy level at a time unrelated to the core clock.
    task set_energy(input value);
        begin
            #3.3;
            energy_fe = value;
        end
    endtask

    // TEST SEQUENCE
    integer t;
    integer wake_enable;
    integer wake_state;
    reg [17:0] timer_seen;

    initial begin
        repeat (3) @(posedge clk);
        #1;
        check("reset_values", link_state == 2'd0 && !root_enable_core && !root_enable_buffer && !en_fe_rmii
              && !burst_enable && line_down && !dsp_run && !link_clear, "DOWN with gates closed after reset");
        @(negedge clk);
        rst_n = 1'b1;

        // DOWN without energy: burst enable set, gates closed, timer still
        repeat (5) @(posedge clk);
        #1;
        timer_seen = dut.timer;
        check("burst_enable", burst_enable && link_state == 2'd0, "burst enable in DOWN");
        repeat (5000) @(posedge clk);
        #1;
        check("down_still", dut.timer == timer_seen && down_faults == 0 && !energy,
              "DOWN holds its timer and closes every gate");
        port_enable = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        check("burst_enable", !burst_enable, "no burst from a disabled port");

        // Energy on a disabled port keeps it DOWN, the enable wakes it
        set_energy(1'b1);
        repeat (100) @(posedge clk);
        #1;
        check("energy_wake", energy && link_state == 2'd0 && !burst_enable, "a disabled port stays DOWN");
        port_enable = 1'b1;
        wake_enable = -1;
        wake_state = -1;
        t = 0;
        while (link_state != 2'd1 && t < 100) begin
            @(posedge clk);
            #1;
            if (root_enable_core && wake_enable < 0)
                wake_enable = cycle;
            if (link_state == 2'd1 && wake_state < 0)
                wake_state = cycle;
            t = t + 1;
        end
        check("energy_wake", link_state == 2'd1 && !burst_enable, "energy and enable leave DOWN");
        check("gate_lead", wake_enable >= 0 && wake_state == wake_enable + 1
              && en_fe_rmii && root_enable_buffer, "gates open one cycle ahead");
        check("acquire_outputs", dsp_run && tx_mode == 2'd2 && line_down && !ctl_up, "ACQUIRE outputs");

        // ACQUIRE to UP on lock
        repeat (100) @(posedge clk);
        check("acquire_wait", link_state == 2'd1, "ACQUIRE holds without lock");
        sync_lock = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check("link_up", link_state == 2'd2 && !line_down && tx_mode == 2'd3 && ctl_up && link_up
              && ctl_locked, "UP outputs");

        // Energy lost drops the link through CLEAR within the synchronizer's delay
        t = clear_runs;
        set_energy(1'b0);
        repeat (4) @(posedge clk);
        #1;
        check("energy_lost", link_state == 2'd3 && line_down, "energy lost leaves UP");
        wait_state(2'd0, 500);
        check("clear_order", order_faults == 0 && clear_runs == t + 1, "line_down ahead of link_clear");
        check("clear_order", clear_start - line_down_rise >= 16, "drain time before the clear");
        check("clear_length", clear_length == 64, "link_clear for 64 cycles");
        check("clear_gates", gate_faults == 0 && gates_closed == clear_end, "core gates close as the clear ends");
        check("far_gate_lead", far_closed == clear_end - 16, "front-end and RMII enable falls 16 cycles ahead");
        check("clear_gates", !root_enable_core && !root_enable_buffer && !en_fe_rmii && !dsp_run
              && burst_enable && tx_mode == 2'd0, "DOWN outputs after the clear");

        // Lock timeout in ACQUIRE
        sync_lock = 1'b0;
        set_energy(1'b1);
        wait_state(2'd1, 3000);
        t = cycle;
        wait_state(2'd3, 160000);
        check("acquire_timeout", link_state == 2'd3 && cycle - t >= 151190 && cycle - t <= 151210,
              "CLEAR after eight superframes without lock");
        wait_state(2'd0, 500);

        // Lock loss and enable cleared in UP
        wait_state(2'd1, 3000);
        sync_lock = 1'b1;
        wait_state(2'd2, 100);
        sync_lock = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        check("lock_lost", link_state == 2'd3 && line_down, "lock loss leaves UP");
        wait_state(2'd0, 500);
        sync_lock = 1'b1;
        wait_state(2'd2, 4000);
        port_enable = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        check("enable_cleared", link_state == 2'd3, "enable cleared leaves UP");
        wait_state(2'd0, 500);
        repeat (2000) @(posedge clk);
        check("enable_cleared", link_state == 2'd0, "a disabled port stays DOWN");

        // Soft reset in UP
        port_enable = 1'b1;
        wait_state(2'd2, 4000);
        clear_runs = 0;
        @(negedge clk);
        soft_reset = 1'b1;
        soft_reset_seen = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        check("soft_reset", link_state == 2'd3 && link_clear && in_reset && line_down, "soft reset clears the port");
        repeat (62) @(posedge clk);
        @(negedge clk);
        soft_reset = 1'b0;
        sync_lock = 1'b0;
        wait_state(2'd0, 500);
        check("soft_reset", clear_runs == 1 && clear_length >= 64 && clear_length <= 66, "one clear of about 64 cycles");
        repeat (2) @(posedge clk);
        check("soft_reset", !in_reset, "in_reset ends with the clear");
        soft_reset_seen = 1'b0;

        // Memory BIST opens the buffer gate of a down port and nothing else
        port_enable = 1'b0;
        wait_state(2'd3, 200);
        wait_state(2'd0, 500);
        repeat (10) @(posedge clk);
        @(negedge clk);
        mbist_run = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        check("mbist_gates", root_enable_buffer && !root_enable_core && !en_fe_rmii && link_state == 2'd0,
              "buffer gate forced open");
        @(negedge clk);
        mbist_run = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        check("mbist_gates", !root_enable_buffer, "buffer gate closes after the test");

        // A front-end reset of 64 cycles drops the link at once, and it relinks
        port_enable = 1'b1;
        sync_lock = 1'b0;
        wait_state(2'd1, 3000);
        sync_lock = 1'b1;
        wait_state(2'd2, 100);
        clear_runs = 0;
        @(negedge clk);
        fifo_in_reset = 1'b1;
        set_energy(1'b0);
        repeat (2) @(posedge clk);
        #1;
        check("fifo_reset", link_state == 2'd3 && line_down && !energy, "sample FIFO reset reads as energy lost");
        repeat (62) @(posedge clk);
        @(negedge clk);
        fifo_in_reset = 1'b0;
        sync_lock = 1'b0;
        repeat (20) @(posedge clk);
        set_energy(1'b1);
        wait_state(2'd0, 500);
        check("fifo_reset", clear_runs == 1 && link_state == 2'd0, "one clear, then DOWN");
        wait_state(2'd1, 100);
        check("fifo_reset", link_state == 2'd1 && energy, "energy after the reset leaves DOWN");
        sync_lock = 1'b1;
        wait_state(2'd2, 100);
        repeat (3 * 256 * 3) @(posedge clk);
        check("fifo_reset", link_state == 2'd2 && clear_runs == 1, "the link stays up after relinking");

        if (errors == 0)
            $display("PASS tb_link_ctrl: %0d checks", checks);
        else
            $display("FAIL tb_link_ctrl: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL watchdog: tb_link_ctrl timed out");
        $finish;
    end

endmodule
