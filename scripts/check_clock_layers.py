import os
import sys

import odb

# lowest layer of a clock trunk, and the clock ports that root the trees
TRUNK_BOTTOM = {"cdr_quad": "Metal4", "hornby_cdr": "Metal5"}
ROOTS = {"cdr_quad": ["clk_core"], "hornby_cdr": ["clk_core", "clk_ctrl"]}
# a wire or via below the trunk layer that lies wholly within this distance of the outline of one pin of its
# own net is the via stack from that pin up to the trunk layer
PIN_ACCESS_UM = 1.0


def signal_iterms(inst, io_type):
    return [t for t in inst.getITerms() if t.getIoType() == io_type and t.getNet() is not None
            and t.getMTerm().getSigType() not in ("POWER", "GROUND")]


def is_clock_cell(inst):
    # buffers and inverters of the tree, and clock gates, which pass the clock from CLK to GCLK
    master = inst.getMaster()
    if master.isBlock():
        return False
    if master.findMTerm("GCLK") is not None:
        return True
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() not in ("POWER", "GROUND")]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isSequential()


def clock_output(inst):
    name = "GCLK" if inst.getMaster().findMTerm("GCLK") is not None else None
    outputs = signal_iterms(inst, "OUTPUT")
    chosen = [t for t in outputs if name is None or t.getMTerm().getName() == name]
    return chosen[0].getNet() if chosen else None


def trunk_nets(block, roots):
    # walk each tree from its port; a net is trunk when the port drives it or it drives further clock cells
    trunks = {}
    queue = []
    for root in roots:
        bterm = block.findBTerm(root)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {root} missing or unconnected")
        queue.append((bterm.getNet(), True))
    seen = set()
    while queue:
        net, from_root = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        cells = [t.getInst() for t in net.getITerms() if t.getIoType() == "INPUT" and is_clock_cell(t.getInst())
                 and (t.getInst().getMaster().findMTerm("GCLK") is None or t.getMTerm().getName() == "CLK")]
        if from_root or cells:
            trunks[net.getName()] = net
        for inst in cells:
            following = clock_output(inst)
            if following is not None:
                queue.append((following, False))
    return trunks


def grown(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def within(rect, area):
    return area[0] <= rect[0] and area[1] <= rect[1] and rect[2] <= area[2] and rect[3] <= area[3]


def pin_areas(net, margin):
    return [grown(terminal.getBBox(), margin) for terminal in list(net.getITerms()) + list(net.getBTerms())]


def add(totals, layer, length):
    totals[layer] = totals.get(layer, 0.0) + length


def layer_list(totals):
    return ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(totals.items())) or "none"


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in TRUNK_BOTTOM:
        print("usage: openroad -python scripts/check_clock_layers.py DATABASE cdr_quad|hornby_cdr")
        return 2
    database, level = sys.argv[1:3]
    if not os.path.isfile(database):
        print(f"FAIL inputs: missing file {database}")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    bottom = tech.findLayer(TRUNK_BOTTOM[level]).getRoutingLevel()
    try:
        trunks = trunk_nets(block, ROOTS[level])
    except RuntimeError as error:
        print(f"FAIL inputs: {error}")
        return 2

    failed = 0
    unrouted = []
    access = {}
    detour = {}
    detour_vias = 0
    for name, net in sorted(trunks.items()):
        wire = net.getWire()
        if wire is None:
            unrouted.append(name)
            continue
        pins = pin_areas(net, PIN_ACCESS_UM * dbu)
        low = {}
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    if via.getBottomLayer().getRoutingLevel() < bottom and not any(within(rect, pin) for pin in pins):
                        vias += 1
                    continue
                layer = item.getTechLayer()
                if layer.getRoutingLevel() == 0 or layer.getRoutingLevel() >= bottom:
                    continue
                length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
                if any(within(rect, pin) for pin in pins):
                    add(access, layer.getName(), length)
                else:
                    add(low, layer.getName(), length)
        if low or vias:
            failed += 1
            detour_vias += vias
            for layer, length in low.items():
                add(detour, layer, length)
            print(f"FAIL trunk {name}: {layer_list(low)}, {vias} vias below {TRUNK_BOTTOM[level]}")
    print(f"PASS pin access: {layer_list(access)} within {PIN_ACCESS_UM} um of the trunk nets' pins")
    print(f"{'PASS' if not unrouted else 'FAIL'} routed: {len(unrouted)} of {len(trunks)} trunk nets without wires "
          f"{unrouted[:5]}")
    print(f"{'PASS' if not failed else 'FAIL'} trunk layers: {failed} of {len(trunks)} trunk nets, "
          f"{sum(detour.values()):.1f} um ({layer_list(detour)}) and {detour_vias} vias below "
          f"{TRUNK_BOTTOM[level]} outside the pin access")
    bad = bool(failed or unrouted or not trunks)
    print(f"{'FAIL' if bad else 'PASS'} clock layers {level} {os.path.basename(database)}: {len(trunks)} trunk nets")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
