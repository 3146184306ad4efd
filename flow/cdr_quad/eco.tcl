# slew and capacitance, then setup and hold at the fast corner, on extracted parasitics, which the stages
# before routing only estimated; pin swaps took the routed second pass from -1.412 to -0.928 ns where
# resizing alone reached -1.356, and buffers are held to 2% so that the reroute stays small
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_buffer_percent 2 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
