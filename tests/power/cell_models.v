// Simulation models of the kit cells that the Liberty-derived models leave out.

// CLOCK GATES
// The enable latch takes a nonblocking assignment, so a flop that samples it on the edge that opens
// the latch still sees the value held before.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched <= GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE)
        if (!CLK)
            enable_latched <= GATE;

    assign GCLK = CLK & enable_latched;

endmodule

// PAD RING CELLS WITHOUT LIBERTY VIEWS
module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
