import csv
import os
import re
import sys

import odb

TILE = 10000
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def limits_of(lef):
    # DCCURRENTDENSITY AVERAGE in mA per um of width on routing layers and mA per cut on cut layers
    limits = {}
    text = open(lef).read()
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        for line in body.splitlines():
            if "DCCURRENTDENSITY" not in line:
                continue
            found = re.match(r"\s*DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", line)
            if not found:
                raise RuntimeError(f"unparsed current limit of {name}: {line.strip()}")
            limits[name] = float(found.group(1))
    return limits


def tiles(box):
    for x in range(box[0] // TILE, box[2] // TILE + 1):
        for y in range(box[1] // TILE, box[3] // TILE + 1):
            yield x, y


def supply_shapes(block, net_name):
    # wires by layer, and vias by the pair of layers they join, with their number of cuts
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"no net {net_name} in the database")
    index = {}
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                cut = [b for b in via.getBoxes() if b.getTechLayer().getType() == "CUT"]
                entry = (layers, box, len(cut))
            else:
                entry = (sbox.getTechLayer().getName(), box, None)
            for tile in tiles(box):
                index.setdefault(tile, []).append(entry)
    # pins of macros and cells carry current too, as the solver sees them
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() != "ROUTING":
                continue
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for tile in tiles(box):
                index.setdefault(tile, []).append((layer.getName(), box, None))
    return index


def covers(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    if len(sys.argv) < 4 or sys.argv[2] not in ("cdr_quad", "hornby_cdr"):
        print("usage: openroad -python scripts/check_current_density.py DATABASE cdr_quad|hornby_cdr NET.current.csv...")
        return 2
    database, level, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    for path in [database, lef] + tables:
        if not os.path.isfile(path):
            report(False, "inputs", f"missing file {path}")
            return 2
    try:
        limits = limits_of(lef)
    except RuntimeError as error:
        report(False, "inputs", str(error))
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    for table in tables:
        net = os.path.basename(table).split(".")[0]
        try:
            index = supply_shapes(block, net)
        except RuntimeError as error:
            report(False, net, str(error))
            continue
        worst = {}
        over = {}
        unmatched = []
        pins = 0
        with open(table) as stream:
            reader = csv.reader(stream)
            if next(reader, None) != COLUMNS:
                report(False, net, f"{table} does not start with the header {','.join(COLUMNS)}")
                continue
            for row in reader:
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(v) * dbu) for v in (row[1], row[2], row[4], row[5]))
                    amperes = abs(float(row[6]))
                except (IndexError, ValueError):
                    unmatched.append(",".join(row))
                    continue
                candidates = index.get((x0 // TILE, y0 // TILE), []) + index.get((x1 // TILE, y1 // TILE), [])
                if layer0 == layer1 and x0 != x1 and y0 != y1:
                    # the solver joins each cell's supply pin to its rail by a slanted resistor
                    pins += 1
                    continue
                if layer0 == layer1:
                    horizontal = y0 == y1
                    shapes = [b for name, b, _ in candidates if name == layer0 and covers(b, x0, y0) and covers(b, x1, y1)]
                    widths = [(b[3] - b[1]) if horizontal else (b[2] - b[0]) for b in shapes]
                    layer, size = layer0, max(widths) / dbu if widths else None
                    pin_shapes = [b for name, b, kind in candidates if name == layer0 and kind is None]
                    if not shapes and any(covers(b, x0, y0) for b in pin_shapes) and \
                            any(covers(b, x1, y1) for b in pin_shapes):
                        # a run inside a cell's supply pin that spans two of its rectangles
                        pins += 1
                        continue
                else:
                    pair = {layer0, layer1}
                    # the solver may put a via's nodes off the cut, so any via that meets the span
                    # between them counts, the one with fewest cuts first
                    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    cuts = [n for name, b, n in candidates if isinstance(name, tuple) and set(name) == pair
                            and b[0] <= span[2] and span[0] <= b[2] and b[1] <= span[3] and span[1] <= b[3]]
                    below = tech.findLayer(layer0).getRoutingLevel() < tech.findLayer(layer1).getRoutingLevel()
                    lower = tech.findLayer(layer0 if below else layer1)
                    layer, size = lower.getUpperLayer().getName(), min(cuts) if cuts else None
                if not size:
                    unmatched.append(",".join(row))
                    continue
                density = 1000 * amperes / size
                if density > worst.get(layer, (0, ""))[0]:
                    worst[layer] = (density, f"({row[1]} {row[2]})")
                if layer not in limits:
                    unmatched.append(",".join(row))
                elif density > limits[layer]:
                    over[layer] = over.get(layer, 0) + 1
        for layer, (density, where) in sorted(worst.items(), key=lambda item: tech.findLayer(item[0]).getNumber()):
            unit = "mA per cut" if tech.findLayer(layer).getType() == "CUT" else "mA/um"
            limit = limits.get(layer)
            report(layer in limits and not over.get(layer), f"{net} {layer}",
                   f"worst {density:.4f} {unit} at {where}, limit {limit} ({100 * density / limit:.1f}%), "
                   f"{over.get(layer, 0)} segments over" if limit else f"worst {density:.4f} {unit}, no limit in the LEF")
        report(not unmatched and bool(worst), f"{net} segments",
               f"{len(unmatched)} rows with no wire or via of the net in the database {unmatched[:2]}, "
               f"{pins} cell pin connections left out")
    print(f"{'FAIL' if failures else 'PASS'} current density {level}: {len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
