// Behavioral models of the kit cells that the datapath RTL instantiates.
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_and2_1 (
    input  wire A,
    input  wire B,
    output wire X
);

    assign X = A & B;

endmodule

module sg13g2_inv_1 (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule
