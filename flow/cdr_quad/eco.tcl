# slew and capacitance, then hold at the fast corner, on extracted parasitics, which the stages
# before routing only estimated
repair_design
repair_timing -hold -hold_margin 0.05 -verbose
