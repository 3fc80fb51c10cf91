// the netlist of small.def
module rdo_top (clk, pclk, d, q);
 input clk;
 input pclk;
 input d;
 output q;
 wire clknet_0_clk;
 wire clknet_0_pclk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_2 clkbuf_0_pclk (.A(pclk),
    .X(clknet_0_pclk));
 sg13g2_sdfrbpq_1 \u_core.r$_DFF_P_  (.Q(q),
    .CLK(clknet_0_clk),
    .RESET_B(net3),
    .SCD(net4),
    .SCE(net4),
    .D(net2));
 sg13g2_tiehi \u_core.r$_DFF_P__1  (.L_HI(net3));
 sg13g2_tielo \u_core._1_  (.L_LO(net4));
 sg13g2_sdfrbpq_1 \u_apb.p$_DFF_P_  (.Q(),
    .CLK(clknet_0_pclk),
    .RESET_B(net3),
    .SCD(net4),
    .SCE(net4),
    .D(q));
 sg13g2_buf_1 input1 (.A(d),
    .X(net1));
 sg13g2_dlygate4sd3_1 hold2 (.A(net1),
    .X(net2));
endmodule
