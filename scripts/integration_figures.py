import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import combined_drop

PARTITION = "cdr_quad"
TOP = "hornby_cdr"
LEVELS = (PARTITION, TOP)
# the delivered top of release 1.4 is the search ECO's, built in its own folder and signed off under its own name
ECO_TOP = "hornby_cdr_eco"
RUNS = {PARTITION: PARTITION, TOP: TOP}
RESETS = {PARTITION: ["rst_n"], TOP: ["rst_core_n", "rst_ctrl_n"]}
PORT_GROUPS = [
    ("smp_data, in", ["smp_data"], "in"),
    ("rec_bits, rec_count, rec_lock, out", ["rec_bits", "rec_count", "rec_lock"], "out"),
    ("cfg_*, hs_*, in and out", ["cfg_", "hs_"], "both"),
    ("scan_in, scan_en, test_mode, in", ["scan_in", "scan_en", "test_mode"], "in"),
    ("scan_out, out", ["scan_out"], "out"),
    ("cmd_*, sts_*, in and out, on clk_ctrl", ["cmd_", "sts_"], "both"),
]
BUDGET_COLUMNS = {TOP: "Top, at the die edge", PARTITION: "Partition, at its pins"}
SLACK_COLUMNS = {PARTITION: "Slack at the partition pins", TOP: "Slack at the top's ports"}
ROLES = ("slow", "typ", "fast")

printed = []
failures = []


class Missing(Exception):
    pass


def emit(table, row, column, value):
    printed.append(table)
    print(f"{table} | {row} | {column} | {value}")


def number(value, decimals):
    return f"{value:,.{decimals}f}"


def slack(value):
    return f"{value:+.3f} ns"


def bus(name):
    return name.split("[")[0]


def read(build, *parts):
    path = os.path.join(build, *parts)
    if not os.path.isfile(path):
        raise Missing(f"{os.path.join(*parts)}: missing")
    with open(path, errors="replace") as source:
        text = source.read()
    if not text.strip():
        raise Missing(f"{os.path.join(*parts)}: empty")
    return text


def find(pattern, text, what, flags=re.M):
    found = re.search(pattern, text, flags)
    if not found:
        raise Missing(f"{what}: no line matching '{pattern}'")
    return found


def open_database(build, level):
    path = os.path.join(build, RUNS[level], "final.odb")
    if not os.path.isfile(path):
        raise Missing(f"{RUNS[level]}/final.odb: missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Missing(f"{RUNS[level]}/final.odb: no block")
    return db, db.getChip().getBlock()


# the project's own checks name their report after the level, and after the ECO's folder for the ECO'd top
def own_check(build, name, level=None):
    if level is None:
        stem = name if RUNS[TOP] == TOP else f"{name}-{RUNS[TOP]}"
    else:
        stem = f"{name}-{RUNS[level]}"
    return read(build, "checks", f"{stem}.txt"), f"checks/{stem}.txt"


def named(level):
    return "(?:" + "|".join(re.escape(name) for name in sorted({level, RUNS[level]})) + ")"


# sign-off reports

def signoff_report(build, level, where=None):
    where = where or os.path.join("signoff", RUNS[level], "report.json")
    try:
        report = json.loads(read(build, where))
    except json.JSONDecodeError as error:
        raise Missing(f"{where}: unparsable ({error})")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        raise Missing(f"{where}: no figures or checks")
    report["where"] = where
    return report


def figure_of(report, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise Missing(f"{report['where']}: no figure {key}")
    return value


def items_of(report, check):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict) or not entry.get("items"):
        raise Missing(f"{report['where']}: no items in check {check}")
    return entry["items"]


def item_of(report, check, name):
    for item in items_of(report, check):
        if item.get("name") == name:
            return item
    raise Missing(f"{report['where']}: no item {check}:{name}")


def leading(item, unit, report):
    found = re.match(rf"(-?[\d.]+) {unit}\b", item.get("text", ""))
    if not found:
        raise Missing(f"{report['where']}: item {item.get('name')} does not start with a figure in {unit}")
    return float(found.group(1))


def corners(build, level):
    where = os.path.join(build, "signoff", RUNS[level], "timing", "func")
    if not os.path.isdir(where):
        raise Missing(f"signoff/{RUNS[level]}/timing/func: missing")
    found = {}
    for name in sorted(os.listdir(where)):
        role = name.split("_")[0]
        if role in ROLES:
            found[role] = name
    absent = [role for role in ROLES if role not in found]
    if absent:
        raise Missing(f"signoff/{RUNS[level]}/timing/func: no corner for {', '.join(absent)}")
    return found


def timing_facts(build, level, corner):
    where = os.path.join("signoff", RUNS[level], "timing", "func", corner, "sta.tsv")
    rows = [line.rstrip("\n").split("\t") for line in read(build, where).splitlines()]
    if rows[-1] != ["end"]:
        raise Missing(f"{where}: truncated, no end row")
    facts = collections.defaultdict(list)
    for line, row in enumerate(rows, 1):
        if row[0] == "slack" and (len(row) < 7 or not re.fullmatch(r"-?\d+\.\d+", row[4])):
            raise Missing(f"{where}: unparsable slack row at line {line}")
        facts[row[0]].append(row)
    for kind in ("slack", "port", "sdc", "register", "reference"):
        if not facts[kind]:
            raise Missing(f"{where}: no {kind} rows")
    facts["where"] = where
    facts["ports"] = {row[1]: row[2] for row in facts["port"]}
    return facts


def in_group(port, prefixes):
    base = bus(port)
    return any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes)


# the run lists only the worst path of each endpoint, so a port path that is not the worst at its endpoint is not seen
def worst_port_path(facts, prefixes, direction, roles):
    worst = None
    for row in facts["slack"]:
        _, _, role, _, value, end, start = row[:7]
        if role not in roles:
            continue
        port = start if direction == "in" else end
        if port in facts["ports"] and in_group(port, prefixes):
            if worst is None or float(value) < worst[0]:
                worst = (float(value), port)
    return worst


def budgets(facts, prefixes, command):
    values = set()
    for row in facts["sdc"]:
        if row[1] == command and "-max" in row and in_group(row[-1].split(":", 1)[-1], prefixes):
            values.add(float(row[2]))
    return sorted(values)


def budget_text(values):
    return " and ".join(f"{value:.1f} ns" for value in values)


