current_design rdo_top
create_clock -name clk -period 6.2500 [get_ports {clk}]
create_clock -name pclk -period 25.0000 [get_ports {pclk}]
