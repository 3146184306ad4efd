import os
import random
import re
import shutil
import subprocess
import sys

PERIOD_NS = 40
CLOCKS = {"cdr_quad": ["clk_core"], "hornby_cdr": ["clk_core", "clk_ctrl"]}
RESETS = {"cdr_quad": ["rst_n"], "hornby_cdr": ["rst_core_n", "rst_ctrl_n"]}
# the top's chains 0 to 31 run through the partitions, whose own run covers them
OWN_CHAINS = {"cdr_quad": range(0, 8), "hornby_cdr": range(32, 36)}

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def chain_lengths(path):
    lengths = {}
    with open(path) as lines:
        for line in lines:
            found = re.match(r"chain (\d+) (\S+) (\d+) flops ", line)
            if not found:
                raise RuntimeError(f"unparsed line in {path}: {line.strip()}")
            lengths[int(found.group(1))] = int(found.group(3))
    return lengths


def lef_stubs(paths):
    # black boxes with the ports of their LEF, outputs left floating
    stubs = []
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            buses = {}
            for pin, direction in re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S):
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                name, _, bit = pin.partition("[")
                width = int(bit.rstrip("]")) + 1 if bit else 0
                old = buses.get(name, (direction, 0))
                buses[name] = (direction, max(old[1], width))
            ports = [f"{d.lower()} {f'[{w - 1}:0] ' if w else ''}{n};" for n, (d, w) in buses.items()]
            stubs.append(f"module {macro}({', '.join(buses)});\n  " + "\n  ".join(ports) + "\nendmodule\n")
    return "\n".join(stubs)


def testbench(level, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for clock in CLOCKS[level]:
        # rising edges at whole periods, inputs change on the falling edge
        lines.append(f"  reg {clock} = 1;")
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = !{clock};")
    for reset in RESETS[level]:
        lines.append(f"  reg {reset} = 1;")
    width = max(OWN_CHAINS[level]) + 1
    lines += [f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;",
              "  reg scan_en = 1;", "  reg test_mode = 1;",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;"]
    ports = CLOCKS[level] + RESETS[level] + ["scan_en", "test_mode", "scan_in", "scan_out"]
    lines.append(f"  {level} dut ({', '.join(f'.{p}({p})' for p in ports)});")
    lines += ["  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{PERIOD_NS // 2} scan_in = pattern[cycle];",
              f"      #{PERIOD_NS // 2 - 1} $display(\"%0d %b %b\", cycle, scan_in, scan_out);",
              "      #1;",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 5 or sys.argv[2] not in CLOCKS:
        print("usage: check_scan_shift.py NETLIST cdr_quad|hornby_cdr CHAIN_REPORT WORK_DIR [BLACK_BOX_LEF...]")
        return 2
    netlist, level, chain_report, work = sys.argv[1:5]
    lefs = sys.argv[5:]
    models = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    for path in [netlist, chain_report, models + "/sg13g2_stdcell.v"] + lefs:
        if not os.path.exists(path):
            report(False, "inputs", f"missing file {path}")
            return 2
    if shutil.which("iverilog") is None:
        report(False, "inputs", "no iverilog")
        return 2
    try:
        lengths = chain_lengths(chain_report)
    except (OSError, RuntimeError) as error:
        report(False, "inputs", str(error))
        return 2
    chains = list(OWN_CHAINS[level])
    missing = [c for c in chains if c not in lengths]
    if missing:
        report(False, "chain report", f"no entry for chains {missing}")
        return 1
    os.makedirs(work, exist_ok=True)

    # the kit's registers get a Q delay, or bits behind zero-delay clock buffers race through
    text = open(models + "/sg13g2_stdcell.v").read()
    text, delayed = re.subn(r"buf \((Q(_N)?), (int_fwire_IQN?)\)", r"buf #0.1 (\1, \3)", text)
    if not delayed:
        report(False, "inputs", "no register output found in the kit's models to delay")
        return 2
    with open(os.path.join(work, "cells.v"), "w") as out:
        out.write(text)
    with open(os.path.join(work, "black_boxes.v"), "w") as out:
        out.write(lef_stubs(lefs))

    # an independent random stream on each chain, so a swapped or merged chain shows too
    cycles = 2 * max(lengths[c] for c in chains) + 40
    width = max(chains) + 1
    stream = random.Random(7)
    rows = [[stream.randint(0, 1) if bit in chains else 0 for bit in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as out:
        for row in rows:
            out.write("".join(str(b) for b in reversed(row)) + "\n")
    with open(os.path.join(work, "tb.v"), "w") as out:
        out.write(testbench(level, chains, cycles))

    compile_step = subprocess.run(
        ["iverilog", "-g2005", "-o", "sim.vvp", "-s", "scan_shift_tb", "tb.v", "black_boxes.v", "cells.v",
         models + "/sg13g2_udp.v", os.path.abspath(netlist)],
        cwd=work, capture_output=True, text=True, timeout=1800)
    if compile_step.returncode != 0:
        report(False, "compile", compile_step.stderr.strip().splitlines()[-1] if compile_step.stderr else "iverilog failed")
        return 2
    run = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=work, capture_output=True, text=True, timeout=3600)
    observed = []
    for line in run.stdout.splitlines():
        found = re.fullmatch(r"(\d+) ([01xz]+) ([01xz]+)", line)
        if found:
            observed.append(found.group(3)[::-1])
    if run.returncode != 0 or len(observed) != cycles:
        report(False, "simulation", f"{len(observed)} of {cycles} cycles, vvp exit {run.returncode}")
        return 2

    # each chain's delay is the shift at which scan_out repeats scan_in exactly
    for chain in chains:
        sent = [row[chain] for row in rows]
        seen = [o[chain] for o in observed]
        measured = None
        for delay in range(1, cycles // 2 + 1):
            if all(seen[t] == str(sent[t - delay]) for t in range(delay, cycles)):
                measured = delay
                break
        unknown = sum(1 for value in seen[lengths[chain]:] if value not in "01")
        ok = measured == lengths[chain] and unknown == 0
        report(ok, f"chain {chain}", f"{lengths[chain]} flops in the report, shift measured "
               f"{measured if measured else 'none'}, {unknown} unknown bits after fill, {cycles} cycles")

    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", open(netlist).read(), re.M))
    total = sum(lengths[c] for c in chains)
    report(flops == total, "chain coverage", f"{total} flops on the chains, {flops} scan flops in the netlist")
    print(f"{'FAIL' if failures else 'PASS'} scan shift {level}: {len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
