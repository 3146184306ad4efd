import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

KEEP_OUT_UM = check_floorplan.KEEP_OUT_UM
LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
report = check_floorplan.report


def gds_layers(map_file):
    pairs = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] in LAYERS and fields[1] != "LEFOBS":
                pairs.add((int(fields[2]), int(fields[3])))
    return sorted(pairs)


def check_gds(path, top):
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
    bbox = cell.bbox()
    size = round(KEEP_OUT_UM / layout.dbu)
    corner = kdb.Box(bbox.right - size, bbox.top - size, bbox.right, bbox.top)
    # vias are cells in a streamed layout, and their layers are judged below
    instances = [layout.cell(i.cell_index).name for i in cell.each_overlapping_inst(corner)]
    instances = [name for name in instances if not name.startswith("VIA")]
    report(not instances, "gds cells", f"{len(instances)} cell instances in the north-east corner {instances[:5]}")
    pairs = gds_layers(map_file)
    report(bool(pairs), "gds layers", f"{len(pairs)} Metal1 to Metal4 layers in the kit's map")
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        hits = kdb.Region(cell.begin_shapes_rec_overlapping(index, corner)) & kdb.Region(corner)
        report(hits.is_empty(), f"gds layer {number}/{datatype}", f"{hits.count()} shapes in the north-east corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("level", choices=["hornby_cdr"])
    parser.add_argument("--gds")
    args = parser.parse_args()
    for path in (args.database, args.gds):
        if path and not os.path.isfile(path):
            print(f"FAIL inputs: missing file {path}")
            return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # cells, wires, pins, rows and blockages in the corner, as the floorplan check judges them
    check_floorplan.check_keep_out(block, db.getTech())
    if args.gds:
        try:
            check_gds(args.gds, block.getName())
        except Exception as error:
            report(False, "gds", str(error))
    failures = check_floorplan.failures
    print(f"{'FAIL' if failures else 'PASS'} keep-out {args.level} {os.path.basename(args.database)}: "
          f"{len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
