// Reset synchronizer: asynchronous assertion, release on the second edge
module rdo_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan test drives the registers' resets straight from the port. The bypass is
    // a kit mux, so that synthesis can't fold the raw reset into the released one
    // and let it reach the registers in functional mode.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
