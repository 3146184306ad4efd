# slew and capacitance, then setup by resizing only and hold at the fast corner, on extracted parasitics,
# which the stages before routing only estimated; after routing the worst paths were single-strength
# buffers of high-fanout nets, 0.6 to 0.9 ns each
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose
