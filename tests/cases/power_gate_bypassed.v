// Three clock gates: u_gate_a is sound, u_gate_b is bypassed by its six flops, u_gate_c has its enable tied high.
module punelo_top (clk_core, rst_n, enable_a, enable_b, scan_en, d, q);
 input clk_core;
 input rst_n;
 input enable_a;
 input enable_b;
 input scan_en;
 input [13:0] d;
 output [13:0] q;

 wire clk_buffered;
 wire gclk_a;
 wire gclk_a_buffered;
 wire gclk_a_inverted;
 wire gclk_a_restored;
 wire gclk_b;
 wire gclk_c;
 wire enable_c;
 wire lockup_q;

 sg13g2_buf_4 u_clk_buf (.A(clk_core), .X(clk_buffered));

 sg13g2_slgcp_1 u_gate_a (.CLK(clk_buffered), .GATE(enable_a), .SCE(scan_en), .GCLK(gclk_a));
 sg13g2_buf_2 u_gclk_a_buf (.A(gclk_a), .X(gclk_a_buffered));
 sg13g2_inv_2 u_gclk_a_inv0 (.A(gclk_a), .Y(gclk_a_inverted));
 sg13g2_inv_2 u_gclk_a_inv1 (.A(gclk_a_inverted), .Y(gclk_a_restored));
 sg13g2_dfrbpq_1 \u_port.a_reg[0] (.CLK(gclk_a_buffered), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.a_reg[1] (.CLK(gclk_a_buffered), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.a_reg[2] (.CLK(gclk_a_buffered), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.a_reg[3] (.CLK(gclk_a_restored), .D(d[3]), .Q(q[3]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.a_reg[4] (.CLK(gclk_a_restored), .D(d[4]), .Q(q[4]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.a_reg[5] (.CLK(gclk_a_restored), .D(d[5]), .Q(q[5]), .RESET_B(rst_n));

 // bypassed gate
 sg13g2_slgcp_1 u_gate_b (.CLK(clk_buffered), .GATE(enable_b), .SCE(scan_en), .GCLK(gclk_b));
 sg13g2_sdfrbpq_1 \u_port.u_bypassed.b_reg[0] (.CLK(clk_buffered), .D(d[6]), .Q(q[6]), .RESET_B(rst_n), .SCD(lockup_q), .SCE(scan_en));
 sg13g2_dfrbpq_1 \u_port.u_bypassed.b_reg[1] (.CLK(clk_buffered), .D(d[7]), .Q(q[7]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.u_bypassed.b_reg[2] (.CLK(clk_buffered), .D(d[8]), .Q(q[8]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.u_bypassed.b_reg[3] (.CLK(clk_buffered), .D(d[9]), .Q(q[9]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.u_bypassed.b_reg[4] (.CLK(clk_buffered), .D(d[10]), .Q(q[10]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.u_bypassed.b_reg[5] (.CLK(clk_buffered), .D(d[11]), .Q(q[11]), .RESET_B(rst_n));

 // enable tied high
 sg13g2_tiehi u_tie (.L_HI(enable_c));
 sg13g2_slgcp_1 u_gate_c (.CLK(clk_buffered), .GATE(enable_c), .SCE(scan_en), .GCLK(gclk_c));
 sg13g2_dfrbpq_1 \u_port.u_tied.c_reg[0] (.CLK(gclk_c), .D(d[12]), .Q(q[12]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.u_tied.c_reg[1] (.CLK(gclk_c), .D(d[13]), .Q(q[13]), .RESET_B(rst_n));

 sg13g2_dllrq_1 scan_lockup_0 (.D(q[5]), .GATE_N(gclk_a_buffered), .Q(lockup_q), .RESET_B(rst_n));
endmodule
