import os
import re
import shutil
import subprocess
import sys

# the first candidate's lower-limit sum; only its sign is read, and the mutation test's survivor inverts a bit
# of its partial sum
LINE = "assign lead_below = carry_save_sum({4'd0, period[26:1]}, ~{2'd0, phase}, 30'h0001f801);"
SPLIT = """wire [29:0] below_a = {{4'd0, period[26:1]}};
    wire [29:0] below_b = ~{{2'd0, phase}};
    wire [29:0] below_c = 30'h0001f801;
    assign lead_below = ((below_a ^ below_b ^ below_c) ^ 30'h{flip:07x}) + {{(below_a[28:0] & below_b[28:0]) | (below_a[28:0] & below_c[28:0]) | (below_b[28:0] & below_c[28:0]), 1'b0}};"""

# registers are paired by name and proved by induction, so the outputs agree from any state and for all inputs
SCRIPT = """read_verilog -sv {gold} {gate}
chparam -set EDGE_SLOTS 2 gold gate
prep
async2sync
opt_clean -purge
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1 -undef
equiv_induct -undef
equiv_status
"""


def prove(work, name, source, flip):
    gold = os.path.join(work, "gold.v")
    gate = os.path.join(work, f"{name}.v")
    with open(gold, "w") as out:
        out.write(source.replace("module phase_detect", "module gold", 1))
    with open(gate, "w") as out:
        out.write(source.replace("module phase_detect", "module gate", 1).replace(LINE, SPLIT.format(flip=flip)))
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as out:
        out.write(SCRIPT.format(gold=gold, gate=gate))
    log = os.path.join(work, f"{name}.log")
    try:
        subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                       timeout=600)
    except subprocess.TimeoutExpired:
        return None, "no verdict within 600 s"
    text = open(log).read() if os.path.isfile(log) else ""
    if re.search(r"Equivalence successfully proven!", text):
        return True, "proved equal"
    unproven = re.search(r"Found a total of (\d+) unproven \$equiv cells", text)
    if unproven:
        first = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold", text)
        return False, f"{unproven.group(1)} paired signals not proved equal, such as {first.group(1) if first else 'none named'}"
    return None, f"no verdict in {log}"


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: check_lead_limit.py RTL_DIR WORK_DIR [BIT]")
        return 2
    rtl, work = sys.argv[1:3]
    bit = int(sys.argv[3]) if len(sys.argv) == 4 else 11
    path = os.path.join(rtl, "phase_detect.v")
    if not os.path.isfile(path):
        print(f"FAIL inputs: missing file {path}")
        return 2
    if shutil.which("yosys") is None:
        print("FAIL inputs: no yosys")
        return 2
    source = open(path).read()
    if source.count(LINE) != 1:
        print(f"FAIL inputs: {path} does not hold the lower-limit sum once as written here")
        return 2
    os.makedirs(work, exist_ok=True)

    # the sum split into its carry-save terms must equal the RTL before a bit of it is inverted
    same, detail = prove(work, "split", source, 0)
    print(f"split sum, no bit inverted: {detail}")
    if same is not True:
        print("FAIL lead limit: the split sum does not stand for the RTL's")
        return 2
    equal, detail = prove(work, "inverted", source, 1 << bit)
    print(f"split sum, bit {bit} inverted: {detail}")
    if equal is None:
        print(f"FAIL lead limit bit {bit}: {detail}")
        return 2
    if not equal:
        print(f"FAIL lead limit bit {bit}: not proved to leave the phase detector unchanged")
        return 1
    print(f"PASS lead limit bit {bit}: the phase detector's outputs and registers are unchanged for every input and state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