def port_budgets(build):
    table = "Port budgets and worst setup slack"
    facts = {}
    holds = {}
    for level in LEVELS:
        roles = corners(build, level)
        facts[level] = timing_facts(build, level, roles["slow"])
        holds[level] = timing_facts(build, level, roles["fast"])

    for label, prefixes, direction in PORT_GROUPS:
        for level in (TOP, PARTITION):
            level_facts = facts[level]
            if not any(in_group(port, prefixes) for port in level_facts["ports"]):
                continue
            inputs = budgets(level_facts, prefixes, "set_input_delay")
            outputs = budgets(level_facts, prefixes, "set_output_delay")
            if direction == "in" and inputs:
                text = budget_text(inputs)
            elif direction == "out" and outputs:
                text = budget_text(outputs)
            elif direction == "both" and inputs and outputs:
                text = f"{budget_text(inputs)} each way" if inputs == outputs else \
                    f"in {budget_text(inputs)}, out {budget_text(outputs)}"
            else:
                raise Missing(f"{level_facts['where']}: no maximum port delay for {label}")
            emit(table, label, BUDGET_COLUMNS[level], text)

        for level in LEVELS:
            level_facts = facts[level]
            if not any(in_group(port, prefixes) for port in level_facts["ports"]):
                continue
            ways = {"in": ["in"], "out": ["out"], "both": ["in", "out"]}[direction]
            cells = []
            for way in ways:
                worst = worst_port_path(level_facts, prefixes, way, ("setup",) if way == "in" else ("output setup",))
                if worst is None:
                    raise Missing(f"{level_facts['where']}: no setup path {way} of {label}")
                value, port = worst
                if direction == "both":
                    cells.append(f"{slack(value)} {way} ({bus(port)})" if level == PARTITION else f"{slack(value)} {way}")
                else:
                    cells.append(slack(value) + (f" ({port})" if value < 0 else ""))
            emit(table, label, SLACK_COLUMNS[level], ", ".join(cells))

    for level in (TOP, PARTITION):
        level_facts = facts[level]
        ports = RESETS[level]
        limit = [row for row in level_facts["sdc"] if row[1] == "set_max_delay" and "-from" in row
                 and any(f"ports:{port}" in row[row.index("-from") + 1].split() for port in ports)]
        unchecked = [row for row in level_facts["sdc"] if row[1] == "set_false_path" and "-hold" in row and "-from" in row
                     and any(f"ports:{port}" in row[row.index("-from") + 1].split() for port in ports)]
        if not limit:
            raise Missing(f"{level_facts['where']}: no set_max_delay from {', '.join(ports)}")
        source = "the pin" if level == TOP else ports[0]
        emit(table, "resets", BUDGET_COLUMNS[level],
             f"{float(limit[0][-1]):.1f} ns from {source}, {'no hold check' if unchecked else 'hold checked'}")
    for level in LEVELS:
        level_facts = facts[level]
        worst = worst_port_path(level_facts, RESETS[level], "in", ("recovery",))
        if worst is None:
            raise Missing(f"{level_facts['where']}: no recovery path from {', '.join(RESETS[level])}")
        emit(table, "resets", SLACK_COLUMNS[level], f"{slack(worst[0])} (recovery)")

    text = "Port budgets"
    top = facts[TOP]
    clocked = collections.defaultdict(set)
    for row in top["sdc"]:
        if row[1] == "set_input_delay" and "-max" in row and bus(row[-1].split(":", 1)[-1]) == "scan_in":
            clocked[row[row.index("-clock") + 1].split(":", 1)[-1]].add(row[-1].split("[")[-1].rstrip("]"))
    if not clocked:
        raise Missing(f"{top['where']}: no input delay on scan_in")
    for clock, bits in sorted(clocked.items()):
        listed = sorted(bits, key=int)
        emit(text, "scan bits", f"timed on {clock}", f"{len(listed)} bits, {listed[0]} to {listed[-1]}"
             if len(listed) > 2 else ", ".join(listed))
    for port in RESETS[TOP]:
        delays = [row for row in top["sdc"] if row[1] == "set_input_delay" and "-max" in row and row[-1] == f"ports:{port}"]
        if not delays:
            raise Missing(f"{top['where']}: no input delay on {port}")
        for row in delays:
            emit(text, port, "input delay", f"{float(row[2]):.1f} ns on {row[row.index('-clock') + 1].split(':', 1)[-1]}")

    for level in LEVELS:
        level_facts = holds[level]
        worst = None
        misses = 0
        for row in level_facts["slack"]:
            _, _, role, _, value, end, start = row[:7]
            if role not in ("hold", "output hold"):
                continue
            port = start if role == "hold" else end
            if port in level_facts["ports"]:
                misses += float(value) < 0
                if worst is None or float(value) < worst[0]:
                    worst = (float(value), port)
        if worst is None:
            raise Missing(f"{level_facts['where']}: no hold path at a port")
        emit(text, level, "worst hold of a port path at the fast corner", f"{slack(worst[0])} ({worst[1]})")
        emit(text, level, "port paths that miss hold at the fast corner", str(misses))


