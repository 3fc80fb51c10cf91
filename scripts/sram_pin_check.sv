// No SRAM port is written and read in one access, at the pins that the macro takes
module rdo_sram_pin_check;

    function automatic bit both(input bit bist_en, input bit men, input bit wen, input bit ren,
                                input bit bist_men, input bit bist_wen, input bit bist_ren);
        return bist_en ? (bist_men && bist_wen && bist_ren) : (men && wen && ren);
    endfunction

    genvar b;
    genvar q;

    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            always @(posedge rdo_tb.clk) begin
                if (both(rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_BIST_EN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_MEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_WEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_REN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_BIST_MEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_BIST_WEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.A_BIST_REN))
                    $error("SRAM PIN: bank %0d port A written and read in one access at %0t", b, $time);
                if (both(rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_BIST_EN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_MEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_WEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_REN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_BIST_MEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_BIST_WEN,
                         rdo_tb.dut.g_bank[b].u_bank.u_store.u_macro.B_BIST_REN))
                    $error("SRAM PIN: bank %0d port B written and read in one access at %0t", b, $time);
            end
        end

        for (q = 0; q < 4; q = q + 1) begin : g_quad
            always @(posedge rdo_tb.clk) begin
                if (both(rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_BIST_EN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_MEN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_WEN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_REN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_BIST_MEN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_BIST_WEN,
                         rdo_tb.dut.g_quad[q].u_tag_store.u_store.u_macro.A_BIST_REN))
                    $error("SRAM PIN: tag store %0d written and read in one access at %0t", q, $time);
            end
        end
    endgenerate

endmodule
