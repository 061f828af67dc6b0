// Double-data-rate launch of one DAC code per front-end cycle, with an optional forwarded clock.
module fe_tx_ddr #(
    parameter FORWARD_CLOCK = 0
) (
    input  wire       clk,
    input  wire       rst_n,         // rst_n alone
    input  wire       clear_n,       // port and soft resets, synchronous
    input  wire       test_mode,
    input  wire [5:0] fe_code,
    output wire [2:0] fe_txd,
    output wire       fe_clk_o
);

    // OUTPUT FLOPS
    // Each mux input changes only while the clock selects the other input:
    // bits [2:0] are loaded on the falling edge and shown during the high
    // phase, bits [5:3] on the rising edge and shown during the low phase.
    // The pad transitions then follow the clock through the mux select.
    // A soft reset clears the code as data. clear_n changes at a rising edge, so both halves of a
    // code see the same value and the pads go to code 0 with whole codes.
    wire [5:0] code = clear_n ? fe_code : 6'd0;

    reg [2:0] high_phase_bits;
    reg [2:0] low_phase_bits;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            high_phase_bits <= 3'd0;
        else
            high_phase_bits <= code[2:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            low_phase_bits <= 3'd0;
        else
            low_phase_bits <= code[5:3];
    end

    // OUTPUT MUXES
    // In test mode each select is held low, so a pad shows its rising-edge flop for the whole test
    // clock cycle and the tester strobes one value. Each mux has its own select gate, so the data and
    // the forwarded clock keep the same path from the clock tree.
    wire functional_mode;

    sg13g2_inv_1 u_functional_mode (
        .A (test_mode),
        .Y (functional_mode)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_txd
            wire select;

            sg13g2_and2_1 u_select (
                .A (clk),
                .B (functional_mode),
                .X (select)
            );

            sg13g2_mux2_1 u_mux (
                .A0 (low_phase_bits[bit_index]),
                .A1 (high_phase_bits[bit_index]),
                .S  (select),
                .X  (fe_txd[bit_index])
            );
        end
    endgenerate

    // FORWARDED CLOCK
    // The same mux with constant inputs, so the clock leaves through the path the data takes.
    generate
        if (FORWARD_CLOCK != 0) begin : g_clock
            wire select;

            sg13g2_and2_1 u_select (
                .A (clk),
                .B (functional_mode),
                .X (select)
            );

            sg13g2_mux2_1 u_mux (
                .A0 (1'b0),
                .A1 (1'b1),
                .S  (select),
                .X  (fe_clk_o)
            );
        end else begin : g_no_clock
            assign fe_clk_o = 1'b0;
        end
    endgenerate

    // ASSERTIONS
    // The output constraints rely on each mux input holding while it is shown. These registers feed
    // only the assertions, so synthesis drops them, and their start values keep the first half
    // cycle out of the check.
    reg [2:0] high_phase_shown;
    reg [2:0] low_phase_shown;
    reg       rise_seen = 1'b0;
    reg       fall_seen = 1'b0;

    always @(posedge clk) begin
        high_phase_shown <= high_phase_bits;
        rise_seen <= 1'b1;
        if (rst_n && fall_seen)
            assert (low_phase_bits == low_phase_shown);
    end

    always @(negedge clk) begin
        low_phase_shown <= low_phase_bits;
        fall_seen <= 1'b1;
        if (rst_n && rise_seen)
            assert (high_phase_bits == high_phase_shown);
    end

endmodule