def clock_arrival(build, work):
    table = "Clock arrival in func"
    reports = {level: signoff_report(build, level) for level in LEVELS}
    roles = corners(build, TOP)
    header = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}

    for level, clock, row in ((TOP, "clk_core", "top's clk_core port registers, mean (worst offset)"),
                              (TOP, "clk_ctrl", "top's clk_ctrl port registers, mean (worst offset)"),
                              (PARTITION, "clk_core", "partition's port registers from its own pin, mean (worst offset)")):
        report = reports[level]
        for role in ROLES:
            corner = corners(build, level)[role]
            mean = figure_of(report, f"clock_arrival_{clock}_func_{corner}_ns")
            offset = leading(item_of(report, "clocks", f"port_skew/func/{corner}/{clock}"), "ns", report)
            emit(table, row, header[role], f"{mean:.3f} ns ({offset:.3f} ns)")

    _, block = open_database(build, TOP)
    instances = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == PARTITION)
    if not instances:
        raise Missing(f"{RUNS[TOP]}/final.odb: no instance of {PARTITION}")
    for role in ROLES:
        corner = roles[role]
        facts = timing_facts(build, TOP, corner)
        arrivals = partition_pin_arrivals(build, corner, facts, instances, work)
        slews = {row[1]: float(row[6]) for row in facts["register"] if row[1] in arrivals}
        if len(slews) != len(instances):
            raise Missing(f"{facts['where']}: no register row for every partition clock pin")
        low, high = min(arrivals.values()), max(arrivals.values())
        emit(table, "the four partition pins u_quad*/clk_core, late", header[role], f"{low:.3f} to {high:.3f} ns")
        emit(table, "skew between the four partition pins, late", header[role], f"{high - low:.3f} ns")
        emit(table, "transition at the partition pins", header[role],
             f"{min(slews.values()):.3f} to {max(slews.values()):.3f} ns")

    text = "Clocks"
    for level in LEVELS:
        lines, where = own_check(build, "clocks", level)
        verdict = find(rf"^(PASS|FAIL) clocks {named(level)}: .*$", lines, where)
        measured = list(re.finditer(r"^(PASS|FAIL) clock (\S+): (\d+) registers \(([^)]*)\), insertion delay ([\d.]+) "
                                    r"min, ([\d.]+) mean, ([\d.]+) max ns \(late\), skew ([\d.]+) ns", lines, re.M))
        if not measured:
            raise Missing(f"{where}: no insertion delay line")
        for found in measured:
            emit(text, f"clock check {level}, {found.group(2)} ({found.group(4)})", "late arrival at the slow corner",
                 f"{float(found.group(5)):.3f} to {float(found.group(7)):.3f} ns (skew {float(found.group(8)):.3f} ns), "
                 f"{number(int(found.group(3)), 0)} registers")
        emit(text, f"clock check {level}", "verdict", verdict.group(0))
    for level in LEVELS:
        report = reports[level]
        offsets = collections.defaultdict(list)
        for item in items_of(report, "clocks"):
            name = item.get("name", "")
            if name.startswith("port_skew/"):
                limit = find(r"\(at most ([\d.]+)\)", item.get("text", ""), f"{report['where']} {name}").group(1)
                offsets[name.split("/")[1], limit].append((leading(item, "ns", report), name.split("/", 2)[2], item))
        if not offsets:
            raise Missing(f"{report['where']}: no port_skew items")
        for (mode, limit), entries in sorted(offsets.items()):
            value, where, _ = max(entries, key=lambda entry: entry[0])
            missed = []
            for found, place, entry in entries:
                if entry.get("status") != "pass":
                    over = find(r"(\d+ of \d+ port registers) over", entry.get("text", ""), f"{report['where']} {place}")
                    missed.append(f"{place} ({found:.3f} ns, {over.group(1)})")
            outcome = "missed at " + " and ".join(missed) if missed else "met"
            emit(text, level, f"port register offset in {mode}",
                 f"limit {limit} ns, worst {value:.3f} ns ({where}), {outcome}")
        typical = corners(build, level)["typ"]
        item = item_of(report, "clocks", f"slew/func/{typical}")
        over = find(r"(\d+) of (\d+) pins over", item.get("text", ""), f"{report['where']} slew/func/{typical}")
        limit = find(r"\(at most ([\d.]+)\)", item["text"], f"{report['where']} slew/func/{typical}").group(1)
        emit(text, level, "worst clock pin transition at the typical corner",
             f"{leading(item, 'ps', report):.1f} ps, {over.group(1)} of {number(int(over.group(2)), 0)} pins over {limit} ps")


def partition_pin_arrivals(build, corner, facts, instances, work):
    run_script = os.path.join(build, "signoff", RUNS[TOP], "timing", "func", corner, "sta.tcl")
    libraries = find(r"^set ::so::libs \[list (.*)\]$", read(build, run_script), f"signoff/{RUNS[TOP]} sta.tcl of {corner}")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    role = corner.split("_")[0]
    # the run names the partition's view by the path it was built at, so the view is taken from this build instead
    libraries = [os.path.join(build, PARTITION, os.path.basename(path)) if os.path.basename(path) == f"{PARTITION}_{role}.lib"
                 else path for path in libraries]
    for path in libraries:
        if not os.path.isfile(path):
            raise Missing(f"Liberty {path} of the top's {corner} run: missing")
    layout = os.path.join(build, "signoff", RUNS[TOP], "layout", "final.odb")
    parasitics = os.path.join(build, "signoff", RUNS[TOP], "parasitics", f"{corner}.spef")
    constraints = os.path.join(build, "signoff", RUNS[TOP], "timing", "func", corner, "effective.sdc")
    for path in (layout, parasitics, constraints):
        if not os.path.isfile(path):
            raise Missing(f"{os.path.relpath(path, build)}: missing")
    derates = [" ".join(row[2:]) for row in facts["sdc"] if row[1] == "set_timing_derate"]
    if not derates:
        raise Missing(f"{facts['where']}: no set_timing_derate")
    reference = next((row for row in facts["reference"] if row[1] == "clk_core" and len(row) > 3), None)
    if reference is None:
        raise Missing(f"{facts['where']}: no reference register of clk_core")

    script = os.path.join(work, f"arrival_{corner}.tcl")
    with open(script, "w") as out:
        out.write("".join(f"read_liberty {{{path}}}\n" for path in libraries))
        out.write(f"read_db {{{layout}}}\nread_spef {{{parasitics}}}\n")
        out.write("set_cmd_units -time ns -capacitance fF -resistance kohm\n")
        out.write(f"read_sdc {{{constraints}}}\n")
        out.write("".join(f"set_timing_derate {derate}\n" for derate in derates))
        out.write("report_worst_slack -max\n")
        for name in instances:
            out.write(f"puts \"ARRIVAL {name} [get_property [get_pins {{{name}/clk_core}}] arrival_max_rise]\"\n")
        pin = f"[get_pins {{{reference[2]}}}]"
        out.write(f"puts \"REFERENCE [get_property {pin} arrival_max_rise] [get_property {pin} arrival_min_rise]\"\n")
    run = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                         capture_output=True, text=True, timeout=1800)
    arrivals = {f"{name}/clk_core": float(value)
                for name, value in re.findall(r"^ARRIVAL (\S+) (-?[\d.]+)$", run.stdout, re.M)}
    late_early = re.search(r"^REFERENCE (-?[\d.]+) (-?[\d.]+)$", run.stdout, re.M)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    if run.returncode != 0 or errors or len(arrivals) != len(instances) or not late_early:
        raise Missing(f"timing session of the top at {corner}: exit {run.returncode}, {errors[:2]}, "
                      f"{len(arrivals)} of {len(instances)} partition pins")
    # the session must put the run's reference register at the run's mean arrival, or it does not time the run's layout
    mean = (float(late_early.group(1)) + float(late_early.group(2))) / 2
    if abs(mean - float(reference[3])) > 0.001:
        raise Missing(f"timing session of the top at {corner}: mean arrival {mean:.4f} ns at {reference[2]}, "
                      f"the run measured {float(reference[3]):.4f} ns")
    return arrivals


