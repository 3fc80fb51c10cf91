// Bad case for the views readback: the netlist side, which the abstract and the model below do not match
module rdo_top (clk, a, y, d);
 input clk;
 input a;
 output y;
 input [1:0] d;

endmodule
