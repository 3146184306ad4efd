import json
import os
import re
import shutil
import subprocess
import sys

SCRIPT = """read_liberty -lib {stdcell}
read_liberty -lib {sram}
read_verilog -sv {files}
hierarchy -check -top cdr_quad
proc
flatten
cd cdr_quad
delete -input w:test_mode
connect -set test_mode 1'b0
cd ..
opt_expr -mux_undef
opt_clean
write_json {json}
"""


# a bit is named after its least nested wire, so a flop is known by its own register's name
def signal_names(module):
    names = {}
    for name, net in module["netnames"].items():
        rank = (name.startswith("$"), name.count("."), len(name))
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


# a generated cell is named by its instance path and its source line
def cell_label(name, cell):
    if not name.startswith("$"):
        return name
    scope = re.match(r"\$flatten\\(.*?)\.\$", name)
    source = cell.get("attributes", {}).get("src", "").split("|")[0]
    file, _, position = source.rpartition(":")
    where = f" ({os.path.basename(file)}:{position.split('.')[0]})" if file else ""
    return f"{scope.group(1) + ' ' if scope else ''}{cell['type']}{where}"


def listed(items, shown=4):
    text = ", ".join(items[:shown])
    return text + (f" and {len(items) - shown} more" if len(items) > shown else "")


def main():
    if len(sys.argv) != 4:
        print("usage: check_reset_fanout.py RTL_DIR cdr_quad WORK_DIR")
        return 2
    rtl, level, work = sys.argv[1:4]
    if level != "cdr_quad":
        print(f"FAIL inputs: rst_n and the reset pipeline are the partition's, not {level}'s")
        return 2
    design_file = f"designs/{level}.json"
    if not os.path.isfile(design_file):
        print(f"FAIL inputs: missing file {design_file}")
        return 2
    files = [os.path.join(rtl, os.path.basename(path)) for path in json.load(open(design_file))["files"]]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    stdcell = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
    for path in [stdcell, sram] + files:
        if not os.path.isfile(path):
            print(f"FAIL inputs: missing file {path}")
            return 2
    if shutil.which("yosys") is None:
        print("FAIL inputs: no yosys")
        return 2
    os.makedirs(work, exist_ok=True)

    netlist = os.path.join(os.path.abspath(work), "reset_fanout.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(work, "reset_fanout.ys")
    with open(script, "w") as out:
        out.write(SCRIPT.format(stdcell=stdcell, sram=sram, json=netlist,
                                files=" ".join(os.path.abspath(path) for path in files)))
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "reset_fanout.log"), "-s", script],
                         capture_output=True, text=True, timeout=900)
    if run.returncode != 0 or not os.path.isfile(netlist):
        error = (run.stderr.strip() or run.stdout.strip()).splitlines()[-1:]
        print(f"FAIL yosys: exit {run.returncode}, {error}")
        return 2

    module = json.load(open(netlist))["modules"].get(level)
    if module is None or "rst_n" not in module["ports"] or "clk_core" not in module["ports"]:
        print(f"FAIL netlist: no {level} with rst_n and clk_core in {netlist}")
        return 2
    if "test_mode" in module["ports"]:
        print("FAIL netlist: test_mode is still a port, so it was not fixed at 0")
        return 2
    reset = module["ports"]["rst_n"]["bits"][0]
    clock = module["ports"]["clk_core"]["bits"][0]
    names = signal_names(module)

    # every input pin and output port on the reset net
    pipeline = []
    others = []
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output" or reset not in bits:
                continue
            if cell["type"] == "$adff" and port == "ARST" and int(cell["parameters"]["ARST_POLARITY"], 2) == 0:
                pipeline.append(cell)
            else:
                others.append(f"{cell_label(name, cell)} pin {port}")
    for name, port in module["ports"].items():
        if port["direction"] == "output" and reset in port["bits"]:
            others.append(f"output port {name}")

    # a flop is known by the register that holds exactly its cell's outputs
    for cell in pipeline:
        outputs = cell["connections"]["Q"]
        for name, net in module["netnames"].items():
            if net["bits"] == outputs and not name.startswith("$"):
                for index, bit in enumerate(outputs):
                    names[bit] = name if len(outputs) == 1 else f"{name}[{index}]"
                break

    failures = 0
    flop_names = [names.get(bit, str(bit)) for cell in pipeline for bit in cell["connections"]["Q"]]
    faults = []
    if others:
        faults.append(f"{len(others)} {'pin' if len(others) == 1 else 'pins'} other than asynchronous resets "
                      f"({listed(sorted(others))})")
    if len(flop_names) != 2:
        faults.append(f"{len(flop_names)} flops, where the pipeline has 2 ({listed(flop_names) or 'none'})")
    if faults:
        failures += 1
        print(f"FAIL rst_n fanout: {' and '.join(faults)}")
    else:
        print(f"PASS rst_n fanout: only the active-low asynchronous resets of {' and '.join(flop_names)}")

    # the first stage loads 1 and the second the first, both on clk_core and both cleared by the reset
    stages = {}
    for cell in pipeline:
        params = cell["parameters"]
        value = params["ARST_VALUE"]
        clock_ok = cell["connections"]["CLK"] == [clock] * len(cell["connections"]["CLK"]) \
            and int(params["CLK_POLARITY"], 2) == 1
        for index, (data, output) in enumerate(zip(cell["connections"]["D"], cell["connections"]["Q"])):
            cleared = value[len(value) - 1 - index] == "0"
            stages[output] = (data, clock_ok and cleared)
    first = [q for q, (d, ok) in stages.items() if d == "1" and ok]
    second = [q for q, (d, ok) in stages.items() if len(first) == 1 and d == first[0] and ok]
    if len(stages) == 2 and len(first) == 1 and len(second) == 1:
        print(f"PASS reset pipeline: {names.get(first[0])} loads 1 and {names.get(second[0])} loads "
              f"{names.get(first[0])}, on the rising edge of clk_core, both cleared by rst_n")
    else:
        failures += 1
        print(f"FAIL reset pipeline: the flops on rst_n ({listed(flop_names) or 'none'}) are not two stages "
              f"that load 1 and then the first stage on clk_core")

    if failures:
        print(f"FAIL reset fanout {level}: {failures} of 2 items with test_mode at 0")
        return 1
    print(f"PASS reset fanout {level}: with test_mode at 0, rst_n reaches only the two-flop reset pipeline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
