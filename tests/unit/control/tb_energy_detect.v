`timescale 1ns/1ps
module tb_energy_detect;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #12.5 clk = ~clk;

    // DUT
    reg  [7:0] fe_sample = 8'd0;
    reg  [7:0] threshold = 8'd24;
    wire       energy;

    energy_detect dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .fe_sample (fe_sample),
        .threshold (threshold),
        .energy    (energy)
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

    // SAMPLE SOURCE
    // One sample a cycle. Each window of 256 starts with `loud` samples at the threshold, alternating
    // in sign, then quiet ones one below it; `negative_only` makes every sample negative. The detector
    // sees source position p in its window slot p + 1, so `loud_at_end` puts the loud samples in
    // positions 191 to 254, whose last one falls on the detector's last slot. A new value of `loud`
    // takes effect at the next window.
    integer loud = 0;
    integer window_loud = 0;
    integer windows_started = 0;
    integer position = 0;
    reg     negative_only = 1'b0;
    reg     loud_at_end = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 0;
        end else begin
            if (position == 0) begin
                window_loud = loud;
                windows_started = windows_started + 1;
            end
            if (loud_at_end ? (position >= 255 - window_loud && position < 255) : position < window_loud)
                fe_sample <= (position[0] || negative_only) ? -threshold : threshold;
            else
                fe_sample <= (position[0] || negative_only) ? -(threshold - 8'd1) : (threshold - 8'd1);
            position <= (position + 1) % 256;
        end
    end

    // The sample reaches the detector one cycle after the source sets it, so windows line up with the
    // source's count shifted by one; waiting four cycles past a window start covers that.
    task windows(input integer count);
        integer target;
        begin
            target = windows_started + count;
            while (windows_started < target)
                @(posedge clk);
            repeat (4) @(posedge clk);
            #1;
        end
    endtask

    // TEST SEQUENCE
    initial begin
        repeat (3) @(posedge clk);
        check("ed_reset", energy == 1'b0, "no energy in reset");
        @(negedge clk);
        rst_n = 1'b1;

        // 63 of 256 is quiet, 64 is energy
        @(posedge clk);
        loud = 63;
        windows(4);
        check("ed_threshold", energy == 1'b0, "63 loud samples of 256 are no energy");
        loud = 64;
        windows(2);
        check("ed_threshold", energy == 1'b1, "64 loud samples of 256 are energy");

        // One quiet window keeps the flag, two clear it
        loud = 0;
        windows(1);
        loud = 256;
        windows(2);
        check("ed_hold", energy == 1'b1, "one quiet window keeps energy");
        loud = 0;
        windows(2);
        check("ed_hold", energy == 1'b1, "energy holds through the first quiet window");
        windows(1);
        check("ed_clear", energy == 1'b0, "two quiet windows clear energy");

        // Negative samples count by their magnitude
        negative_only = 1'b1;
        loud = 63;
        windows(3);
        check("ed_negative", energy == 1'b0, "samples one above minus the threshold are quiet");
        loud = 64;
        windows(2);
        check("ed_negative", energy == 1'b1, "samples at minus the threshold are loud");
        negative_only = 1'b0;

        // The 64th loud sample in the last slot of a window still counts
        loud = 0;
        windows(3);
        check("ed_last_slot", energy == 1'b0, "quiet before the check");
        loud_at_end = 1'b1;
        loud = 64;
        windows(2);
        check("ed_last_slot", energy == 1'b1, "64 loud samples ending in the last slot are energy");
        loud_at_end = 1'b0;

        // Loud samples beyond 64 do not wrap the count
        loud = 0;
        windows(3);
        loud = 200;
        windows(2);
        check("ed_saturate", energy == 1'b1, "200 loud samples are energy");

        // A reset clears the flag
        @(negedge clk);
        rst_n = 1'b0;
        #1;
        check("ed_reset", energy == 1'b0, "reset clears energy");

        if (errors == 0)
            $display("PASS tb_energy_detect: %0d checks", checks);
        else
            $display("FAIL tb_energy_detect: %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL watchdog: tb_energy_detect timed out");
        $finish;
    end

endmodule
