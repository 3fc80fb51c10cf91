// Bad case for the views readback: the supply netlist, with VSS missing
module rdo_top (clk, a, y, VDD, d);
 input clk;
 input a;
 output y;
 inout VDD;
 input [1:0] d;

endmodule
