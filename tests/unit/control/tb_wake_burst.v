`timescale 1ns/1ps
module tb_wake_burst;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #12.5 clk = ~clk;

    // DUT
    reg        burst_enable = 1'b0;
    reg  [2:0] preemph = 3'd2;
    wire       burst_active;
    wire [5:0] burst_code;

    tx_wake_burst dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .burst_enable (burst_enable),
        .preemph      (preemph),
        .burst_active (burst_active),
        .burst_code   (burst_code)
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

    // MODEL CODES
    // The first three bursts after a reset, 126 codes each, for preemph 2, 2 and 7.
    reg [5:0] expected [0:377];

    initial $readmemh("tests/cases/control_burst_codes.hex", expected);

    // MONITOR
    // Records the start cycle and length of every burst, and compares the codes of the first three
    // bursts after a reset with the model's.
    integer starts [0:7];
    integer lengths [0:7];
    integer bursts = 0;
    integer code_faults = 0;
    integer idle_faults = 0;
    integer sent = 0;
    integer position = 0;
    reg     last_active = 1'b0;

    always @(posedge clk) begin
        #1;
        if (burst_active) begin
            if (!last_active) begin
                if (bursts < 8)
                    starts[bursts] = cycle;
                position = 0;
                bursts = bursts + 1;
                sent = sent + 1;
            end
            if (bursts <= 8)
                lengths[bursts - 1] = position + 1;
            if (sent <= 3 && position < 126 && burst_code !== expected[126 * (sent - 1) + position])
                code_faults = code_faults + 1;
            position = position + 1;
        end else if (burst_code !== 6'd0) begin
            idle_faults = idle_faults + 1;
        end
        last_active = burst_active;
    end

    // TEST SEQUENCE
    integer release_cycle;
    integer limit;

    task wait_bursts(input integer count);
        begin
            limit = 0;
            while (bursts < count && limit < 140000) begin
                @(posedge clk);
                limit = limit + 1;
            end
            repeat (200) @(posedge clk);
            #2;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;

        // Nothing while disabled
        repeat (2000) @(posedge clk);
        check("burst_off", bursts == 0 && idle_faults == 0, "no burst while disabled");

        // The enable waits for the next period, which counts from the reset
        @(negedge clk);
        burst_enable = 1'b1;
        wait_bursts(2);
        check("burst_start", bursts >= 1 && starts[0] - release_cycle >= 65552 && starts[0] - release_cycle <= 65555,
              "first burst with the enable at the second period after the reset");
        check("burst_period", bursts == 2 && starts[1] - starts[0] == 65536, "bursts 65,536 symbols apart");
        check("burst_length", lengths[0] == 126 && lengths[1] == 126, "each burst is one codeword");
        check("burst_codes", code_faults == 0, "two bursts equal the model's for preemph 2");
        check("burst_idle", idle_faults == 0, "code 0 between bursts");

        // Pre-emphasis 7, set while disabled
        @(negedge clk);
        burst_enable = 1'b0;
        repeat (10) @(posedge clk);
        preemph = 3'd7;
        bursts = 0;
        @(negedge clk);
        burst_enable = 1'b1;
        wait_bursts(1);
        check("burst_codes", bursts == 1 && lengths[0] == 126 && code_faults == 0,
              "burst codes equal the model's for preemph 7");

        // A disable inside a burst ends it within four cycles, and an enable inside the slot sends nothing
        bursts = 0;
        wait (burst_active);
        repeat (40) @(posedge clk);
        @(negedge clk);
        burst_enable = 1'b0;
        repeat (4) @(posedge clk);
        #2;
        check("burst_stop", !burst_active && burst_code == 6'd0 && bursts == 1, "burst ends after a disable");
        repeat (20) @(posedge clk);
        @(negedge clk);
        burst_enable = 1'b1;
        repeat (200) @(posedge clk);
        check("burst_whole", bursts == 1 && idle_faults == 0, "no partial burst after an enable inside the slot");

        // A reset inside a burst ends it at once
        wait (burst_active);
        repeat (40) @(posedge clk);
        #1;
        rst_n = 1'b0;
        #1;
        check("burst_reset", !burst_active && burst_code == 6'd0, "reset clears the burst");

        // With the enable set through a reset, the first burst comes 16 symbols after the release
        repeat (3) @(posedge clk);
        bursts = 0;
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        repeat (200) @(posedge clk);
        #2;
        check("burst_first", bursts == 1 && starts[0] - release_cycle >= 16 && starts[0] - release_cycle <= 19,
              "first burst 16 symbols after the reset");

        if (errors == 0)
            $display("PASS tb_wake_burst: %0d checks", checks);
        else
            $display("FAIL tb_wake_burst: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL watchdog: tb_wake_burst timed out");
        $finish;
    end

endmodule