# layout

def partition_instances(build):
    table = "Partition instances as built"
    _, block = open_database(build, TOP)
    dbu = block.getDbUnitsPerMicron()
    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                       key=lambda inst: inst.getName())
    if not instances:
        raise Missing(f"{RUNS[TOP]}/final.odb: no instance of {PARTITION}")
    for inst in instances:
        x, y = inst.getLocation()
        emit(table, inst.getName(), "Origin (um)", f"({number(x / dbu, 2)}, {number(y / dbu, 2)})")
        emit(table, inst.getName(), "Orientation", inst.getOrient())
    text = "Placement of the partitions"
    rows = sorted(inst.getLocation()[1] for inst in instances)
    pitches = sorted({(upper - lower) / dbu for lower, upper in zip(rows, rows[1:])})
    emit(text, "partitions", "pitch (um)", " and ".join(number(pitch, 2) for pitch in pitches))
    for level in LEVELS:
        report = signoff_report(build, level)
        emit(text, level, "outline (um)", f"{number(figure_of(report, 'die_width_um'), 2)} x "
             f"{number(figure_of(report, 'die_height_um'), 2)}")


def signal_pins(build):
    for level in LEVELS:
        table = f"Signal pins of {level} as built"
        _, block = open_database(build, level)
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        edges = collections.defaultdict(lambda: {"layers": set(), "places": [], "ports": set()})
        for term in block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                raise Missing(f"{level}/final.odb: port {term.getName()} has no pin shape")
            box = boxes[0]
            if box.xMin() <= die.xMin():
                edge, place = "west", (box.yMin() + box.yMax()) / 2
            elif box.xMax() >= die.xMax():
                edge, place = "east", (box.yMin() + box.yMax()) / 2
            elif box.yMin() <= die.yMin():
                edge, place = "south", (box.xMin() + box.xMax()) / 2
            elif box.yMax() >= die.yMax():
                edge, place = "north", (box.xMin() + box.xMax()) / 2
            else:
                raise Missing(f"{level}/final.odb: port {term.getName()} is on no edge")
            edges[edge]["layers"].add(box.getTechLayer().getName())
            edges[edge]["places"].append(place / dbu)
            edges[edge]["ports"].add(bus(term.getName()))
        if not edges:
            raise Missing(f"{level}/final.odb: no signal pins")
        for edge in ("west", "east", "south", "north"):
            if edge not in edges:
                continue
            pins = edges[edge]
            axis = "y" if edge in ("west", "east") else "x"
            emit(table, edge, "Layer", ", ".join(sorted(pins["layers"])))
            emit(table, edge, "Pins", str(len(pins["places"])))
            emit(table, edge, "Span (um)", f"{axis} = {number(min(pins['places']), 2)} to {number(max(pins['places']), 2)}")
            emit(table, edge, "Ports", ", ".join(sorted(pins["ports"])))


def supply_straps(block, layer):
    dbu = block.getDbUnitsPerMicron()
    straps = {}
    for net in ("VDD", "VSS"):
        supply = block.findNet(net)
        if supply is None:
            raise Missing(f"no {net} net")
        straps[net] = [box for wire in supply.getSWires() for box in wire.getWires()
                       if not box.isVia() and box.getTechLayer().getName() == layer]
        if not straps[net]:
            raise Missing(f"no {layer} strap of {net}")
    return straps, dbu


