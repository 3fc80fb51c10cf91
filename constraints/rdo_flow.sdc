# Umbrine-RDO constraints for the layout flow
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Column buses, north edge
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4.1 [get_ports {col_valid[*] col_eoe[*] col_tag[*] col_hit[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {col_valid[*] col_eoe[*] col_tag[*] col_hit[*]}]
set_output_delay {*}$core_clock -max 4.1 [get_ports {col_credit[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {col_credit[*]}]

# Tag broadcast, north edge
set_output_delay {*}$core_clock -max 4.1 [get_ports {tag_valid tag_id[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tag_valid tag_id[*]}]

# Trigger commands, west edge
set_input_delay {*}$core_clock -max 2.5 [get_ports {trg_l1 trg_l2_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {trg_l1 trg_l2_*}]
set_output_delay {*}$core_clock -max 2.5 [get_ports trg_refused]
set_output_delay {*}$core_clock -min 0.0 [get_ports trg_refused]

# Readout stream, south edge
set_input_delay {*}$core_clock -max 2.8 [get_ports ro_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core_clock -max 2.8 [get_ports {ro_valid ro_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ro_valid ro_data[*]}]

# APB, west edge
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 12.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_clock -max 12.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan and test controls
# scan_en is left free here, so that placement and repair time the shift paths and buffer scan_en, which the
# sign-off modes then hold by case analysis.
set_input_delay {*}$core_clock -max 2.5 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_clock -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
# scan_en changes only between cycles of the 25 ns tester clock, four core periods, so its setup is checked
# over four periods and its hold at the launching edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through the reset synchronizers, so only their
# delay to the synchronizers and the direct clear pins is bounded, by one core period, and hold is not checked.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing goes through a synchronizer or the four-phase APB handshake,
# whose data is held while the request is up, so each crossing is bounded by one core period and hold is not checked.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# scan_en also reaches the pclk flip-flops' scan enables, where the crossing bound above would hold it to one
# core period. It changes only between tester cycles, so it gets the tester period there, as its multicycle
# path gives it at the clk flip-flops.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# Test mode
# test_mode is static through a whole test and selects the reset bypass, so its delay to the clear pins is bounded
# like the resets, by one core period, and hold is not checked. The sign-off modes hold it by case analysis.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
