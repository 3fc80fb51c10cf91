// No SRAM port is written and read in one access, at the pins that the macro takes

`define RDO_PIN_CHECK(MACRO, PORT, WHAT) \
    if (MACRO.PORT``_BIST_EN ? (MACRO.PORT``_BIST_MEN && MACRO.PORT``_BIST_WEN && MACRO.PORT``_BIST_REN) \
                             : (MACRO.PORT``_MEN && MACRO.PORT``_WEN && MACRO.PORT``_REN)) \
        $error("SRAM PIN: %s written and read in one access at %0t", WHAT, $time);

module rdo_sram_pin_check;

    genvar b;
    genvar q;

    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            always @(posedge rdo_tb.clk) begin
                `RDO_PIN_CHECK(rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro, A, $sformatf("bank %0d port A", b))
                `RDO_PIN_CHECK(rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro, B, $sformatf("bank %0d port B", b))
            end
        end

        for (q = 0; q < 4; q = q + 1) begin : g_quad
            always @(posedge rdo_tb.clk) begin
                `RDO_PIN_CHECK(rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro, A, $sformatf("tag store %0d", q))
            end
        end
    endgenerate

endmodule

`undef RDO_PIN_CHECK
