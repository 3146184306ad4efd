import argparse
import glob
import os
import re
import shutil
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def replace_wire(net, layer, points):
    # the net's own routing is dropped, so only the planted segment is left on it
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()


def metal5_bands(block):
    die = block.getDieArea()
    bands = [o.getBBox() for o in block.getObstructions()
             if o.getBBox().getTechLayer().getName() == "Metal5"
             and o.getBBox().xMin() == die.xMin() and o.getBBox().xMax() == die.xMax()]
    if not bands:
        raise RuntimeError("no full-width Metal5 blockage to find a band by")
    return sorted(bands, key=lambda b: b.yMin())


def gds_pair(layer):
    map_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == layer and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise RuntimeError(f"no drawn {layer} layer in {map_file}")


def padding(source, output):
    db, block = read_block(source)
    rows = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    site = block.getRows()[0].getSite().getWidth()
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for left, flop in zip(cells, cells[1:]):
            if flop.getMaster().findMTerm("SCD") and flop.getBBox().xMin() - left.getBBox().xMax() >= site:
                x, y = flop.getLocation()
                flop.setLocation(left.getBBox().xMax(), y)
                odb.write_db(db, output)
                return f"scan flop {flop.getName()} moved against {left.getName()}"
    raise RuntimeError("no scan flop with a free site on its left")


def bands(source, output):
    db, block = read_block(source)
    band = metal5_bands(block)[0]
    net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and not n.isSpecial() and n.getITerms())
    y = (band.yMin() + band.yMax()) // 2
    x = block.getDieArea().xMin() + (block.getDieArea().dx() // 2)
    metal5 = db.getTech().findLayer("Metal5")
    replace_wire(net, metal5, [(x, y), (x + 20 * block.getDbUnitsPerMicron(), y)])
    odb.write_db(db, output)
    return f"Metal5 wire of net {net.getName()} at y {micron(block, y):.2f} um, inside the band " \
           f"{micron(block, band.yMin()):.2f} to {micron(block, band.yMax()):.2f} um"


def bands_gds(source, output):
    import klayout.db as kdb
    db, block = read_block(source)
    band = metal5_bands(block)[0]
    scale = 1000 // block.getDbUnitsPerMicron()
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(block.getName())
    y = (band.yMin() + band.yMax()) // 2 * scale
    x = block.getDieArea().xMin() * scale + 100000
    cell.shapes(layout.layer(*gds_pair("Metal5"))).insert(kdb.Box(x, y, x + 20000, y + 200))
    layout.write(output)
    return f"Metal5 box in the band at y {y / 1000:.2f} um in cell {block.getName()}"


def keepout(source, output):
    db, block = read_block(source)
    die = block.getDieArea()
    inset = 50 * block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_nand2"):
            inst.setLocation(die.xMax() - inset, die.yMax() - inset)
            odb.write_db(db, output)
            return f"{inst.getName()} moved 50 um inside the north-east corner"
    raise RuntimeError("no nand2 to move")


def keepout_gds(source, output):
    import klayout.db as kdb
    db, block = read_block(source)
    die = block.getDieArea()
    scale = 1000 // block.getDbUnitsPerMicron()
    width, height = die.xMax() * scale, die.yMax() * scale
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block.getName())
    # the outline on the kit's boundary layer, since the check finds the corner from the cell's extent
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, width, height))
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.shapes(layout.layer(*gds_pair("Metal1"))).insert(kdb.Box(0, 0, 960, 3780))
    top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(width - 50000, height - 50000)))
    top.shapes(layout.layer(*gds_pair("Metal2"))).insert(kdb.Box(width - 100000, height - 20000, width - 10000, height - 19800))
    layout.write(output)
    return f"an inverter and a Metal2 wire in the north-east corner of a {width / 1000:.1f} x {height / 1000:.1f} um outline"


def clock_layers(source, output):
    db, block = read_block(source)
    net = block.findBTerm("clk_core").getNet()
    die = block.getDieArea()
    pins = [t.getBBox() for t in net.getITerms()]
    step = 10 * block.getDbUnitsPerMicron()
    length = 50 * block.getDbUnitsPerMicron()
    for y in range(die.yMin() + step, die.yMax() - step, step):
        x = die.xMin() + die.dx() // 2
        clear = all(p.yMax() + step < y or y < p.yMin() - step or p.xMax() + step < x or x + length < p.xMin() - step
                    for p in pins)
        if clear:
            replace_wire(net, db.getTech().findLayer("Metal2"), [(x, y), (x + length, y)])
            odb.write_db(db, output)
            return f"50 um of Metal2 on clock net {net.getName()} at ({micron(block, x):.2f} {micron(block, y):.2f}) um"
    raise RuntimeError("no place clear of the clock net's pins")


