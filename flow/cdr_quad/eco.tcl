# slew and capacitance, then setup by resizing only and hold at the fast corner, on extracted parasitics,
# which the stages before routing only estimated; after routing the worst paths were single-strength
# buffers of high-fanout nets, 0.6 to 0.9 ns each
repair_design
remove_diode_fanout_buffers $masters

# buffer removal and cloning build a net's tree from the global routes, which stopped the repair with
# RSZ-0074 where a net's guides missed a pin
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose
