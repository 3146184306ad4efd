import math
import os
import re
import subprocess
import sys

import odb

# targets of the specification
TARGETS = {
    "cdr_quad": {
        "utilization": 0.52,
        "max_layer": "Metal5",
        "chains": {"clk_core": 8},
        "srams": 4,
        "keep_out": False,
    },
    "hornby_cdr": {
        "utilization": 0.56,
        "max_layer": "TopMetal1",
        "chains": {"clk_core": 3, "clk_ctrl": 1},
        "partitions": 4,
        "keep_out": True,
    },
}

# utilization may lie this far from the target at global placement, in points
UTILIZATION_BAND = 0.03
KEEP_OUT_UM = 160.0
KEEP_OUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
MAX_CHANNEL_UM = 30.0
ORIGIN_GRID_UM = 9.12
PITCH_GRID_UM = 15.12
ROW_UM = 3.78
SITE_UM = 0.48
SRAM_TO_EDGE_UM = 20.0
ASPECT = 2.0
ASPECT_BAND = 0.02

failures = []


def plain(name):
    return name.replace("\\", "")


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def settings_of(path):
    # the flow's settings are Tcl, so tclsh evaluates them
    script = f"""source {{{path}}}
foreach name {{utilization max_layer}} {{
    if {{[info exists $name]}} {{ puts "$name\t[set $name]" }}
}}
if {{[info exists buffer_column] && [info exists column_gap]}} {{
    puts "west_offset\t[expr {{$buffer_column + $column_gap}}]"
}}
if {{[info exists sram_halo]}} {{
    puts "halo\t$sram_halo"
}} elseif {{[info exists column_gap] && [info exists channel]}} {{
    puts "halo\t$column_gap [expr {{$channel / 2.0}}] $column_gap [expr {{$channel / 2.0}}]"
}}
if {{[info exists scan_chains]}} {{
    set counts {{}}
    foreach {{clock bits}} $scan_chains {{ lappend counts $clock [llength $bits] }}
    puts "scan_chains\t$counts"
}}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def union_area(rects):
    # area of a union of rectangles, by coordinate compression
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def clip(rect, area):
    x0, y0 = max(rect[0], area[0]), max(rect[1], area[1])
    x1, y1 = min(rect[2], area[2]), min(rect[3], area[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def is_filler(master):
    name = master.getName()
    return master.isFiller() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap")


def signal_terms(master, direction):
    return [m for m in master.getMTerms()
            if m.getIoType() == direction and m.getSigType() not in ("POWER", "GROUND")]


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_register(inst):
    master = inst.getMaster()
    clocked = master.isSequential() or (master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None)
    return not master.isBlock() and clocked and master.findMTerm("GCLK") is None


def is_repeater(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not is_register(inst)
            and len(signal_terms(master, "INPUT")) == 1 and len(signal_terms(master, "OUTPUT")) == 1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            if iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                return iterm.getNet()
    return None


def loads(net, seen=None):
    # input pins and output ports that a net reaches through buffers and inverters
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            found += loads(output_net(inst), seen)
        else:
            found.append(("pin", iterm))
    return found


def clock_root(iterm):
    # the port that clocks a pin, traced back through buffers, inverters and clock gates
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().findMTerm("GATE") is not None and inst.findITerm("CLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = [t for t in inst.getITerms() if t.getIoType() == "INPUT"
                   and t.getNet() is not None and t.getNet().getSigType() not in ("POWER", "GROUND")][0].getNet()
        else:
            return None
    return None


def trace_chain(block, port):
    # registers in order from a scan input port to the scan output port it ends on
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return [], None, f"{port} missing or unconnected"
    flops = []
    net = bterm.getNet()
    for _ in range(100000):
        reached = loads(net)
        scan_pins = [t for kind, t in reached if kind == "pin" and t.getMTerm().getName() == "SCD"]
        ports = [t.getName() for kind, t in reached if kind == "port" and plain(t.getName()).startswith("scan_out")]
        blocks = [t for kind, t in reached if kind == "pin" and t.getInst().getMaster().isBlock()]
        if len(scan_pins) > 1:
            return flops, None, f"{port} forks into {len(scan_pins)} scan inputs"
        if scan_pins:
            flop = scan_pins[0].getInst()
            if flop in flops:
                return flops, None, f"{port} loops at {flop.getName()}"
            flops.append(flop)
            net = flop.findITerm("Q").getNet()
            continue
        if ports:
            return flops, ports[0], None
        if blocks:
            return flops, None, f"{port} enters {blocks[0].getInst().getName()}/{blocks[0].getMTerm().getName()}"
        return flops, None, f"{port} ends after {len(flops)} registers without reaching a scan output"
    return flops, None, f"{port} does not end"


def utilization(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    # halos from the database, else from the settings as left, bottom, right and top in microns
    halo_setting = [float(v) * dbu for v in settings.get("halo", "0 0 0 0").split()]
    if len(halo_setting) == 2:
        # x and y, as cut_rows takes them, on both sides
        halo_setting = halo_setting * 2
    taken = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rect = box(inst.getBBox())
            halo = inst.getHalo()
            if halo is not None:
                margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
            else:
                margins = halo_setting
            rect = (rect[0] - margins[0], rect[1] - margins[1], rect[2] + margins[2], rect[3] + margins[3])
            taken.append(rect)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            taken.append(box(blockage.getBBox()))
    taken = [c for c in (clip(r, core) for r in taken) if c]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(taken)
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not is_filler(inst.getMaster()))
    return (cells / free if free > 0 else float("inf")), free / dbu / dbu


def check_utilization(block, target, settings, database):
    # the specification's figure counts the synthesized logic, as it stands at global placement; later stages
    # add repair and clock buffers, so their figure is shown for information and the global placement of the
    # same build is judged
    measured, free = utilization(block, settings)
    stage = os.path.basename(database)
    if not stage.startswith("4_gplace"):
        print(f"INFO utilization: {measured * 100:.1f}% of {free:.0f} um2 free in {stage}, repair buffers included")
        placed = os.path.join(os.path.dirname(database), "4_gplace.odb")
        if not os.path.isfile(placed):
            report(False, "utilization", f"no global placement {placed} to judge")
            return
        db = odb.dbDatabase.create()
        odb.read_db(db, placed)
        measured, free = utilization(db.getChip().getBlock(), settings)
        stage = placed
    ok = abs(measured - target) <= UTILIZATION_BAND
    report(ok, "utilization",
           f"{measured * 100:.1f}% of {free:.0f} um2 free in {stage}, target {target * 100:.0f}% "
           f"within {UTILIZATION_BAND * 100:.0f} points")
    if "utilization" in settings:
        setting = float(settings["utilization"])
        report(abs(setting - target) < 1e-6, "utilization setting", f"{setting} against {target}")
    else:
        report(False, "utilization setting", "the settings give no utilization")


def check_outline(block):
    die = box(block.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report(abs(ratio / ASPECT - 1) <= ASPECT_BAND, "outline",
           f"width over height {ratio:.3f}, target {ASPECT:.1f} within {ASPECT_BAND * 100:.0f}%")


def check_keep_out(block, tech):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    size = int(round(KEEP_OUT_UM * dbu))
    corner = (die[2] - size, die[3] - size, die[2], die[3])
    layers = {tech.findLayer(name).getNumber() for name in KEEP_OUT_LAYERS}

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box(inst.getBBox()), corner)]
    report(not cells, "keep-out cells", f"{len(cells)} in the north-east corner {cells[:5]}")

    def low(layer):
        return layer is not None and layer.getNumber() in layers

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    hit = via is not None and low(via.getBottomLayer())
                else:
                    hit = low(sbox.getTechLayer())
                if hit and overlaps(box(sbox), corner):
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    rect = shape.shape.getBox()
                    layer = shape.shape.getTechLayer() if not shape.shape.isVia() else None
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia()
                        layer = via.getBottomLayer() if via is not None else None
                    if low(layer) and overlaps(box(rect), corner):
                        shapes.append(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pbox in bpin.getBoxes():
                if low(pbox.getTechLayer()) and overlaps(box(pbox), corner):
                    shapes.append(bterm.getName())
    report(not shapes, "keep-out shapes", f"{len(shapes)} Metal1 to Metal4 shapes {sorted(set(shapes))[:5]}")

    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), corner)]
    held = any(not b.isSoft() and clip(box(b.getBBox()), corner) == corner for b in block.getBlockages())
    report(held or not rows, "keep-out rows", f"{len(rows)} rows reach the corner, hard blockage {held}")

    for name in KEEP_OUT_LAYERS:
        number = tech.findLayer(name).getNumber()
        covered = [box(o.getBBox()) for o in block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getNumber() == number]
        whole = union_area([c for c in (clip(r, corner) for r in covered) if c]) == size * size
        report(whole, f"keep-out blockage {name}", "covers the corner" if whole else "does not cover the corner")


def pin_side(rect, die, tolerance):
    sides = []
    if rect[0] <= die[0] + tolerance:
        sides.append("west")
    if rect[2] >= die[2] - tolerance:
        sides.append("east")
    if rect[1] <= die[1] + tolerance:
        sides.append("south")
    if rect[3] >= die[3] - tolerance:
        sides.append("north")
    return sides


def expected_side(level, name):
    name = plain(name)
    if name.startswith("smp_data"):
        return "west"
    if level == "cdr_quad" or name.startswith("rec_"):
        return "east"
    return "south"


def check_pins(block, level):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    wrong = []
    unplaced = []
    count = 0
    keep_out_floor = die[3] - KEEP_OUT_UM * dbu
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        rects = [box(b) for pin in bterm.getBPins() for b in pin.getBoxes()]
        if not rects:
            unplaced.append(bterm.getName())
            continue
        want = expected_side(level, bterm.getName())
        for rect in rects:
            if want not in pin_side(rect, die, dbu):
                wrong.append(f"{bterm.getName()} ({'/'.join(pin_side(rect, die, dbu)) or 'inside'}, not {want})")
            elif level == "hornby_cdr" and want == "east" and rect[3] > keep_out_floor:
                wrong.append(f"{bterm.getName()} (beside the keep-out)")
    report(not unplaced, "pins placed", f"{count - len(unplaced)} of {count}")
    report(not wrong, "pin sides", f"{len(wrong)} on the wrong side {wrong[:5]}")


def lane_of(name):
    found = re.search(r"lane\D{0,3}(\d+)", name)
    return int(found.group(1)) if found else None


def check_srams(block, count):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    srams = [i for i in block.getInsts() if i.getMaster().isBlock()]
    report(len(srams) == count, "sram count", f"{len(srams)}, expected {count}")
    if not srams:
        return
    orients = sorted({i.getOrient() for i in srams})
    report(orients == ["R0"], "sram orientation", ", ".join(orients))
    bottoms = {box(i.getBBox())[1] for i in srams}
    report(len(bottoms) == 1, "sram row", f"{len(bottoms)} different heights")
    gap = max((core[3] - box(i.getBBox())[3]) / dbu for i in srams)
    report(0 <= gap <= SRAM_TO_EDGE_UM, "sram north edge", f"up to {gap:.1f} um below the core's north edge")
    ordered = sorted(srams, key=lambda i: box(i.getBBox())[0])
    lanes = [lane_of(i.getName()) for i in ordered]
    report(None not in lanes and lanes == sorted(lanes), "sram lane order", f"west to east {lanes}")


def check_partitions(block, count, settings):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    quads = sorted((i for i in block.getInsts() if i.getMaster().getName() == "cdr_quad"),
                   key=lambda i: box(i.getBBox())[1])
    report(len(quads) == count, "partition count", f"{len(quads)}, expected {count}")
    if not quads:
        return
    names = [i.getName() for i in quads]
    report(names == [f"u_quad{q}" for q in range(len(quads))], "partition order", f"south to north {names}")
    orients = sorted({i.getOrient() for i in quads})
    report(orients == ["R0"], "partition orientation", ", ".join(orients))
    # the strips stand east of the sample buffer column, all at one x, with their origin rounded up to a
    # multiple of 9.12 um so that both levels' tracks share their phase
    offset = float(settings.get("west_offset", 0))
    if offset:
        core_x = core[0] / dbu
        offset = math.ceil((core_x + offset) / ORIGIN_GRID_UM - 1e-6) * ORIGIN_GRID_UM - core_x
    west = [abs((box(i.getBBox())[0] - core[0]) / dbu - offset) for i in quads]
    report(max(west) <= SITE_UM, "partition west edge",
           f"up to {max(west):.3f} um from {offset:.2f} um east of the core's west edge")
    rows = [((box(i.getBBox())[1] - core[1]) / dbu) / ROW_UM for i in quads]
    report(all(abs(r - round(r)) < 1e-3 for r in rows), "partition rows", f"origins at rows {[round(r, 3) for r in rows]}")
    for lower, upper in zip(quads, quads[1:]):
        channel = (box(upper.getBBox())[1] - box(lower.getBBox())[3]) / dbu
        pitch = (box(upper.getBBox())[1] - box(lower.getBBox())[1]) / dbu
        steps = pitch / PITCH_GRID_UM
        report(0 < channel <= MAX_CHANNEL_UM, f"channel {lower.getName()}-{upper.getName()}", f"{channel:.2f} um")
        report(abs(steps - round(steps)) < 1e-4, f"pitch {lower.getName()}-{upper.getName()}",
               f"{pitch:.2f} um, {steps:.3f} times {PITCH_GRID_UM}")


def check_chains(block, level, want):
    ports = sorted((b.getName() for b in block.getBTerms() if plain(b.getName()).startswith("scan_in")),
                   key=lambda n: int(re.search(r"\d+", n).group()))
    if level == "hornby_cdr":
        # bits 0 to 31 pass to the partitions, whose own check counts their chains
        passing = ports[:32]
        ports = ports[32:]
        stray = []
        for name in passing:
            bit = int(re.search(r"\d+", name).group())
            reached = [t for kind, t in loads(block.findBTerm(name).getNet()) if kind == "pin"]
            target = f"u_quad{bit // 8}/scan_in[{bit % 8}]"
            if [plain(f"{t.getInst().getName()}/{t.getMTerm().getName()}") for t in reached] != [target]:
                stray.append(name)
            quad = block.findInst(f"u_quad{bit // 8}")
            output = quad.findITerm(f"scan_out[{bit % 8}]") if quad is not None else None
            ends = [plain(t.getName()) for kind, t in loads(output.getNet()) if kind == "port"] if output is not None else []
            if ends != [f"scan_out[{bit}]"]:
                stray.append(f"scan_out[{bit}]")
        report(not stray, "partition chains", f"{len(stray)} of {2 * len(passing)} scan ports miss their partition {stray[:5]}")
    counted = {}
    chained = set()
    for port in ports:
        flops, end, problem = trace_chain(block, port)
        if problem or not flops:
            report(False, f"chain {plain(port)}", plain(problem or "no registers"))
            continue
        roots = {clock_root(f.findITerm("CLK")) for f in flops}
        one = len(roots) == 1 and None not in roots
        report(one, f"chain {plain(port)}", f"{len(flops)} registers to {plain(end)}, clocks {sorted(map(str, roots))}")
        if one:
            root = roots.pop()
            counted[root] = counted.get(root, 0) + 1
        chained.update(f.getName() for f in flops)
    report(counted == want, "chain count", f"{counted}, expected {want}")
    registers = [i for i in block.getInsts() if is_register(i)]
    unscanned = [i.getName() for i in registers if not is_scan_flop(i)]
    report(not unscanned, "scan registers", f"{len(unscanned)} registers without scan {unscanned[:5]}")
    missing = [i.getName() for i in registers if is_scan_flop(i) and i.getName() not in chained]
    report(not missing, "chain coverage", f"{len(missing)} scan registers on no chain {missing[:5]}")


def check_layers(block, tech, want, settings):
    top = tech.findLayer(want).getRoutingLevel()
    if "max_layer" in settings:
        report(settings["max_layer"] == want, "layer setting", f"max_layer {settings['max_layer']}, expected {want}")
    else:
        report(False, "layer setting", "the settings give no max_layer")
    if block.getMaxRoutingLayer() > 0:
        layer = tech.findRoutingLayer(block.getMaxRoutingLayer())
        report(block.getMaxRoutingLayer() == top, "database layers", f"routing up to {layer.getName()}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                layer = shape.shape.getTechLayer() if not shape.shape.isVia() else shape.shape.getTechVia().getTopLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pbox in bpin.getBoxes():
                if pbox.getTechLayer() is not None and pbox.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    report(not high, "signal layers", f"{len(high)} signal nets or pins above {want} {sorted(high)[:5]}")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in TARGETS:
        print("usage: openroad -python scripts/check_floorplan.py DATABASE cdr_quad|hornby_cdr [SETTINGS]")
        return 2
    database, level = sys.argv[1], sys.argv[2]
    settings_file = sys.argv[3] if len(sys.argv) == 4 else f"flow/{level}/setup.tcl"
    target = TARGETS[level]
    for path in (database, settings_file):
        if not os.path.isfile(path):
            print(f"FAIL inputs: no file {path}")
            return 2
    try:
        settings = settings_of(settings_file)
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        tech = db.getTech()
    except Exception as error:
        print(f"FAIL inputs: {error}")
        return 2

    check_utilization(block, target["utilization"], settings, database)
    if level == "hornby_cdr":
        check_outline(block)
    if target["keep_out"]:
        check_keep_out(block, tech)
    check_pins(block, level)
    if level == "cdr_quad":
        check_srams(block, target["srams"])
    else:
        check_partitions(block, target["partitions"], settings)
    chains = target["chains"]
    if "scan_chains" in settings:
        listed = settings["scan_chains"].split()
        planned = {listed[i]: int(listed[i + 1]) for i in range(0, len(listed), 2)}
        report(planned == chains, "chain setting", f"{planned}, expected {chains}")
    else:
        report(False, "chain setting", "the settings give no scan_chains")
    check_chains(block, level, chains)
    check_layers(block, tech, target["max_layer"], settings)

    print(f"{'FAIL' if failures else 'PASS'} {level}: {len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
