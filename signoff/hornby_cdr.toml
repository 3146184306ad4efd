# the power feed points are written by make power-sources
include = ["signoff/hornby_cdr.limits.toml", "signoff/hornby_cdr.sources.toml"]
design = "designs/hornby_cdr.json"
# the top's deck runs read four partitions' layouts as well
patience = 3

[files]
synth = "build/hornby_cdr/1_synth.v"
odb = "build/hornby_cdr/final.odb"
gds = "build/hornby_cdr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hornby_cdr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornby_cdr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "cdr_quad"
lef = "build/cdr_quad/cdr_quad.lef"
gds = "build/cdr_quad/final.gds"
lib = { slow = "build/cdr_quad/cdr_quad_slow.lib", typical = "build/cdr_quad/cdr_quad_typ.lib", fast = "build/cdr_quad/cdr_quad_fast.lib" }

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_handshake.u_core_request_sync.meta*"]
modes = ["func"]
reason = "the core reset pin is also sampled on clk_ctrl through a two-flop synchronizer, whose output closes the stream ports before the core domain is reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
gated_by = ["u_handshake.core_masked*"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each clock domain. The core reset synchronizer's input is rst_core_n, or 1 while the control side's core_masked flag is set and test_mode is low"

# command and status FIFOs, and the reset handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray*", "u_cmd_fifo.wr_binary*", "u_cmd_fifo.rd_gray*", "u_cmd_fifo.rd_binary*",
        "u_sts_fifo.wr_gray*", "u_sts_fifo.wr_binary*", "u_sts_fifo.rd_gray*", "u_sts_fifo.rd_binary*"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit through its own synchronizer. The top Gray bit equals the binary counter's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.core_idle*", "u_handshake.ctrl_ok*"]
reason = "reset handshake flags, held for many cycles of either clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_handshake.core_masked*"]
modes = ["func"]
reason = "the control side masks the core reset pin while its ports may be open, and lowers the mask at the edge that closes them, so that the pin then asserts the core reset synchronizer asynchronously. The synchronizer releases on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["sent_toggle*"]
reason = "RESCAN_DONE departure toggle, changed on clk_ctrl when a RESCAN_DONE data word leaves sts_data and then held, because the core side queues the next one only after it has seen the change. It crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.memory", "u_sts_fifo.memory"]
reason = "FIFO words, written before the write pointer that announces them and read only while the synchronized write pointer shows them present"

# partition read data
[[crossing]]
scheme = "static"
from = ["u_quad*.cfg_rdata"]
reason = "no lane register has bits above 27, so the partition ties its read data bits 31 to 28 to 0 and its timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every register to a scan flop with its scan data tied low, and the chains are stitched after placement, so scan_out is tied low in the RTL and in the synthesized netlist"

[power]
workload = "test=workload"
# the top's share of the drop is 16.2 mV at the slow corner's 1.08 V
corner = "slow_1p08V_125C"

# worst seed error of the testbench's slow channels at k = 7, from its search run
[[goal]]
figure = "bench_slow_seed_error_pct"
max = 1.0