def current(source, output):
    db, block = read_block(source)
    dbu = block.getDbUnitsPerMicron()
    for swire in block.findNet("VDD").getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == "Metal1" and sbox.getDX() > 20 * dbu:
                y = (sbox.yMin() + sbox.yMax()) // 2
                x = sbox.xMin() + 5 * dbu
                with open(output, "w") as out:
                    out.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                              "Node1 Y location,Current\n")
                    out.write(f"Metal1,{x / dbu:.4f},{y / dbu:.4f},Metal1,{(x + 2 * dbu) / dbu:.4f},{y / dbu:.4f},1.000e+00\n")
                return f"1 A through 2 um of the VDD followpin at y {y / dbu:.3f} um"
    raise RuntimeError("no Metal1 VDD wire")


def floorplan(source, output):
    db, block = read_block(source)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("RM_IHPSG13"):
            # the mirrored macro is moved back onto its old footprint, so that only its orientation is wrong
            status = inst.getPlacementStatus()
            before = inst.getBBox()
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MX")
            after = inst.getBBox()
            inst.setLocation(x + before.xMin() - after.xMin(), y + before.yMin() - after.yMin())
            inst.setPlacementStatus(status)
            odb.write_db(db, output)
            return f"sram {inst.getName()} mirrored to MX"
    raise RuntimeError("no sram")


def scan(source, output):
    text = open(source).read()
    found = re.search(r"\.SCD\(([^()]*[^()\s][^()]*)\)", text)
    if not found or found.group(1).strip().startswith("1'b"):
        raise RuntimeError(f"no scan input connected to a net in {source}")
    with open(output, "w") as out:
        out.write(text[:found.start()] + ".SCD(1'b0)" + text[found.end():])
    flop = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", text[:found.start()], re.M)[-1]
    return f"scan input of {flop} tied low instead of {found.group(1).strip()}"


def clocks(source, output):
    text = open(source).read()
    text, cut = re.subn(r"\.(\w+)\(clk_core\)", r".\1(clk_core_cut)", text)
    text, declared = re.subn(r"^(\s*input clk_core;)$", r"\1\n wire clk_core_cut;", text, count=1, flags=re.M)
    if not cut or not declared:
        raise RuntimeError(f"no clk_core port with loads in {source}")
    with open(output, "w") as out:
        out.write(text)
    return f"clk_core port cut from its {cut} loads"


def xstate(source, output):
    if os.path.isdir(output):
        shutil.rmtree(output)
    shutil.copytree(source, output)
    path = os.path.join(output, "async_fifo.v")
    text = open(path).read()
    text, held = re.subn(r"rd_valid(\s*)<= 1'b0;", r"rd_valid\1<= rd_valid;", text, count=2)
    if held != 2:
        raise RuntimeError(f"no reset and clear of rd_valid in {path}")
    with open(path, "w") as out:
        out.write(text)
    return "async_fifo keeps rd_valid through reset and clear, so sts_valid is unknown after reset"


def reset_fanout(source, output):
    if os.path.isdir(output):
        shutil.rmtree(output)
    shutil.copytree(source, output)
    path = os.path.join(output, "cdr_quad.v")
    text = open(path).read()
    text, swapped = re.subn(r"lane_rst_n = test_mode \? rst_n : reset_pipe\[1\];",
                            "lane_rst_n = test_mode ? reset_pipe[1] : rst_n;", text)
    if swapped != 1:
        raise RuntimeError(f"no reset bypass multiplexer in {path}")
    with open(path, "w") as out:
        out.write(text)
    return "cdr_quad's reset bypass with its inputs swapped, so rst_n drives the lanes' resets with test_mode at 0"


def scan_tieoff(source, output):
    if os.path.isdir(output):
        shutil.rmtree(output)
    shutil.copytree(source, output)
    path = os.path.join(output, "cdr_quad.v")
    text = open(path).read()
    text, tied = re.subn(r"assign scan_out = 8'd0;", "assign scan_out = {2'd0, reset_pipe[1], 5'd0};", text)
    if tied != 1:
        raise RuntimeError(f"no scan_out tie-off in {path}")
    with open(path, "w") as out:
        out.write(text)
    return "cdr_quad's scan_out[5] on the flop reset_pipe[1] instead of 0"


