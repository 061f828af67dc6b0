// Shifts a pseudo-random pattern through the eight scan chains and measures each chain's length.
`timescale 1ns / 1ps

module scan_shift_tb;

    // PINS
    logic       clk_core = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;
    wire  [3:0] crs_dv;
    wire  [2:0] fe_txd [4];
    wire        fe_e_clk_o;
    wire        fe_n_clk_o;
    wire        tdo;

    // Test mode with scan_en high on rmii3_tx_en, rst_n released and the other clocks stopped.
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
        .rmii0_txd    (scan_in[1:0]),
        .rmii0_tx_en  (1'b0),
        .rmii0_rxd    (scan_out[1:0]),
        .rmii0_crs_dv (crs_dv[0]),
        .rmii1_txd    (scan_in[3:2]),
        .rmii1_tx_en  (1'b0),
        .rmii1_rxd    (scan_out[3:2]),
        .rmii1_crs_dv (crs_dv[1]),
        .rmii2_txd    (scan_in[5:4]),
        .rmii2_tx_en  (1'b0),
        .rmii2_rxd    (scan_out[5:4]),
        .rmii2_crs_dv (crs_dv[2]),
        .rmii3_txd    (scan_in[7:6]),
        .rmii3_tx_en  (1'b1),
        .rmii3_rxd    (scan_out[7:6]),
        .rmii3_crs_dv (crs_dv[3]),
        .clk_core     (clk_core),
        .rmii_ref_clk (1'b0),
        .rst_n        (1'b1),
        .tck          (1'b0),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (1'b1)
    );

    // SHIFT
    // Inputs change 5 ns after the rising edge and outputs are taken 1 ns before the next one, as a
    // tester would, so a chain that shifts in L cycles gives seen[t] == sent[t - L].
    int        cycles;
    int        longest;
    bit [7:0]  sent [];
    bit [7:0]  seen [];
    bit [31:0] lfsr = 32'hACE1_2468;
    int        best_length;
    int        best_errors;
    int        errors;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("longest=%d", longest)
                || longest >= cycles) begin
            $display("FAIL bad +cycles or +longest");
            $finish;
        end
        sent = new[cycles];
        seen = new[cycles];

        for (int t = 0; t < cycles; t++) begin
            for (int k = 0; k < 8; k++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[t][k] = lfsr[0];
            end
            #5.0 scan_in = sent[t];
            #20.0 clk_core = 1'b0;
            #24.0 seen[t] = scan_out;
            #1.0 clk_core = 1'b1;
        end

        // LENGTHS
        // The length is the delay with the fewest wrong bits after it, and a good chain has none.
        for (int k = 0; k < 8; k++) begin
            best_length = 0;
            best_errors = cycles + 1;
            for (int length = 0; length <= longest; length++) begin
                errors = 0;
                for (int t = length; t < cycles; t++)
                    errors += int'(seen[t][k] != sent[t - length][k]);
                if (errors < best_errors) begin
                    best_errors = errors;
                    best_length = length;
                end
            end
            $display("chain %0d length %0d errors %0d of %0d", k, best_length, best_errors, cycles - best_length);
        end
        $finish;
    end

endmodule
