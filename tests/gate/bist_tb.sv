// Runs the memory BIST through the TAP in mbist mode, optionally with a stuck bit in one SRAM.
`timescale 1ns / 1ps

module bist_tb;

    // CLOCKS AND PINS
    logic clk_core = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b1;
    wire  tms;
    wire  tdi;
    wire  tdo;
    wire  [1:0] rmii_rxd [4];
    wire  [3:0] crs_dv;
    wire  [2:0] fe_txd [4];
    wire        fe_e_clk_o;
    wire        fe_n_clk_o;

    always #(8.333 / 2) clk_core = ~clk_core;
    always #50.0 tck = ~tck;

    // Every link is down: no front-end samples, no RMII traffic, scan_en (rmii3_tx_en) low.
    punelo_top dut (
        .fe0_rxd      (4'd0),
        .fe0_txd      (fe_txd[0]),
        .fe1_rxd      (4'd0),
        .fe1_txd      (fe_txd[1]),
        .fe2_rxd      (4'd0),
        .fe2_txd      (fe_txd[2]),
        .fe3_rxd      (4'd0),
        .fe3_txd      (fe_txd[3]),
        .fe_e_clk_i   (1'b0),
        .fe_e_clk_o   (fe_e_clk_o),
        .fe_n_clk_i   (1'b0),
        .fe_n_clk_o   (fe_n_clk_o),
        .rmii0_txd    (2'd0),
        .rmii0_tx_en  (1'b0),
        .rmii0_rxd    (rmii_rxd[0]),
        .rmii0_crs_dv (crs_dv[0]),
        .rmii1_txd    (2'd0),
        .rmii1_tx_en  (1'b0),
        .rmii1_rxd    (rmii_rxd[1]),
        .rmii1_crs_dv (crs_dv[1]),
        .rmii2_txd    (2'd0),
        .rmii2_tx_en  (1'b0),
        .rmii2_rxd    (rmii_rxd[2]),
        .rmii2_crs_dv (crs_dv[2]),
        .rmii3_txd    (2'd0),
        .rmii3_tx_en  (1'b0),
        .rmii3_rxd    (rmii_rxd[3]),
        .rmii3_crs_dv (crs_dv[3]),
        .clk_core     (clk_core),
        .rmii_ref_clk (1'b0),
        .rst_n        (rst_n),
        .tck          (tck),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b1)
    );

    jtag_driver u_jtag (.tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo));

    // FAULT
    // A stuck-at-1 on one read-data bit of the chosen SRAM's behavioral model. SRAM 2p is port p's
    // receive buffer and 2p+1 its transmit buffer, as in MBIST_STATUS.
    int fault = -1;

    initial begin
        void'($value$plusargs("fault=%d", fault));
        case (fault)
            -1: ;
            0: force dut.\u_core.g_port[0].u_port.u_rx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            1: force dut.\u_core.g_port[0].u_port.u_tx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            2: force dut.\u_core.g_port[1].u_port.u_rx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            3: force dut.\u_core.g_port[1].u_port.u_tx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            4: force dut.\u_core.g_port[2].u_port.u_rx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            5: force dut.\u_core.g_port[2].u_port.u_tx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            6: force dut.\u_core.g_port[3].u_port.u_rx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            7: force dut.\u_core.g_port[3].u_port.u_tx_buffer.u_sram.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
            default: begin
                $display("FAIL no SRAM %0d", fault);
                $finish;
            end
        endcase
    end

    // TAP SEQUENCE
    logic [63:0] data;
    logic [3:0]  captured;
    logic [31:0] idcode;
    logic [7:0]  bypassed;
    int          polls = 0;

    initial begin
        // Every flop starts at 0 in this simulator, so rst_n falls once to give the asynchronous
        // resets an edge.
        #100.0 rst_n = 1'b0;
        #300.0 rst_n = 1'b1;
        #200.0;

        u_jtag.reset();
        u_jtag.shift_dr(32, 64'h0, data);
        idcode = data[31:0];
        u_jtag.shift_ir(4'b1111, captured);
        u_jtag.shift_dr(8, 64'hA5, data);
        bypassed = data[7:0];
        $display("idcode %08h bypass %02h ir_capture %b", idcode, bypassed, captured);

        u_jtag.shift_ir(4'b1000, captured);
        u_jtag.shift_dr(1, 64'h1, data);
        u_jtag.shift_ir(4'b1001, captured);
        do begin
            #5000.0;
            u_jtag.shift_dr(9, 64'h0, data);
            polls++;
        end while (!data[0] && $realtime < 400000.0);
        $display("status done %b fail %08b after %0.1f us, %0d polls", data[0], data[8:1], $realtime / 1000.0, polls);

        u_jtag.shift_ir(4'b1000, captured);
        u_jtag.shift_dr(1, 64'h0, data);
        $finish;
    end

endmodule
