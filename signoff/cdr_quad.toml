include = "signoff/cdr_quad.limits.toml"
design = "designs/cdr_quad.json"

[files]
synth = "build/cdr_quad/1_synth.v"
odb = "build/cdr_quad/final.odb"
gds = "build/cdr_quad/final.gds"

[timing]
max_delay_ns = 7.5                 # the partition's reset input

# port budgets, derived from the top's in the specification's section on port budgets
[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.0, 3.1]              # 2.8 ns at the top's west edge, plus its port buffer
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["rec_bits*", "rec_count*", "rec_lock*"]
modes = ["func"]
output_ns = [0.0, 4.5]             # 3.4 ns at the top's east edge, plus the crossing of the top's column
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]              # cfg_, hs_ and scan, registered at both ends
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[mode]]
name = "func"
sdc = ["constraints/cdr_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_quad.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the synchronized core reset from the top, asserted asynchronously and released through the partition's two-flop pipeline"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no lane register has bits above 27, so these read data bits are always 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable lane register has bits above 26 (PERIOD, the widest, is 27 bits), so write data bits 27 to 31 are never read; the bus keeps the interface's 32 bits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every register to a scan flop with its scan data tied low, and the chains are stitched after placement, so scan_out is tied low in the RTL and in the synthesized netlist"

[power]
workload = "test=workload"
# the partition's share of the drop is 16.2 mV at the slow corner's 1.08 V
corner = "slow_1p08V_125C"
