// Clock gate for one register group
module rdo_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    // The test enable is tied low here and joined to scan_en by scan insertion,
    // together with the scan chains, so no unit carries a scan port.
    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (1'b0),
        .GCLK (gated_clk)
    );

endmodule
