source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# scan_en and test_mode are held high while the chains shift, so capture paths are not timed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds the core reset inactive while the chains shift, and test_mode bypasses the reset pipeline, so no
# reset path exists in this mode
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set core [at_mean_arrival clk_core]

# samples, west edge
set_input_delay {*}$core -max 20.0 [get_ports {smp_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data*}]

# recovered bits, east edge
set recovered [get_ports {rec_bits* rec_count* rec_lock*}]
set_output_delay {*}$core -max 20.0 $recovered
set_output_delay {*}$core -min 0.0 $recovered

# configuration bus and histogram search, east edge
set requests [get_ports {cfg_valid cfg_write cfg_lane* cfg_addr* cfg_wdata* hs_freeze* hs_read hs_lane* hs_addr*}]
set_input_delay {*}$core -max 20.0 $requests
set_input_delay {*}$core -min 0.0 $requests
set responses [get_ports {cfg_rvalid cfg_rdata* hs_valid hs_data*}]
set_output_delay {*}$core -max 20.0 $responses
set_output_delay {*}$core -min 0.0 $responses

# scan chains, east edge
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 20.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 20.0 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out*}]

