# Bad case for the views readback: constraints that name a port the netlist lacks
create_clock -name clk -period 6.25 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {a d[*]}]
set_input_delay 1.0 -clock clk [get_ports scan_en]
set_output_delay 1.0 -clock clk [get_ports y]
