import argparse
import math
import os
import subprocess
import sys

import odb

BAND_LAYERS = ("Metal5", "Via4", "TopVia1")
TRACK_UM = 0.42

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def setting(path, name):
    result = subprocess.run(["tclsh"], input=f"source {{{path}}}\nputs [set {name}]\n",
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {name} from {path}: {result.stderr.strip()}")
    return float(result.stdout.split()[-1])


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def partition_band(block, channel):
    # as the partition's floorplan places it: from the first Metal5 track at or above the sram row,
    # a quarter of the strip pitch tall
    dbu = block.getDbUnitsPerMicron()
    rows = {i.getLocation()[1] for i in block.getInsts() if i.getMaster().isBlock()}
    if len(rows) != 1:
        raise RuntimeError(f"{len(rows)} sram rows in the partition")
    pitch = block.getDieArea().dy() / dbu + channel
    bottom = math.ceil(rows.pop() / dbu / TRACK_UM) * TRACK_UM
    return round(bottom * dbu), round((bottom + pitch / 4) * dbu)


def bands_of(block, level, channel, partition):
    die = block.getDieArea()
    bottom, top = partition_band(partition or block, channel)
    if level == "cdr_quad":
        return [(die.xMin(), bottom, die.xMax(), top)]
    # the top repeats the partition's band at each partition pitch, across its own column too
    origins = sorted(i.getLocation()[1] for i in block.getInsts() if i.getMaster().getName() == "cdr_quad")
    bands = [(die.xMin(), y + bottom, die.xMax(), y + top) for y in origins]

    # the top's own band, which makes up the quarter of its tracks, is a full-width Metal5 blockage outside them
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if box.getTechLayer().getName() == "Metal5" and box.xMin() == die.xMin() and box.xMax() == die.xMax() \
                and rect not in bands:
            bands.append(rect)
    return bands


def inside(rect, bands):
    return any(rect[0] < b[2] and b[0] < rect[2] and rect[1] < b[3] and b[1] < rect[3] for b in bands)


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via is not None else set()


def database_shapes(block, bands):
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    layers = via_layers(sbox.getTechVia() or sbox.getBlockVia())
                else:
                    layers = {sbox.getTechLayer().getName()}
                rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if "Metal5" in layers and inside(rect, bands):
                    found.append((net.getName(), "supply via" if sbox.isVia() else "supply wire", rect))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                layers = via_layers(item.getTechVia() or item.getVia()) if item.isVia() else {item.getTechLayer().getName()}
                box = item.getBox()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if "Metal5" in layers and inside(rect, bands):
                    found.append((net.getName(), "via" if item.isVia() else "wire", rect))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pbox in bpin.getBoxes():
                rect = (pbox.xMin(), pbox.yMin(), pbox.xMax(), pbox.yMax())
                if pbox.getTechLayer().getName() in BAND_LAYERS and inside(rect, bands):
                    found.append((bterm.getName(), "pin", rect))
    return found


def gds_layers(map_file):
    # drawn, pin and fill datatypes of the band layers, as the kit's map assigns them
    pairs = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] in BAND_LAYERS:
                if set(fields[1].split(",")) & {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}:
                    pairs.add((int(fields[2]), int(fields[3])))
    return sorted(pairs)


def check_gds(path, top, bands, dbu):
    import klayout.db as kdb
    map_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    if not os.path.isfile(map_file):
        report(False, "gds inputs", f"missing file {map_file}")
        return
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        report(False, "gds inputs", f"no cell {top} in {path}")
        return
    scale = 1 / (layout.dbu * dbu)
    region = kdb.Region()
    for band in bands:
        region.insert(kdb.Box(*[round(v * scale) for v in band]))
    pairs = gds_layers(map_file)
    if not pairs:
        report(False, "gds inputs", f"no band layers in {map_file}")
        return
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        hits = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index)) & region
        where = ""
        if not hits.is_empty():
            box = hits.bbox()
            where = f", within ({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}) " \
                    f"({box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f}) um"
        report(hits.is_empty(), f"gds layer {number}/{datatype}", f"{hits.count()} shapes in the bands{where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("level", choices=["cdr_quad", "hornby_cdr"])
    parser.add_argument("--gds")
    parser.add_argument("--partition", help="the partition's database, for the band's place at the top")
    args = parser.parse_args()
    setup = "flow/cdr_quad/setup.tcl"
    for path in [args.database, setup, args.gds, args.partition]:
        if path and not os.path.isfile(path):
            report(False, "inputs", f"missing file {path}")
            return 2
    if args.level == "hornby_cdr" and not args.partition:
        report(False, "inputs", "the top needs --partition")
        return 2
    try:
        channel = setting(setup, "channel")
        block = read_block(args.database)
        partition = read_block(args.partition) if args.partition else None
        bands = bands_of(block, args.level, channel, partition)
    except Exception as error:
        report(False, "inputs", str(error))
        return 2
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    for band in bands:
        print(f"INFO band {band[1] / dbu:.2f} to {band[3] / dbu:.2f} um")

    # a quarter of the outline's horizontal Metal5 tracks lie in the bands
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("Metal5"))
    tracks = [y for y in (grid.getGridY() if grid else []) if die.yMin() <= y <= die.yMax()]
    reserved = [y for y in tracks if any(b[1] <= y <= b[3] for b in bands)]
    share = len(reserved) / len(tracks) if tracks else 0
    report(share >= 0.25, "band share", f"{len(bands)} bands hold {len(reserved)} of {len(tracks)} Metal5 tracks "
           f"({100 * share:.1f}%), a quarter required")

    # the floorplan's blockages must cover the same bands on each band layer
    for layer in BAND_LAYERS:
        blocked = {(o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax())
                   for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == layer}
        missing = [b for b in bands if b not in blocked]
        report(not missing, f"{layer} blockage", f"{len(bands) - len(missing)} of {len(bands)} bands blocked")

    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    report(routed > 0, "routed", f"{routed} nets with routed wires in {args.database}")
    found = database_shapes(block, bands)
    nets = sorted({name for name, _, _ in found})
    report(not found, "database", f"{len(found)} Metal5 wires, vias and pins in the bands, on nets {nets[:5]}")
    for name, kind, rect in found[:10]:
        print(f"FAIL band {kind} {name}: ({rect[0] / dbu:.2f} {rect[1] / dbu:.2f}) ({rect[2] / dbu:.2f} {rect[3] / dbu:.2f})")
    if args.gds:
        try:
            check_gds(args.gds, block.getName(), bands, dbu)
        except Exception as error:
            report(False, "gds", str(error))
    print(f"{'FAIL' if failures else 'PASS'} bands {args.level}: {len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
