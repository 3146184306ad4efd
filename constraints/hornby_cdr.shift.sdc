source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctrl]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# scan_en and test_mode are held high while the chains shift, so capture paths are not timed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while the chains shift, and test_mode bypasses the reset synchronizers and the
# partitions' reset pipelines, so no reset path exists in this mode
set_case_analysis 1 [get_ports {rst_core_n rst_ctrl_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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
set_input_delay {*}$core -max 20.0 [get_ports {smp_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data*}]

# recovered bits, east edge
set recovered [get_ports {rec_bits* rec_count* rec_lock*}]
set_output_delay {*}$core -max 20.0 $recovered
set_output_delay {*}$core -min 0.0 $recovered

# command and status streams, south edge
set stream_inputs [get_ports {cmd_data* cmd_valid sts_ready}]
set_input_delay {*}$ctrl -max 20.0 $stream_inputs
set_input_delay {*}$ctrl -min 0.0 $stream_inputs
set stream_outputs [get_ports {cmd_ready sts_data* sts_valid}]
set_output_delay {*}$ctrl -max 20.0 $stream_outputs
set_output_delay {*}$ctrl -min 0.0 $stream_outputs

# scan chains, south edge
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 20.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 20.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ctrl -max 20.0 [get_ports {scan_in[35]}]
set_input_delay {*}$ctrl -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$ctrl -max 20.0 [get_ports {scan_out[35]}]
set_output_delay {*}$ctrl -min 0.0 [get_ports {scan_out[35]}]

# resets
# held inactive in this mode, with the same budget as the other ports
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$ctrl -max 20.0 $resets
set_input_delay {*}$ctrl -min 0.0 $resets

# clock-domain crossings
# the two clocks stay asynchronous while shifting. No chain crosses between them, and the functional crossings keep the bound of one core period that they have in functional mode
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
