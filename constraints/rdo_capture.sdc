# Umbrine-RDO scan capture mode
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives clk and pclk from one 40 MHz source, so the two clocks are timed together in this mode.
create_clock -name clk -period 25.0 -waveform {0 12.5} [get_ports clk]
create_clock -name pclk -period 25.0 -waveform {0 12.5} [get_ports pclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Capture holds test_mode high and scan_en low, so the flip-flops load their functional data pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Functional ports under the tester
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 5.0 [get_ports {col_valid[*] col_eoe[*] col_tag[*] col_hit[*] trg_l1 trg_l2_* ro_ready}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {col_valid[*] col_eoe[*] col_tag[*] col_hit[*] trg_l1 trg_l2_* ro_ready}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {col_credit[*] tag_valid tag_id[*] trg_refused ro_valid ro_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {col_credit[*] tag_valid tag_id[*] trg_refused ro_valid ro_data[*]}]

set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 5.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_clock -max 5.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
# With test_mode high the reset synchronizers are bypassed, so rst_n and presetn reach the clear pins directly.
# The tester changes them only while the clocks are stopped, so their delay is bounded by one core period and hold
# is not checked.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}] ;# reset pins bounded by one core period
set_false_path -hold -from [get_ports {rst_n presetn}] ;# reset pins change only with the clocks stopped

# Crossings between clk and pclk
# The register crossing's request, held data and answer pass between the two trees, which are built apart. The
# tester pulses clk and pclk in separate capture cycles, and as in function the handshake holds the data while the
# other side samples it, so these paths are bounded by one core period and their hold is not checked. The scan
# path through the lockup latch from pclk to clk is left timed.
set apb_side [get_cells {u_apb.xfer_req* u_apb.xfer_addr* u_apb.xfer_write* u_apb.xfer_wdata*}]
set core_side [get_cells {u_regs.xfer_ack* u_regs.xfer_rdata* u_regs.xfer_err*}]
set_max_delay 6.25 -ignore_clock_latency -from $apb_side -to [get_clocks clk] ;# crossing data, one core period
set_false_path -hold -from $apb_side -to [get_clocks clk] ;# held by the handshake while sampled
set_max_delay 6.25 -ignore_clock_latency -from $core_side -to [get_clocks pclk] ;# crossing data, one core period
set_false_path -hold -from $core_side -to [get_clocks pclk] ;# held by the handshake while sampled
