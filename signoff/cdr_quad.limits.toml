# Lane partition (four lanes, four histogram SRAMs), placed four times at the top.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # planned size: 16,000 first estimated, about 31,400 at the first synthesis with two edge slots

[limits]
ir_drop_pct = 1.5                  # half of the 3% budget per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# outline fixed at RTL freeze: 2,891.04 x 388.24 um, the smallest on the 15.12 um pitch grid at or below
# 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1123000