def flat_spef(source, output):
    kept = []
    dropped = []
    net = []
    with open(source) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                net = [line]
            elif net:
                net.append(line)
                if line.startswith("*END"):
                    ports = [entry.split()[1] for entry in net if entry.startswith("*P ")]
                    if ports:
                        dropped.extend(ports)
                    else:
                        kept.extend(net)
                    net = []
            else:
                kept.append(line)
    if not dropped:
        raise RuntimeError(f"no net with a port in {source}")
    with open(output, "w") as out:
        out.writelines(kept)
    return f"{len(dropped)} port nets, such as {', '.join(dropped[:3])}, left out of the partition's parasitics"


def figures(source, output):
    # a mirror of the build folder, linked entry by entry, with the top's fast timing facts cut short
    timing = os.path.join(source, "signoff", "hornby_cdr", "timing", "func")
    fast = sorted(name for name in os.listdir(timing) if name.startswith("fast")) if os.path.isdir(timing) else []
    if not fast:
        raise RuntimeError(f"no fast corner in {timing}")
    relative = ["signoff", "hornby_cdr", "timing", "func", fast[0], "sta.tsv"]
    if os.path.lexists(output):
        shutil.rmtree(output)
    # the links point at absolute paths, since a relative target would count from the link's own folder
    here, there = os.path.abspath(source), output
    for part in relative:
        os.makedirs(there, exist_ok=True)
        for entry in os.listdir(here):
            if entry != part:
                os.symlink(os.path.join(here, entry), os.path.join(there, entry))
        here, there = os.path.join(here, part), os.path.join(there, part)
    with open(here) as lines:
        rows = lines.readlines()
    with open(there, "w") as out:
        out.writelines(rows[:len(rows) // 2])
    return f"{os.path.join(*relative)} cut to {len(rows) // 2} of {len(rows)} lines, the rest of the folder linked"


def handoff_sdc(source, output):
    text = open(source).read()
    found = re.search(r"^set_input_delay -clock \S+ -min (-?[0-9.]+) (\[get_ports [^]]*\])$", text, re.M)
    if not found:
        raise RuntimeError(f"no minimum input delay in {source}")
    later = float(found.group(1)) + 0.010
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as out:
        out.write(text[:found.start(1)] + f"{later:.6f}" + text[found.end(1):])
    return f"minimum input delay of {found.group(2)} moved from {found.group(1)} to {later:.6f} ns"


def sources(source, output):
    text = open(source).read()
    found = re.search(r'^(\s*\["TopMetal2", )([0-9.]+), ([0-9.]+)\]', text, re.M)
    if not found:
        raise RuntimeError(f"no TopMetal2 point in {source}")
    moved = float(found.group(2)) + 5.0
    with open(output, "w") as out:
        out.write(text[:found.start(2)] + f"{moved:.3f}" + text[found.end(2):])
    return f"first point moved from x {found.group(2)} to {moved:.3f} um"


def combined(source, output):
    # the top's sign-off folder, with the first partition's VDD pin 40 mV lower
    if os.path.lexists(output):
        shutil.rmtree(output)
    os.makedirs(os.path.join(output, "ir"))
    shutil.copy(os.path.join(source, "report.json"), output)
    for path in glob.glob(os.path.join(source, "ir", "*.voltage.csv")):
        shutil.copy(path, os.path.join(output, "ir"))
    path = os.path.join(output, "ir", "VDD.voltage.csv")
    text = open(path).read()
    found = re.search(r"^(u_quad0,VDD,[^,]*,[^,]*,[^,]*,)([0-9.]+)$", text, re.M)
    if not found:
        raise RuntimeError(f"no VDD pin of u_quad0 in {path}")
    lowered = float(found.group(2)) - 0.040
    with open(path, "w") as out:
        out.write(text[:found.start(2)] + f"{lowered:.6f}" + text[found.end(2):])
    return f"u_quad0's VDD pin moved from {found.group(2)} to {lowered:.6f} V"


KINDS = {"padding": padding, "bands": bands, "bands-gds": bands_gds, "keepout": keepout, "keepout-gds": keepout_gds,
         "clock-layers": clock_layers, "current": current, "floorplan": floorplan, "scan": scan, "clocks": clocks,
         "xstate": xstate, "reset-fanout": reset_fanout, "scan-tieoff": scan_tieoff, "flat-spef": flat_spef,
         "figures": figures, "handoff-sdc": handoff_sdc, "sources": sources,
         "combined": combined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("source", help="the good database, netlist, parasitics, constraints, RTL folder or build folder")
    parser.add_argument("output")
    args = parser.parse_args()
    if not os.path.exists(args.source):
        print(f"FAIL bad input {args.kind}: missing {args.source}")
        return 2
    try:
        planted = KINDS[args.kind](args.source, args.output)
    except (RuntimeError, StopIteration, OSError) as error:
        print(f"FAIL bad input {args.kind}: {error}")
        return 2
    print(f"bad input {args.kind}: {planted}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