def strap_geometry(boxes, dbu):
    vertical = boxes[0].getDX() < boxes[0].getDY()
    widths = {min(box.getDX(), box.getDY()) / dbu for box in boxes}
    centres = sorted({(box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2 for box in boxes})
    steps = collections.Counter((upper - lower) / dbu for lower, upper in zip(centres, centres[1:]))
    return vertical, widths, centres, steps.most_common(1)[0][0] if steps else None


def power_hookup(build):
    text = "Power hookup and IR drop"
    _, partition = open_database(build, PARTITION)
    straps, dbu = supply_straps(partition, "TopMetal1")
    vertical, widths, _, pitch = strap_geometry(straps["VDD"], dbu)
    emit(text, PARTITION, "TopMetal1 supply straps",
         f"{'vertical' if vertical else 'horizontal'}, {' and '.join(number(w, 2) for w in sorted(widths))} um "
         f"at a pitch of {number(pitch, 2)} um, {len(straps['VDD'])} of VDD and {len(straps['VSS'])} of VSS")

    _, top = open_database(build, TOP)
    straps, dbu = supply_straps(top, "TopMetal2")
    vertical, widths, _, pitch = strap_geometry(straps["VDD"], dbu)
    if vertical or len(widths) != 1 or len({len(boxes) for boxes in straps.values()}) != 1:
        raise Missing(f"{RUNS[TOP]}/final.odb: TopMetal2 straps are not horizontal straps of one width and count")
    width = widths.pop()
    starts = {box.xMin() / dbu for boxes in straps.values() for box in boxes}
    ends = {box.xMax() / dbu for boxes in straps.values() for box in boxes}
    count = len(straps["VDD"])
    emit(text, TOP, "TopMetal2 supply straps",
         f"{number(width, 2)} um at a pitch of {number(pitch, 2)} um, {count} of each supply, "
         f"x = {' and '.join(number(x, 2) for x in sorted(starts))} to {' and '.join(number(x, 2) for x in sorted(ends))} um")

    table = "Static IR drop and current density"
    reports = {level: signoff_report(build, level) for level in LEVELS}
    for level in LEVELS:
        report = reports[level]
        notes = " ".join(report["checks"].get("ir", {}).get("notes", []))
        if level == PARTITION:
            pins = find(r"VDD over its \d+ pin shapes on (\S+);", notes, f"{report['where']} ir notes", 0)
            emit(table, level, "Level", f"from its {pins.group(1)} pins")
        else:
            fed = find(r"VDD at the (\d+) points of power\.sources", notes, f"{report['where']} ir notes", 0)
            emit(table, level, "Level", f"from {fed.group(1)} feed points a supply on TopMetal2")
        emit(table, level, "corner", power_corner(report))
        for net in ("VDD", "VSS"):
            millivolts, percent, limit = drop_of(report, net)
            if net == "VDD":
                emit(table, level, "Share", f"{limit:g}%")
            emit(table, level, net, f"{millivolts:.2f} mV, {percent:.3f}% (estimate)")
        lines, where = own_check(build, "current-density", level)
        find(rf"^PASS current density {named(level)}: ", lines, where)
        densities = [(float(share), layer) for layer, share in
                     re.findall(r"^(?:PASS|FAIL) (?:VDD|VSS) (\S+): worst .*\(([\d.]+)%\), \d+ segments over$", lines, re.M)]
        if not densities:
            raise Missing(f"{where}: no worst density line")
        share, layer = max(densities)
        emit(table, level, "Worst current density", f"{share:.1f}% of the DC limit ({layer})")

    feed_points(build, reports[TOP], straps, dbu)
    main = reports[TOP]
    slow = corners(build, TOP)["slow"]
    if power_corner(main) != slow:
        raise Missing(f"{main['where']}: power and drop at {power_corner(main)}, not at the slow corner {slow}")
    limit = drop_of(main, "VDD")[2]
    emit(text, TOP, "top's share", f"{corner_volts(slow, main['where']) * limit * 10:.1f} mV at "
         f"{corner_volts(slow, main['where']):.2f} V")

    table = "Top's drop and current by corner"
    runs = top_power_runs(build, main)
    currents = {}
    for corner, report in sorted(runs.items(), key=lambda entry: corner_volts(entry[0], entry[1]["where"])):
        volts = corner_volts(corner, report["where"])
        for net in ("VDD", "VSS"):
            millivolts, percent, _ = drop_of(report, net)
            emit(table, corner, net, f"{millivolts:.2f} mV, {percent:.3f}% (estimate)")
        power = figure_of(report, "power_mw")
        currents[corner] = power / volts
        emit(table, corner, "power", f"{power:.2f} mW at {volts:.2f} V, {figure_of(report, 'macro_power_mw'):.2f} mW of it "
             "in the partitions")
        emit(table, corner, "current a rail", f"{currents[corner]:.1f} mA")
        emit(table, corner, "run", report["where"])
    most = max(currents, key=currents.get)
    emit(text, TOP, "corner with the most current", f"{most}, {currents[most]:.1f} mA a rail, of {len(runs)} corners "
         f"({', '.join(sorted(runs))})")
    notes = " ".join(main["checks"].get("power", {}).get("notes", []))
    counted = find(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run", notes, f"{main['where']} power notes", 0)
    emit(text, TOP, f"each {PARTITION} counted at every corner at", f"{counted.group(1)} mW, from its own run at "
         f"{power_corner(reports[PARTITION])}")

    table = "Combined drop at the partitions"
    instances = sorted(inst.getName() for inst in top.getInsts() if inst.getMaster().getName() == PARTITION)
    if not instances:
        raise Missing(f"{RUNS[TOP]}/final.odb: no instance of {PARTITION}")
    for corner, report in sorted(runs.items()):
        worst, nodes = combined(build, report, reports[PARTITION], instances)
        percent, instance, net, at_pins, own, total = worst
        emit(table, corner, "worst", f"{percent:.3f}% ({instance} {net}: {at_pins:.2f} mV at its pins and {own:.2f} mV "
             f"inside, {total:.2f} mV), limit {combined_drop.LIMIT_PCT:g}%, {'met' if percent <= combined_drop.LIMIT_PCT else 'missed'}")
        emit(table, corner, "nodes of each partition in the top's voltage files", nodes)


def corner_volts(corner, where):
    found = re.search(r"_(\d+)p(\d+)V", corner)
    if not found:
        raise Missing(f"{where}: no supply voltage in the corner name {corner}")
    return float(f"{found.group(1)}.{found.group(2)}")


def power_corner(report):
    return find(r"corner (\S+)", item_of(report, "power", "total").get("text", ""),
                f"{report['where']} power total", 0).group(1)


def drop_of(report, net):
    item = item_of(report, "ir", f"drop/{net}")
    found = find(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""), f"{report['where']} ir drop/{net}")
    return float(found.group(3)), float(found.group(1)), float(found.group(2))


def layout_digest(report):
    key = f"build/{RUNS[TOP]}/final.odb"
    digest = report.get("inputs", {}).get(key)
    if not digest:
        raise Missing(f"{report['where']}: not made on {key}")
    return digest


# make ir-corners leaves a partial run for each other corner in ir/CORNER
def top_power_runs(build, main):
    runs = {power_corner(main): main}
    folder = os.path.join(build, "ir")
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        where = os.path.join("ir", name, "report.json")
        if not os.path.isfile(os.path.join(build, where)):
            continue
        report = signoff_report(build, TOP, where)
        if power_corner(report) != name:
            raise Missing(f"{where}: power at {power_corner(report)}, not at {name}")
        if layout_digest(report) != layout_digest(main):
            raise Missing(f"{where}: made on another {RUNS[TOP]}/final.odb than {main['where']}")
        runs[name] = report
    return runs


def feed_points(build, report, straps, dbu):
    text = "Power hookup and IR drop"
    folder = os.path.dirname(report["where"])
    for net, boxes in straps.items():
        script = read(build, folder, "ir", f"{net}.tcl")
        listed = find(r"^set ::so::sources \[list (.*)\]$", script, f"{folder}/ir/{net}.tcl").group(1)
        points = [(layer, (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2) for layer, x0, y0, x1, y1 in
                  re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', listed)]
        if not points:
            raise Missing(f"{folder}/ir/{net}.tcl: no feed points")
        reach = 5.0 * dbu
        ends = 0
        used = set()
        for box in boxes:
            for end in (box.xMin(), box.xMax()):
                near = [index for index, (layer, x, y) in enumerate(points) if layer == "TopMetal2"
                        and abs(x - end) <= reach and box.yMin() <= y <= box.yMax()]
                ends += bool(near)
                used.update(near)
        if ends != 2 * len(boxes) or len(used) != len(points):
            raise Missing(f"{folder}/ir/{net}.tcl: {ends} of {2 * len(boxes)} TopMetal2 strap ends fed, "
                          f"{len(points) - len(used)} of {len(points)} points elsewhere")
        emit(text, TOP, f"{net} feed", f"{len(points)} points, one within 5 um of each end of its {len(boxes)} TopMetal2 straps")


def combined(build, report, partition, instances):
    folder = os.path.dirname(report["where"])
    try:
        volts = combined_drop.supply_volts(report, report["where"])
        inside = combined_drop.partition_drops(partition, partition["where"])
        worst = None
        nodes = set()
        for net, own in sorted(inside.items()):
            path = os.path.join(build, folder, "ir", f"{net}.voltage.csv")
            if not os.path.isfile(path):
                raise Missing(f"{folder}/ir/{net}.voltage.csv: missing")
            voltages, seen = combined_drop.pin_voltages(path, set(instances))
            ideal = volts if sum(seen) / len(seen) > volts / 2 else 0.0
            for instance in instances:
                if instance not in voltages:
                    raise Missing(f"{folder}/ir/{net}.voltage.csv: no node of {instance}")
                nodes.add(len(voltages[instance]))
                at_pins = max(abs(ideal - value) for value in voltages[instance]) * 1000.0
                total = at_pins + own
                entry = (total / volts / 10.0, instance, net, at_pins, own, total)
                if worst is None or entry[0] > worst[0]:
                    worst = entry
    except (OSError, ValueError, KeyError, TypeError, AttributeError, StopIteration) as error:
        raise Missing(f"combined drop from {folder}: {error}")
    return worst, " and ".join(str(count) for count in sorted(nodes))


def bands_and_keepout(build):
    table = "Reserved Metal5 bands in the block's coordinates"
    _, block = open_database(build, TOP)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    bands = handoff_file(build, TOP, "bands.txt")
    rows = re.findall(r"^(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(.+)$", bands, re.M)
    if not rows:
        raise Missing(f"handoff/{TOP}/bands.txt: no band rows")
    for _, bottom, top, _, _ in rows:
        low, high = float(bottom), float(top)
        over = [inst.getName() for inst in instances
                if inst.getBBox().yMin() / dbu <= low and high <= inst.getBBox().yMax() / dbu]
        if over:
            name = f"over {over[0]}"
        elif high >= die.yMax() / dbu:
            name = "north edge"
        else:
            name = "elsewhere"
        emit(table, name, "y (um)", f"{number(low, 2)} to {number(high, 2)}")
    lines, where = own_check(build, "bands", TOP)
    share = find(r"^PASS band share: \d+ bands hold (\d+) of (\d+) Metal5 tracks \(([\d.]+)%\)", lines, where)
    emit(table, f"share of the {number(int(share.group(2)), 0)} Metal5 tracks", "y (um)",
         f"{number(int(share.group(1)), 0)} ({share.group(3)}%), as the project's band check counts them")

    text = "Bands and keep-out"
    partition = re.findall(r"^\d+\s+([\d.]+)\s+([\d.]+)\s+\d+\s+.+$", handoff_file(build, PARTITION, "bands.txt"), re.M)
    if not partition:
        raise Missing(f"handoff/{PARTITION}/bands.txt: no band rows")
    for bottom, top in partition:
        emit(text, PARTITION, "band above the partition's origin", f"{bottom} to {top} um")

    corner = [b.getBBox() for b in block.getBlockages()
              if b.getBBox().xMax() == die.xMax() and b.getBBox().yMax() == die.yMax()]
    if not corner:
        raise Missing(f"{RUNS[TOP]}/final.odb: no placement blockage in the north-east corner")
    keepout = corner[0]
    emit(text, "keep-out", "extent", f"x = {number(keepout.xMin() / dbu, 2)} to {number(keepout.xMax() / dbu, 2)} um and "
         f"y = {number(keepout.yMin() / dbu, 2)} to {number(keepout.yMax() / dbu, 2)} um")
    for layer in ("TopMetal1", "TopMetal2"):
        straps, _ = supply_straps(block, layer)
        crossing = {net: sum(1 for box in boxes if box.xMax() > keepout.xMin() and box.xMin() < keepout.xMax()
                             and box.yMax() > keepout.yMin() and box.yMin() < keepout.yMax())
                    for net, boxes in straps.items()}
        emit(text, "keep-out", f"{layer} supply straps across it", f"{crossing['VDD']} of VDD, {crossing['VSS']} of VSS")
    shapes = collections.Counter()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                shape = piece.shape
                if shape.xMax() > keepout.xMin() and shape.xMin() < keepout.xMax() and \
                        shape.yMax() > keepout.yMin() and shape.yMin() < keepout.yMax():
                    shapes[net.getName()] += 1
    emit(text, "keep-out", "signal wire shapes in it", f"{sum(shapes.values())} on {len(shapes)} nets")

    for level in LEVELS:
        lines, where = own_check(build, "bands", level)
        emit(text, level, "band check", find(rf"^(PASS|FAIL) bands {named(level)}: .*$", lines, where).group(0))
    lines, where = own_check(build, "keepout")
    verdicts = re.findall(rf"^(?:PASS|FAIL) keep-out {named(TOP)} \S+: .*$", lines, re.M)
    if not verdicts:
        raise Missing(f"{where}: no verdict")
    for verdict in verdicts:
        emit(text, TOP, "keep-out check", verdict)


# hand-off views

def handoff_results(build, level):
    manifest = read(build, "handoff", level, "manifest.txt")
    results = find(r"^Run: .*, from the results in (\S+?)\.?$", manifest, f"handoff/{level}/manifest.txt")
    if os.path.basename(results.group(1).rstrip("/")) != RUNS[level]:
        raise Missing(f"handoff/{level}/manifest.txt: the views come from {results.group(1)}, not from {RUNS[level]}")
    return manifest


def handoff_file(build, level, name):
    manifest = handoff_results(build, level)
    listed = find(rf"^{re.escape(name)}\s+\d+ bytes\s+sha256 ([0-9a-f]{{64}})$", manifest, f"handoff/{level}/manifest.txt")
    path = os.path.join(build, "handoff", level, name)
    if not os.path.isfile(path):
        raise Missing(f"handoff/{level}/{name}: missing")
    with open(path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    if digest != listed.group(1):
        raise Missing(f"handoff/{level}/{name}: sha256 {digest[:12]} differs from the manifest's {listed.group(1)[:12]}")
    return read(build, "handoff", level, name)


def run_identity(build):
    text = "Run"
    for level in LEVELS:
        manifest = handoff_results(build, level)
        emit(text, level, "hand-off views from the results in", RUNS[level])
        written = find(r"^Written by the hand-off step at commit (\S+?)\.?( with uncommitted changes)?\.?$", manifest,
                       f"handoff/{level}/manifest.txt")
        stages = re.findall(r"^  (\S+)\s+\S+ \S+\s+sources of commit (\w+)", manifest, re.M)
        if not stages:
            raise Missing(f"handoff/{level}/manifest.txt: no flow stages")
        commits = sorted({commit for _, commit in stages})
        emit(text, level, "hand-off written at commit", written.group(1) + (written.group(2) or ""))
        emit(text, level, "flow stages built from sources of commits", ", ".join(commits))
        verdict = signoff_report(build, level).get("verdict")
        if not verdict:
            raise Missing(f"signoff/{level}/report.json: no verdict")
        emit(text, level, "sign-off verdict", verdict)


def scan_chains(build):
    table = "Scan chains"
    chains = {}
    shift = {}
    for level in LEVELS:
        listing = handoff_file(build, level, "scan_chains.txt")
        rows = re.findall(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+\d+\s+(\S+) to (\S+)$",
                          listing, re.M)
        if not rows:
            raise Missing(f"handoff/{level}/scan_chains.txt: no chain rows")
        chains[level] = [(int(bit), clock, int(length), first) for _, bit, _, clock, length, first, _ in rows]
        periods = re.findall(r"^\s+(\w+) at ([\d.]+) ns \(([\d.]+) MHz\)", listing, re.M)
        if not periods:
            raise Missing(f"handoff/{level}/scan_chains.txt: no shift period")
        shift[level] = periods

    # a partition's chains reach the top's ports in order, chains per partition apart
    own = chains[PARTITION]
    through = [chain for chain in chains[TOP] if "/" in chain[3]]
    instances = sorted({chain[3].split("/")[0] for chain in through})
    expected = [(index * len(own) + bit, clock, length, f"{name}/{first}")
                for index, name in enumerate(instances) for bit, clock, length, first in own]
    if through != expected:
        raise Missing(f"handoff/{TOP}/scan_chains.txt: the partitions' chains are not their own chains in order")
    lengths = collections.Counter(length for _, _, length, _ in own)
    usual = lengths.most_common(1)[0][0]
    others = collections.defaultdict(list)
    for bit, _, length, _ in own:
        if length != usual:
            others[length].append(str(bit))
    cell = number(usual, 0) + "".join(f", and {number(length, 0)} on bits {' and '.join(bits)}"
                                      for length, bits in sorted(others.items()))
    size = len(own)
    label = f"bits {size}q to {size}q+{size - 1}, q = 0 to {len(instances) - 1}"
    emit(table, label, "Clock", ", ".join(sorted({clock for _, clock, _, _ in own})))
    emit(table, label, "Flops per chain", cell)
    top_own = [chain for chain in chains[TOP] if "/" not in chain[3]]
    for clock in sorted({clock for _, clock, _, _ in top_own}):
        bits = [chain for chain in top_own if chain[1] == clock]
        label = f"bits {bits[0][0]} to {bits[-1][0]}" if len(bits) > 1 else f"bit {bits[0][0]}"
        emit(table, label, "Clock", clock)
        emit(table, label, "Flops per chain", ", ".join(number(length, 0) for _, _, length, _ in bits))

    text = "Scan chains (text)"
    longest = max(length for level in LEVELS for _, _, length, _ in chains[level])
    period = max(float(found[1]) for level in LEVELS for found in shift[level])
    emit(text, "longest chain", "shift cycles", f"{number(longest, 0)}, {longest * period / 1000:.1f} us at "
         f"{1000 / period:g} MHz")
    for level in LEVELS:
        lines, where = own_check(build, "scan", level)
        verdict = find(rf"^(PASS|FAIL) scan shift {named(level)}: .*$", lines, where)
        passed = len(re.findall(r"^PASS chain \d+:", lines, re.M))
        failed = len(re.findall(r"^FAIL chain \d+:", lines, re.M))
        coverage = find(r"^(?:PASS|FAIL) chain coverage: (\d+) flops on the chains, (\d+) scan flops in the netlist",
                        lines, where)
        emit(text, level, "scan shift simulation", f"{verdict.group(0)} ({passed} chains pass, {failed} fail)")
        emit(text, level, "flops on the chains", f"{number(int(coverage.group(1)), 0)} of "
             f"{number(int(coverage.group(2)), 0)} scan flops")


def workload_power(build):
    reports = {level: signoff_report(build, level) for level in LEVELS}
    # both levels at the partition's power corner, the top from make ir-corners where its own run used another
    corner = power_corner(reports[PARTITION])
    if power_corner(reports[TOP]) != corner:
        runs = top_power_runs(build, reports[TOP])
        if corner not in runs:
            raise Missing(f"ir/{corner}/report.json: missing, and {reports[TOP]['where']} has its power at "
                          f"{power_corner(reports[TOP])}")
        reports[TOP] = runs[corner]
    table = f"Workload power at {corner}"
    columns = {PARTITION: "cdr_quad, one instance", TOP: "hornby_cdr, whole block"}
    for level in LEVELS:
        report = reports[level]
        total = figure_of(report, "power_mw")
        volts = float(find(r"corner \w+?_(\d+)p(\d+)V", item_of(report, "power", "total")["text"],
                           f"{report['where']} power total", 0).expand(r"\1.\2"))
        emit(table, "total", columns[level], f"{total:.2f} mW (estimate)")
        emit(table, "four partitions" if level == TOP else "SRAMs", columns[level], f"{figure_of(report, 'macro_power_mw'):.2f} mW")
        emit(table, "clock network", columns[level], f"{figure_of(report, 'clock_power_mw'):.2f} mW")
        emit(table, "sequential cells", columns[level], f"{figure_of(report, 'sequential_power_mw'):.2f} mW")
        emit(table, "combinational cells", columns[level], f"{figure_of(report, 'combinational_power_mw'):.2f} mW")
        emit(table, f"mean supply current at {volts:.2f} V", columns[level], f"{total / volts:.1f} mA")

    text = "Power of the sustained workload"
    report = reports[TOP]
    emit(text, "workload", "simulated time", f"{number(figure_of(report, 'workload_ns'), 0)} ns")
    for item in items_of(report, "power"):
        if item.get("name", "").startswith("period/"):
            found = find(r"runs (\w+) at ([\d.]+) ns", item.get("text", ""), f"{report['where']} power {item['name']}", 0)
            emit(text, "workload", f"{found.group(1)} period", f"{found.group(2)} ns")
    emit(text, "workload", "run and corner", find(r"on the run (\S+), mode (\S+), corner (\S+)",
                                                   item_of(report, "power", "total")["text"], "power total", 0).group(0))
    notes = " ".join(report["checks"]["power"].get("notes", []))
    counted = find(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run", notes, f"{report['where']} power notes", 0)
    emit(text, TOP, f"each {PARTITION} counted at", f"{counted.group(1)} mW")


def eco_changes(build):
    text = "Release 1.4"
    where = f"{RUNS[TOP]}/reports/cones.txt"
    listing = read(build, RUNS[TOP], "reports", "cones.txt")
    emit(text, "search ECO", "modules of the patch", find(r"^modules of the patch: (.+)$", listing, where).group(1))
    for key in ("registers_frozen", "registers_new", "registers_added", "registers_removed", "registers_changed",
                "cells_copied", "ports_changed", "pins_changed"):
        emit(text, "search ECO", key.replace("_", " "), number(int(find(rf"^{key} (\d+)$", listing, where).group(1)), 0))

    # the top's ports and their pins on the frozen database and the ECO's
    frozen_path = os.path.join(build, TOP, "final.odb")
    if not os.path.isfile(frozen_path):
        raise Missing(f"{TOP}/final.odb: missing")
    frozen = odb.dbDatabase.create()
    odb.read_db(frozen, frozen_path)
    _, changed = open_database(build, TOP)
    cells = {}
    ports = {}
    for name, block in ((TOP, frozen.getChip().getBlock()), (RUNS[TOP], changed)):
        cells[name] = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "BLOCK"))
        ports[name] = {term.getName(): sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                              for pin in term.getBPins() for box in pin.getBoxes())
                       for term in block.getBTerms()}
        emit(text, name, "cells and partitions (no fill, no antenna diodes)", number(cells[name], 0))
    moved = sorted(name for name in set(ports[TOP]) | set(ports[RUNS[TOP]])
                   if ports[TOP].get(name) != ports[RUNS[TOP]].get(name))
    emit(text, "search ECO", "ports added, removed or moved against the frozen top",
         f"{len(moved)}" + (f" ({', '.join(moved[:4])})" if moved else ""))

    report = signoff_report(build, TOP)
    entry = report["checks"].get("frozen")
    if not isinstance(entry, dict) or entry.get("status") not in ("pass", "fail"):
        raise Missing(f"{report['where']}: no result of the frozen check")
    emit(text, "search ECO", "frozen check", entry["status"] + "".join(
        f"; {item.get('name')} {item.get('status')}" for item in entry.get("items", [])))


def open_items(build):
    text = "What was not checked"
    for level in LEVELS:
        report = signoff_report(build, level)
        for check, entry in report["checks"].items():
            for item in entry.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    emit(text, level, f"{check}:{item.get('name')} ({item.get('status')})",
                         item.get("text", "").split("; see ")[0])
        for corner in corners(build, level).values():
            emit(text, level, f"worst hold, func, {corner}", slack(figure_of(report, f"hold_slack_func_{corner}_ns")))

    lines, where = own_check(build, "flat-timing")
    flat = re.findall(r"^(PASS|FAIL) flat (\w+) (\w+) (partition|boundary|top): setup WNS (-?[\d.]+) ns TNS -?[\d.]+ ns "
                      r"(\d+) violations, hold WNS (-?[\d.]+) ns TNS -?[\d.]+ ns (\d+) violations$", lines, re.M)
    if len(flat) < 12:
        raise Missing(f"{where}: {len(flat)} of 12 class lines")
    for verdict, mode, corner, part, setup, setup_misses, hold, hold_misses in flat:
        emit(text, "flat timing", f"{mode} {corner} {part}", f"{verdict}, setup {slack(float(setup))} "
             f"({number(int(setup_misses), 0)} endpoints), hold {slack(float(hold))} ({number(int(hold_misses), 0)} endpoints)")
    for level in LEVELS:
        lines, where = own_check(build, "clock-layers", level)
        verdict = find(rf"^(PASS|FAIL) clock layers {named(level)} \S+: .*$", lines, where)
        trunks = find(r"^(?:PASS|FAIL) trunk layers: .*$", lines, where)
        emit(text, level, "clock layers", f"{trunks.group(0)} ({verdict.group(1)})")


SECTIONS = [run_identity, partition_instances, signal_pins, port_budgets, clock_arrival, scan_chains, power_hookup,
            bands_and_keepout, workload_power, open_items, eco_changes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="a build folder with cdr_quad/, hornby_cdr/, signoff/, checks/ and handoff/")
    parser.add_argument("--top", default=os.environ.get("FIGURES_TOP", TOP), choices=(ECO_TOP, TOP),
                        help="the folder of the delivered top; the search ECO's folder holds the ECO'd top")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    if not os.path.isdir(build):
        print(f"FAIL integration figures: no build folder {args.build}")
        return 2
    RUNS[TOP] = args.top
    sections = [section for section in SECTIONS if section is not eco_changes or args.top != TOP]
    print(f"top from {args.top}")

    with tempfile.TemporaryDirectory(prefix="figures_") as work:
        for section in sections:
            try:
                if section is clock_arrival:
                    section(build, work)
                else:
                    section(build)
            except Missing as missing:
                failures.append(section.__name__)
                print(f"FAIL {section.__name__.replace('_', ' ')}: {missing}")
            except subprocess.TimeoutExpired as timeout:
                failures.append(section.__name__)
                print(f"FAIL {section.__name__.replace('_', ' ')}: timing session timed out ({timeout.timeout} s)")
            except (ValueError, IndexError, KeyError, TypeError) as error:
                failures.append(section.__name__)
                print(f"FAIL {section.__name__.replace('_', ' ')}: unparsable input ({type(error).__name__}: {error})")

    if failures:
        print(f"FAIL integration figures: {len(failures)} of {len(sections)} sections without figures "
              f"({', '.join(failures)}), {len(printed)} figures printed from {build}")
        return 1
    print(f"PASS integration figures: {len(printed)} figures from {build}, top from {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
