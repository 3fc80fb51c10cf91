# Umbrine-RDO readback of the timing views, on the routed block and on its model alike

# Clocks
# Ideal at the clock ports: the model carries the tree, and the routed block propagates its own.
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads
set_load 0.010 [all_outputs]

# Ports read back, each at the edge of its own clock
set_input_delay 0.0 -clock clk [get_ports {ro_ready trg_l1 col_valid[0] col_hit[0]}]
set_input_delay 0.0 -clock pclk [get_ports {apb_psel apb_pwdata[0]}]
set_output_delay 0.0 -clock clk [get_ports {ro_valid tag_valid col_credit[0] trg_refused}]
set_output_delay 0.0 -clock pclk [get_ports {apb_pready apb_prdata[0]}]
