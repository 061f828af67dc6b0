// Four-state check that every output pin is known after a reset in func mode with all links down.
`timescale 1ns / 1ps

module reset_xcheck_tb;

    // CLOCKS
    reg clk_core = 1'b0;
    reg fe_e_clk_i = 1'b0;
    reg fe_n_clk_i = 1'b0;
    reg rmii_ref_clk = 1'b0;
    reg rst_n = 1'b0;

    always #(8.333 / 2) clk_core = ~clk_core;
    always #12.5 fe_e_clk_i = ~fe_e_clk_i;
    always #12.5 fe_n_clk_i = ~fe_n_clk_i;
    always #10.0 rmii_ref_clk = ~rmii_ref_clk;

    // PINS
    // No far-end signal, RMII idle, tck stopped, test_mode low.
    wire [2:0] fe0_txd, fe1_txd, fe2_txd, fe3_txd;
    wire       fe_e_clk_o, fe_n_clk_o;
    wire [1:0] rmii0_rxd, rmii1_rxd, rmii2_rxd, rmii3_rxd;
    wire [3:0] crs_dv;
    wire       tdo;

    punelo_top dut (
        .fe0_rxd      (4'd0),
        .fe0_txd      (fe0_txd),
        .fe1_rxd      (4'd0),
        .fe1_txd      (fe1_txd),
        .fe2_rxd      (4'd0),
        .fe2_txd      (fe2_txd),
        .fe3_rxd      (4'd0),
        .fe3_txd      (fe3_txd),
        .fe_e_clk_i   (fe_e_clk_i),
        .fe_e_clk_o   (fe_e_clk_o),
        .fe_n_clk_i   (fe_n_clk_i),
        .fe_n_clk_o   (fe_n_clk_o),
        .rmii0_txd    (2'd0),
        .rmii0_tx_en  (1'b0),
        .rmii0_rxd    (rmii0_rxd),
        .rmii0_crs_dv (crs_dv[0]),
        .rmii1_txd    (2'd0),
        .rmii1_tx_en  (1'b0),
        .rmii1_rxd    (rmii1_rxd),
        .rmii1_crs_dv (crs_dv[1]),
        .rmii2_txd    (2'd0),
        .rmii2_tx_en  (1'b0),
        .rmii2_rxd    (rmii2_rxd),
        .rmii2_crs_dv (crs_dv[2]),
        .rmii3_txd    (2'd0),
        .rmii3_tx_en  (1'b0),
        .rmii3_rxd    (rmii3_rxd),
        .rmii3_crs_dv (crs_dv[3]),
        .clk_core     (clk_core),
        .rmii_ref_clk (rmii_ref_clk),
        .rst_n        (rst_n),
        .tck          (1'b0),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (1'b0)
    );

    // RESET SYNCHRONIZERS
    // Their second stages must all read 1 once rst_n has been released, which also shows that the
    // cell models clock at all.
    wire [23:0] released = {
        dut.\u_core.u_clk_rst.u_sync_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.u_sync_pad_fe_e.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.u_sync_pad_fe_n.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.u_sync_pad_rmii.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[0].u_sync_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[0].u_sync_fe.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[0].u_sync_fifo_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[0].u_sync_rmii.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[0].u_sync_rmii_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[1].u_sync_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[1].u_sync_fe.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[1].u_sync_fifo_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[1].u_sync_rmii.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[1].u_sync_rmii_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[2].u_sync_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[2].u_sync_fe.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[2].u_sync_fifo_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[2].u_sync_rmii.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[2].u_sync_rmii_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[3].u_sync_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[3].u_sync_fe.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[3].u_sync_fifo_core.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[3].u_sync_rmii.stage2$_DFF_PN0_ .Q,
        dut.\u_core.u_clk_rst.g_port[3].u_sync_rmii_core.stage2$_DFF_PN0_ .Q
    };

    // OUTPUT CHECKS
    // Every output pin counts as a control output here, since each has a defined level while the
    // links are down: crs_dv and rxd low toward the MAC, DAC code 0 or the wake-up burst on fe*_txd,
    // the forwarded clocks running and tdo low with the TAP held in reset.
    reg     checking = 1'b0;
    integer unknown = 0;
    integer crs_dv_high = 0;
    integer tdo_high = 0;
    integer fe_e_edges = 0;
    integer fe_n_edges = 0;

    task note(input string name, input string value);
        begin
            if (unknown < 10)
                $display("unknown %0s %0s at %0.3f ns", name, value, $realtime);
            unknown = unknown + 1;
        end
    endtask

    // Unknowns are found by XOR reduction, since $isunknown of a concatenation flagged known values
    // in Icarus 13.
    always @(checking or crs_dv or rmii0_rxd or rmii1_rxd or rmii2_rxd or rmii3_rxd or fe0_txd or fe1_txd
             or fe2_txd or fe3_txd or fe_e_clk_o or fe_n_clk_o or tdo) begin
        if (checking) begin
            if (^crs_dv === 1'bx)
                note("rmii3..0_crs_dv", $sformatf("%b", crs_dv));
            if (^{rmii3_rxd, rmii2_rxd, rmii1_rxd, rmii0_rxd} === 1'bx)
                note("rmii3..0_rxd", $sformatf("%b", {rmii3_rxd, rmii2_rxd, rmii1_rxd, rmii0_rxd}));
            if (^{fe3_txd, fe2_txd, fe1_txd, fe0_txd} === 1'bx)
                note("fe3..0_txd", $sformatf("%b", {fe3_txd, fe2_txd, fe1_txd, fe0_txd}));
            if (^{fe_n_clk_o, fe_e_clk_o} === 1'bx)
                note("fe_n_clk_o, fe_e_clk_o", $sformatf("%b", {fe_n_clk_o, fe_e_clk_o}));
            if (^tdo === 1'bx)
                note("tdo", $sformatf("%b", tdo));
            if (crs_dv != 4'd0)
                crs_dv_high = crs_dv_high + 1;
            if (tdo != 1'b0)
                tdo_high = tdo_high + 1;
        end
    end

    always @(posedge fe_e_clk_o)
        if (checking)
            fe_e_edges = fe_e_edges + 1;

    always @(posedge fe_n_clk_o)
        if (checking)
            fe_n_edges = fe_n_edges + 1;

    // SEQUENCE
    real window_us;

    initial begin
        if (!$value$plusargs("window_us=%f", window_us))
            window_us = 10.0;
        #500.0 rst_n = 1'b1;
        #1000.0;
        $display("synchronizers released %b", released);
        checking = 1'b1;
        #(window_us * 1000.0);
        checking = 1'b0;
        $display("window %0.1f us: %0d unknown samples, crs_dv high %0d, tdo high %0d, forwarded clock edges %0d %0d",
                 window_us, unknown, crs_dv_high, tdo_high, fe_e_edges, fe_n_edges);
        $finish;
    end

endmodule
