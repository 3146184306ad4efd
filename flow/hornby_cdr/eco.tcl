# slew and capacitance on the long nets between the strips and the column, then hold,
# both on extracted parasitics, which the stages before routing only estimated
repair_design
repair_timing -hold -hold_margin 0.05 -verbose
