# Top level: rate search engine, command and status interface, four lane partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # planned size of the top's own logic: 12,000 first estimated, about 15,200 at the first synthesis

[limits]
ir_drop_pct = 1.5                  # half of the 3% budget per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5                 # clock-domain crossings and asynchronous inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# command and status streams, south edge, on clk_ctrl
[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

# samples (west) and recovered bits (east) on clk_core, and every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# full rescan of all 16 lanes, from the workload run
[[goal]]
figure = "bench_rescan_cycles"
max = 8000

# sample word to recovered bits, worst over every run that prints it
[[goal]]
figure = "bench_max_output_latency_cycles"
max = 8

# outline fixed at RTL freeze: four partition strips and a column at 56% starting utilization, twice as wide
# as tall (3,337.92 x 1,666.98 um at freeze)
[[goal]]
figure = "die_area_um2"
max = 5600000
