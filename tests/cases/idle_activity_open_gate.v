module punelo_top (clk_core,
    rst_n);
 input clk_core;
 input rst_n;

 wire core_clk;
 wire gated_clk;
 wire \u_core.g_port[1].u_port.root_enable_core ;
 wire \u_core.u_cfg.scratch[0] ;
 wire \u_core.u_cfg.scratch[1] ;
 wire \u_core.g_port[1].u_port.u_rx_ffe.coef[0] ;
 wire \u_core.g_port[1].u_port.u_rx_ffe.coef[1] ;
 wire scan_lockup_0_q;
 wire tie_high;
 wire tie_low;
 wire d0;
 wire d2;

 sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core),
    .p2c(core_clk));
 sg13g2_tiehi tie_0 (.L_HI(tie_high));
 sg13g2_tielo tie_1 (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 \u_core.g_port[1].u_port.root_enable_core$_DFF_PN0_  (.Q(\u_core.g_port[1].u_port.root_enable_core ),
    .CLK(core_clk),
    .RESET_B(tie_high),
    .SCD(scan_lockup_0_q),
    .D(tie_high),
    .SCE(tie_low));
 sg13g2_slgcp_1 \u_core.g_port[1].u_port.u_root_gate_core.u_icg  (.GATE(\u_core.g_port[1].u_port.root_enable_core ),
    .SCE(tie_low),
    .CLK(core_clk),
    .GCLK(gated_clk));
 sg13g2_inv_1 inv_0 (.A(\u_core.u_cfg.scratch[0] ),
    .Y(d0));
 sg13g2_sdfrbpq_1 \u_core.u_cfg.scratch[0]$_DFF_PN0_  (.Q(\u_core.u_cfg.scratch[0] ),
    .CLK(core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(d0),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_core.u_cfg.scratch[1]$_DFF_PN0_  (.Q(\u_core.u_cfg.scratch[1] ),
    .CLK(core_clk),
    .RESET_B(tie_high),
    .SCD(\u_core.u_cfg.scratch[0] ),
    .D(\u_core.u_cfg.scratch[1] ),
    .SCE(tie_low));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\u_core.u_cfg.scratch[0] ),
    .GATE_N(gated_clk),
    .RESET_B(tie_high),
    .Q(scan_lockup_0_q));
 sg13g2_inv_1 inv_1 (.A(\u_core.g_port[1].u_port.u_rx_ffe.coef[0] ),
    .Y(d2));
 sg13g2_sdfrbpq_1 \u_core.g_port[1].u_port.u_rx_ffe.coef[0]$_DFF_PN0_  (.Q(\u_core.g_port[1].u_port.u_rx_ffe.coef[0] ),
    .CLK(gated_clk),
    .RESET_B(tie_high),
    .SCD(\u_core.u_cfg.scratch[1] ),
    .D(d2),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_core.g_port[1].u_port.u_rx_ffe.coef[1]$_DFF_PN0_  (.Q(\u_core.g_port[1].u_port.u_rx_ffe.coef[1] ),
    .CLK(gated_clk),
    .RESET_B(tie_high),
    .SCD(\u_core.g_port[1].u_port.u_rx_ffe.coef[0] ),
    .D(\u_core.g_port[1].u_port.u_rx_ffe.coef[1] ),
    .SCE(tie_low));
endmodule
