import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = {"cdr_quad": 8, "hornby_cdr": 36}
PROOF_SECONDS = 600

# every register state is free in a single-step proof, so a pass holds in any state, and an undefined bit fails it
SCRIPT = """read_liberty -lib {stdcell}
read_liberty -lib {sram}
read_slang {files} --top {level}
hierarchy -check -top {level}
proc
flatten
opt_clean
write_json {json}
sat -verify -prove scan_out {width}'b0 -enable_undef -set-def-inputs -show scan_out -timeout {seconds} -ignore_unknown_cells {level}/o:scan_out %ci*
"""


# a bit is named after its least nested wire other than the scan ports themselves
def signal_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name.split(".")[-1] == "scan_out":
            continue
        rank = (name.startswith("$"), name.count("."), len(name))
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


def listed(items, shown=4):
    text = ", ".join(items[:shown])
    return text + (f" and {len(items) - shown} more" if len(items) > shown else "")


def check_level(rtl, level, width, work, stdcell, sram):
    design_file = f"designs/{level}.json"
    if not os.path.isfile(design_file):
        return f"FAIL scan_out {level}: missing file {design_file}"
    files = [os.path.join(rtl, os.path.basename(path)) for path in json.load(open(design_file))["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return f"FAIL scan_out {level}: missing file {missing[0]}"

    netlist = os.path.join(os.path.abspath(work), f"{level}.json")
    log = os.path.join(work, f"{level}.log")
    for path in (netlist, log):
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(work, f"{level}.ys")
    with open(script, "w") as out:
        out.write(SCRIPT.format(stdcell=stdcell, sram=sram, level=level, width=width, json=netlist,
                                seconds=PROOF_SECONDS, files=" ".join(os.path.abspath(path) for path in files)))
    try:
        run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                             timeout=PROOF_SECONDS + 300)
    except subprocess.TimeoutExpired:
        return f"FAIL scan_out {level}: yosys did not finish in {PROOF_SECONDS + 300} s"
    text = open(log).read() if os.path.isfile(log) else ""

    # drivers of the port bits, for the report only
    if not os.path.isfile(netlist):
        error = (run.stderr.strip() or run.stdout.strip() or "no log").splitlines()[-1]
        return f"FAIL scan_out {level}: yosys exit {run.returncode} before the netlist, {error}"
    module = json.load(open(netlist))["modules"].get(level)
    if module is None or "scan_out" not in module["ports"]:
        return f"FAIL scan_out {level}: no {level} with a scan_out port in {netlist}"
    bits = module["ports"]["scan_out"]["bits"]
    if len(bits) != width:
        return f"FAIL scan_out {level}: {len(bits)} bits, where the port has {width}"
    names = signal_names(module)
    drivers = {}
    for cell in module["cells"].values():
        for port, connection in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in connection:
                    drivers[bit] = cell["type"]
    constants = {"1": "tied to 1", "x": "undefined", "z": "undriven"}
    driven = [f"bit {index} {constants[bit] if bit in constants else 'on ' + names.get(bit, str(bit))}"
              + (f" ({drivers[bit]})" if bit in drivers else "") for index, bit in enumerate(bits) if bit != "0"]

    # only a finished proof passes, and a model, a time-out or an error fails
    cells = re.search(r"Imported (\d+) cells to SAT database", text)
    if "SAT proof finished - no model found: SUCCESS!" in text and run.returncode == 0 and cells:
        return f"PASS scan_out {level}: {width} of {width} bits proved 0 for every input and register state " \
               f"({cells.group(1)} cells in the cone)"
    if "SAT proof finished - model found: FAIL!" in text:
        shown = re.search(r"^\s*\\scan_out\s+\S+\s+\S+\s+([01x]+)\s*$", text, re.M)
        values = shown.group(1)[::-1] if shown else ""
        wrong = [f"{index} at {value}" for index, value in enumerate(values) if value != "0"]
        found = f"counterexample with bit{'s' if len(wrong) > 1 else ''} {listed(wrong)}" if wrong else "a counterexample"
        return f"FAIL scan_out {level}: proof failed, {found}; {listed(driven) or 'no bit driven other than 0'}"
    if "TIMEOUT" in text:
        return f"FAIL scan_out {level}: proof undecided after {PROOF_SECONDS} s"
    error = (run.stderr.strip() or run.stdout.strip() or "no result line").splitlines()[-1]
    return f"FAIL scan_out {level}: yosys exit {run.returncode} without a proof result, {error}"


def main():
    if len(sys.argv) != 3:
        print("usage: check_scan_tieoff.py RTL_DIR WORK_DIR")
        return 2
    rtl, work = sys.argv[1:3]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    stdcell = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
    for path in (stdcell, sram):
        if not os.path.isfile(path):
            print(f"FAIL inputs: missing file {path}")
            return 2
    if shutil.which("yosys") is None:
        print("FAIL inputs: no yosys")
        return 2
    os.makedirs(work, exist_ok=True)

    lines = [check_level(rtl, level, width, work, stdcell, sram) for level, width in LEVELS.items()]
    for line in lines:
        print(line)
    failures = sum(1 for line in lines if line.startswith("FAIL"))
    if failures:
        print(f"FAIL scan tie-off: {failures} of {len(lines)} levels")
        return 1
    print("PASS scan tie-off: every scan_out bit of cdr_quad and hornby_cdr is constant 0 in the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
