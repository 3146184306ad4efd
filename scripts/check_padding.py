import bisect
import os
import sys

import odb

LEVELS = ("cdr_quad", "hornby_cdr")


def is_filler(master):
    name = master.getName()
    return master.isFiller() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap")


def is_rule_cell(master):
    signals = [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK")]
    return master.findMTerm("SCD") is not None or len(signals) >= 5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in LEVELS:
        print("usage: openroad -python scripts/check_padding.py DATABASE cdr_quad|hornby_cdr")
        return 2
    database, level = sys.argv[1:3]
    if not os.path.isfile(database):
        print(f"FAIL inputs: missing file {database}")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if block is None or not block.getRows():
        print(f"FAIL inputs: no block with rows in {database}")
        return 2

    # cells by row, fill left out; macros and hard blockages end a row as its own ends do
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))
    edges = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in
             [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()] +
             [k.getBBox() for k in block.getBlockages() if not k.isSoft()]]
    placed = {}
    rule_cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
        if is_rule_cell(master):
            rule_cells.append(inst)
    for cells in placed.values():
        cells.sort()

    missing = []
    for inst in rule_cells:
        box = inst.getBBox()
        y = box.yMin()
        row = [r for r in rows.get(y, []) if r[0] <= box.xMin() and box.xMax() <= r[1]]
        if not row:
            missing.append((inst.getName(), "not in a row"))
            continue
        start, end, site = row[0]
        cells = placed[y]
        index = bisect.bisect_left(cells, (box.xMin(), box.xMax(), inst.getName()))
        sides = {"left": (box.xMin() - site, box.xMin()), "right": (box.xMax(), box.xMax() + site)}
        for side, (x0, x1) in sides.items():
            if x0 < start or x1 > end:
                continue
            if any(overlaps((x0, y, x1, box.yMax()), edge) for edge in edges):
                continue
            neighbour = cells[index - 1] if side == "left" and index > 0 else None
            if side == "right" and index + 1 < len(cells):
                neighbour = cells[index + 1]
            if neighbour and neighbour[0] < x1 and x0 < neighbour[1]:
                missing.append((inst.getName(), f"{side} site taken by {neighbour[2]}"))

    print(f"{'PASS' if not unplaced else 'FAIL'} placed: {unplaced} cells without a placement")
    print(f"{'PASS' if not missing else 'FAIL'} padding: {len(missing)} of {len(rule_cells)} scan flops and cells "
          f"with five or more signal pins lack a free site beside them")
    for name, detail in missing[:20]:
        print(f"FAIL padding {name}: {detail}")
    failed = bool(unplaced or missing or not rule_cells)
    print(f"{'FAIL' if failed else 'PASS'} padding {level} {os.path.basename(database)}: {len(rule_cells)} rule cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
