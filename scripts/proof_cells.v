// Behaviour of the two kit cells that the RTL instantiates, for the sequential proofs with the open tools

// latch clock gate: the enable is taken while the clock is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg open_q;

    always @*
        if (!CLK)
            open_q = GATE | SCE;

    assign GCLK = CLK & open_q;

endmodule

module sg13g2_mux2_1 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule
