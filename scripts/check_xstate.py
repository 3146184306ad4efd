import glob
import os
import re
import shutil
import subprocess
import sys

SIGNALS = ["cmd_ready", "sts_valid", "rec_count", "rec_lock"] + \
    [f"u_quad{q}.{name}" for q in range(4) for name in ("cfg_rvalid", "hs_valid")]

# after reset every lane is disabled, so its datapath clock is gated; the second phase enables the even
# lanes and leaves the odd ones gated, with random samples on every lane
TESTBENCH = """`timescale 1ns/10ps
module xstate_tb;
  reg clk_core = 0;
  reg clk_ctrl = 0;
  always #3.75 clk_core = !clk_core;
  always #5 clk_ctrl = !clk_ctrl;
  reg rst_core_n = 0;
  reg rst_ctrl_n = 0;
  reg [255:0] smp_data = 0;
  reg [31:0] cmd_data = 0;
  reg cmd_valid = 0;
  reg sts_ready = 1;
  wire [63:0] rec_bits;
  wire [47:0] rec_count;
  wire [15:0] rec_lock;
  wire [31:0] sts_data;
  wire cmd_ready;
  wire sts_valid;
  wire [35:0] scan_out;
  integer phase = 0;
  integer lane;
  integer wait_cycles;

  hornby_cdr dut (.clk_core(clk_core), .clk_ctrl(clk_ctrl), .rst_core_n(rst_core_n), .rst_ctrl_n(rst_ctrl_n),
    .smp_data(smp_data), .rec_bits(rec_bits), .rec_count(rec_count), .rec_lock(rec_lock), .cmd_data(cmd_data),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .sts_data(sts_data), .sts_valid(sts_valid),
    .sts_ready(sts_ready), .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'b0), .scan_out(scan_out));

SAMPLES

  always @(negedge clk_core)
    if (phase == 2)
      smp_data <= {$random, $random, $random, $random, $random, $random, $random, $random};

  task send(input [31:0] word);
    begin
      @(negedge clk_ctrl);
      cmd_data = word;
      cmd_valid = 1;
      wait_cycles = 0;
      @(posedge clk_ctrl);
      while (cmd_ready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk_ctrl);
      end
      if (wait_cycles == 200)
        $display("STALL %h", word);
      @(negedge clk_ctrl);
      cmd_valid = 0;
    end
  endtask

  initial begin
    repeat (10) @(posedge clk_ctrl);
    rst_ctrl_n = 1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1;
    phase = 1;
    repeat (300) @(posedge clk_core);
    phase = 2;
    for (lane = 0; lane < 16; lane = lane + 2) begin
      send(32'hA5100000 | (lane << 16));
      send(32'h00000001);
    end
    send(32'hA5270000);
    repeat (400) @(posedge clk_core);
    $display("GATES %b", {GATE_LIST});
    $display("DONE");
    $finish;
  end
endmodule
"""


def main():
    if len(sys.argv) != 4:
        print("usage: check_xstate.py RTL_DIR hornby_cdr WORK_DIR")
        return 2
    rtl, level, work = sys.argv[1:4]
    if level != "hornby_cdr":
        print(f"FAIL inputs: the control outputs are the top's, not {level}'s")
        return 2
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources = sorted(glob.glob(os.path.join(rtl, "*.v")))
    for path in models + [os.path.join(rtl, "hornby_cdr.v")]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: missing file {path}")
            return 2
    if shutil.which("iverilog") is None:
        print("FAIL inputs: no iverilog")
        return 2
    os.makedirs(work, exist_ok=True)

    # each signal is sampled on its own clock's rising edge in both phases
    samples = []
    for signal in SIGNALS:
        clock = "clk_ctrl" if signal in ("cmd_ready", "sts_valid") else "clk_core"
        samples.append(f"  always @(posedge {clock}) if (phase > 0) "
                       f"$display(\"SAMPLE %0d {signal} %b\", phase, dut.{signal});")
    gates = ", ".join(f"dut.u_quad{n // 4}.g_lane[{n % 4}].u_lane.u_gate.enable" for n in reversed(range(16)))
    with open(os.path.join(work, "tb.v"), "w") as out:
        out.write(TESTBENCH.replace("SAMPLES", "\n".join(samples)).replace("GATE_LIST", gates))

    compile_step = subprocess.run(["iverilog", "-g2005", "-o", "sim.vvp", "-s", "xstate_tb", "tb.v"]
                                  + [os.path.abspath(p) for p in models + sources],
                                  cwd=work, capture_output=True, text=True, timeout=600)
    if compile_step.returncode != 0:
        print(f"FAIL compile: {compile_step.stderr.strip().splitlines()[-1:]}")
        return 2
    run = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=work, capture_output=True, text=True, timeout=1800)
    counts = {}
    stalls = []
    gates = None
    for line in run.stdout.splitlines():
        found = re.fullmatch(r"SAMPLE (\d) (\S+) ([01xzXZ]+)", line)
        if found:
            key = (int(found.group(1)), found.group(2))
            total, unknown = counts.get(key, (0, 0))
            counts[key] = (total + 1, unknown + (1 if re.search("[xzXZ]", found.group(3)) else 0))
        elif line.startswith("STALL"):
            stalls.append(line.split()[1])
        elif line.startswith("GATES"):
            gates = line.split()[1]
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(f"FAIL simulation: vvp exit {run.returncode}, no end of run")
        return 2

    failures = 0
    for phase, label in ((1, "all lanes gated"), (2, "even lanes running, odd lanes gated")):
        for signal in SIGNALS:
            total, unknown = counts.get((phase, signal), (0, 0))
            ok = total > 0 and unknown == 0
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {signal} ({label}): {unknown} of {total} samples unknown")
    ok = gates == "01" * 8
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} lane clock gates: enables {gates} for lanes 15 to 0, expected {'01' * 8}")
    print(f"{'PASS' if not stalls else 'FAIL'} command stream: {len(stalls)} words not taken {stalls[:4]}")
    failures += bool(stalls)
    print(f"{'FAIL' if failures else 'PASS'} four-state {level}: {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
