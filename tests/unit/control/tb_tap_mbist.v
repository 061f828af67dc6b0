`timescale 1ns/1ps
module tb_tap_mbist;

    reg clk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg test_mode = 1'b1;
    always #4.1665 clk = ~clk;
    always #50 tck = ~tck;

    // TAP AND CONTROLLER
    reg        tms = 1'b1;
    reg        tdi = 1'b0;
    wire       tdo;
    wire       mbist_request;
    wire       mbist_done;
    wire [7:0] bist_fail;
    wire       rst_tck_n = rst_n & test_mode;
    wire       mbist_run;
    wire       bist_en;
    wire       bist_men;
    wire       bist_wen;
    wire       bist_ren;
    wire [8:0] bist_addr;
    wire [31:0] bist_din;
    wire       bist_check;
    wire [31:0] bist_expect;
    wire       bist_clear;

    tap u_tap (
        .tck           (tck),
        .rst_tck_n     (rst_tck_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .mbist_request (mbist_request),
        .mbist_done    (mbist_done),
        .mbist_fail    (bist_fail)
    );

    mbist u_mbist (
        .clk_core      (clk),
        .rst_core_n    (rst_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .mbist_request (mbist_request),
        .mbist_run     (mbist_run),
        .mbist_done    (mbist_done),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear)
    );

    // SRAM CLOCK GATE AS IN A DOWN PORT
    // The enable flop follows mbist_run; the gate latches it while the clock is low.
    reg en_sram = 1'b0;
    reg en_latched = 1'b0;
    always @(posedge clk) en_sram <= mbist_run;
    always @(*) if (!clk) en_latched = en_sram;
    wire gclk = clk & en_latched;

    reg fault_on = 1'b0;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_sram
            bist_sram_model #(
                .FAULT_ADDRESS (291),
                .FAULT_BIT     (13),
                .FAULT_VALUE   (1)
            ) u_sram (
                .clk         (gclk),
                .rst_n       (rst_n),
                .fault_enable (fault_on && s == 5),
                .bist_en     (bist_en),
                .bist_men    (bist_men),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr   (bist_addr),
                .bist_din    (bist_din),
                .bist_check  (bist_check),
                .bist_expect (bist_expect),
                .bist_clear  (bist_clear),
                .bist_fail   (bist_fail[s])
            );
        end
    endgenerate

    // CHECK BOOKKEEPING
    integer errors = 0;
    integer checks = 0;

    task check(input [8*24-1:0] name, input condition, input [8*80-1:0] message);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s: %0s (time %0t)", name, message, $time);
            end
        end
    endtask

    // TDO EDGE MONITOR
    integer tdo_faults = 0;
    always @(tdo) begin
        if (tck !== 1'b0 && $time > 0)
            tdo_faults = tdo_faults + 1;
    end

    // TAP DRIVER
    // Inputs change on the falling edge; tdo is sampled on the rising edge.
    task tap_step(input tms_value, input tdi_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
        end
    endtask

    task tap_reset;
        integer i;
        begin
            for (i = 0; i < 5; i = i + 1)
                tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    task shift_ir(input [3:0] value, output [3:0] captured);
        integer i;
        begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (i = 0; i < 4; i = i + 1) begin
                @(negedge tck);
                tms = i == 3;
                tdi = value[i];
                @(posedge tck);
                captured[i] = tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    task shift_dr(input integer length, input [63:0] value, output [63:0] captured);
        integer i;
        begin
            captured = 64'd0;
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (i = 0; i < length; i = i + 1) begin
                @(negedge tck);
                tms = i == length - 1;
                tdi = value[i];
                @(posedge tck);
                captured[i] = tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // MARCH REFERENCE
    // Every bus operation is compared with March C- generated here, and the bus must not pause.
    integer op_count = 0;
    integer op_faults = 0;
    integer gap_faults = 0;
    integer last_op_cycle = 0;
    integer core_cycle = 0;
    integer clear_cycles = 0;
    integer run_faults = 0;
    reg     expect_write;
    reg [8:0] expect_address;
    reg     expect_data;

    task reference_op(input integer index);
        integer pass_op;
        integer element_op;
        integer word;
        integer second;
        reg     background;
        begin
            background = index >= 5120;
            pass_op = index % 5120;
            if (pass_op < 512) begin
                expect_write = 1'b1;
                expect_address = pass_op;
                expect_data = background;
            end else if (pass_op < 4608) begin
                element_op = (pass_op - 512) % 1024;
                word = element_op / 2;
                second = element_op % 2;
                expect_write = second;
                if ((pass_op - 512) / 1024 < 2)
                    expect_address = word;
                else
                    expect_address = 511 - word;
                if ((pass_op - 512) / 1024 == 0 || (pass_op - 512) / 1024 == 2)
                    expect_data = background ^ second;
                else
                    expect_data = background ^ !second;
            end else begin
                expect_write = 1'b0;
                expect_address = pass_op - 4608;
                expect_data = background;
            end
        end
    endtask

    always @(posedge clk) begin
        core_cycle = core_cycle + 1;
        if (bist_clear)
            clear_cycles = clear_cycles + 1;
        if (bist_men) begin
            reference_op(op_count);
            if (bist_wen !== expect_write || bist_ren !== !expect_write || bist_addr !== expect_address
                || (expect_write && bist_din !== {32{expect_data}})) begin
                if (op_faults < 5)
                    $display("  op %0d: wen %b addr %0d din %h, expected wen %b addr %0d data %b", op_count,
                             bist_wen, bist_addr, bist_din, expect_write, expect_address, expect_data);
                op_faults = op_faults + 1;
            end
            if (op_count > 0 && core_cycle != last_op_cycle + 1)
                gap_faults = gap_faults + 1;
            if (!mbist_run || !bist_en)
                run_faults = run_faults + 1;
            last_op_cycle = core_cycle;
            op_count = op_count + 1;
        end
    end

    // TEST SEQUENCE
    reg [3:0]  ir_out;
    reg [63:0] dr_out;
    integer    wait_cycles;

    task run_march(output [8:0] status);
        begin
            shift_ir(4'b1000, ir_out);
            shift_dr(1, 64'd1, dr_out);
            #1;
            check("mbist_ctrl", mbist_request == 1'b1, "MBIST_CTRL sets the request");
            shift_ir(4'b1001, ir_out);
            wait_cycles = 0;
            status = 9'd0;
            while (!status[0] && wait_cycles < 20) begin
                repeat (100) @(posedge tck);
                shift_dr(9, 64'd0, dr_out);
                status = dr_out[8:0];
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    reg [8:0] status;

    initial begin
        repeat (3) @(posedge tck);
        rst_n = 1'b1;
        repeat (2) @(posedge tck);
        tap_step(1'b0, 1'b0);

        // IDCODE after reset, and the IR capture value
        shift_dr(32, 64'd0, dr_out);
        check("tap_idcode", dr_out[31:0] == 32'h1000_1001, "IDCODE selected after reset");
        tap_reset;
        shift_ir(4'b1111, ir_out);
        check("tap_ir_capture", ir_out == 4'b0001, "IR capture value");
        shift_dr(8, 64'hA5, dr_out);
        check("tap_bypass", dr_out[7:0] == 8'h4A, "BYPASS is one bit long and captures 0");
        shift_ir(4'b0101, ir_out);
        shift_dr(8, 64'h3C, dr_out);
        check("tap_bypass", dr_out[7:0] == 8'h78, "an unused code selects BYPASS");
        shift_ir(4'b0001, ir_out);
        shift_dr(40, 64'hA5, dr_out);
        check("tap_idcode", dr_out[31:0] == 32'h1000_1001 && dr_out[39:32] == 8'hA5, "IDCODE shift of 32 bits");

        // March on healthy SRAMs
        check("mbist_idle", !mbist_run && !bist_en && !bist_men, "controller idle before the request");
        shift_ir(4'b1001, ir_out);
        shift_dr(9, 64'd0, dr_out);
        check("mbist_idle", dr_out[8:0] == 9'd0, "status before the test");
        run_march(status);
        check("mbist_pass", status == 9'h001, "done without fail");
        check("mbist_sequence", op_count == 10240 && op_faults == 0, "March C- operations, both backgrounds");
        check("mbist_sequence", gap_faults == 0 && run_faults == 0, "operations back to back while running");
        check("mbist_clear", clear_cycles >= 2, "checkers cleared at the start");
        check("mbist_done", !mbist_run && bist_en && mbist_done, "run falls at done, BIST port kept");

        // Stop returns the SRAM ports
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'd0, dr_out);
        repeat (10) @(posedge clk);
        check("mbist_stop", !bist_en && !mbist_done && !mbist_run, "stop returns the ports to the logic");

        // March with a stuck bit in SRAM 5
        fault_on = 1'b1;
        op_count = 0;
        clear_cycles = 0;
        run_march(status);
        check("mbist_fault", status == 9'h041, "fail of SRAM 5 alone");
        check("mbist_clear", clear_cycles >= 2, "checkers cleared at the start");
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'd0, dr_out);
        repeat (10) @(posedge clk);

        // A second start clears the fail bits
        fault_on = 1'b0;
        op_count = 0;
        run_march(status);
        check("mbist_restart", status == 9'h001, "fail bits cleared by the next start");
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'd0, dr_out);
        repeat (10) @(posedge clk);

        // A stop inside the march empties the read pipeline before the controller's clock stops
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'd1, dr_out);
        wait (bist_men);
        repeat (1000) @(posedge clk);
        shift_dr(1, 64'd0, dr_out);
        repeat (20) @(posedge clk);
        #1;
        check("mbist_stop", !bist_en && !mbist_run && !bist_men && !bist_check && !u_mbist.read_pending,
              "stop inside the march leaves every flag idle");

        // The controller needs test mode
        test_mode = 1'b0;
        force u_tap.mbist_request = 1'b1;
        repeat (200) @(posedge clk);
        check("mbist_test_mode", !mbist_run && !bist_en && !bist_men, "no test without test_mode");
        release u_tap.mbist_request;
        check("tap_reset", u_tap.state == 4'd0 && tdo == 1'b0, "TAP held in reset without test_mode");

        check("tdo_edge", tdo_faults == 0, "tdo changes on the falling edge only");

        if (errors == 0)
            $display("PASS tb_tap_mbist: %0d checks", checks);
        else
            $display("FAIL tb_tap_mbist: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL watchdog: tb_tap_mbist timed out");
        $finish;
    end

endmodule
