source /opt/signoff/sdc.tcl

# core and control clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_ctrl -period 10.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctrl]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en and test_mode are held low in normal operation, so scan shift paths and the reset bypass are not timed in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# timing views are written without a driving cell, because the level above times its own drivers into their arcs
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# scan bits 0 to 34 serve chains on clk_core and bit 35 the top's chain on clk_ctrl
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}

set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# samples, west edge
set_input_delay {*}$core -max 2.8 [get_ports {smp_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data*}]

# recovered bits, east edge
set recovered [get_ports {rec_bits* rec_count* rec_lock*}]
set_output_delay {*}$core -max 3.4 $recovered
set_output_delay {*}$core -min 0.0 $recovered

# command and status streams, south edge
set stream_inputs [get_ports {cmd_data* cmd_valid sts_ready}]
set_input_delay {*}$ctrl -max 4.5 $stream_inputs
set_input_delay {*}$ctrl -min 0.0 $stream_inputs
set stream_outputs [get_ports {cmd_ready sts_data* sts_valid}]
set_output_delay {*}$ctrl -max 4.5 $stream_outputs
set_output_delay {*}$ctrl -min 0.0 $stream_outputs

# scan, south edge
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 2.8 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 3.4 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ctrl -max 2.8 [get_ports {scan_in[35]}]
set_input_delay {*}$ctrl -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$ctrl -max 3.4 [get_ports {scan_out[35]}]
set_output_delay {*}$ctrl -min 0.0 [get_ports {scan_out[35]}]

# resets
# rst_core_n is also sampled as data by the clk_ctrl synchronizer that closes the stream ports, so both reset pins take an input delay on clk_ctrl to give that path a start clock
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$ctrl -max 2.8 $resets
set_input_delay {*}$ctrl -min 0.0 $resets
# rst_core_n and rst_ctrl_n are asserted asynchronously, so every path from them gets a bound of one core period in place of setup, recovery and removal checks
set_max_delay 7.5 -ignore_clock_latency -from $resets
# the hold check is dropped because the raw resets reach only the asynchronous reset pins of the reset synchronizers' flops and the first stage of the core-request synchronizer, which the crossings check holds to that structure, so each release is re-timed by two flops
set_false_path -hold -from $resets

# each partition pipelines the synchronized core reset again before use, so its rst_n pin is bounded like an asynchronous input. Its hold check is dropped because with test_mode low rst_n reaches only the asynchronous reset pins of the partition's two-flop reset pipeline, which re-times the release. The reset fanout check proves this on the partition's RTL
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_quad*/rst_n}]
set_false_path -hold -to [get_pins {u_quad*/rst_n}]

# clock-domain crossings
# clk_core and clk_ctrl are asynchronous. Gray pointers, FIFO words and the reset handshake flags cross between them only into two-flop synchronizers or registers qualified by one, and the control side asserts the core reset synchronizer asynchronously, so these paths get a bound of one core period in place of setup, hold, recovery and removal checks
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
