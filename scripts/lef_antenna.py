# usage: openroad -python -exit scripts/lef_antenna.py DATABASE LEF
# Adds the antenna model of each signal pin of a level to the level's abstract, from the database that the
# abstract was written from. The kit's rules are a cumulative metal area ratio and a ratio for each cut layer,
# so a pin carries the metal and cut areas of its net inside the level (none before routing), the gate area
# that the net reaches (from the cells' and memories' own LEF) and the diffusion area of its drivers and diodes.
import re
import sys

import odb


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    raise SystemExit(f"lef antenna: pin {bterm.getName()} has no shape")


def wire_areas(net, dbu):
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia()
                boxes = via.getBoxes() if via is not None else shape.getVia().getBoxes()
                for box in boxes:
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        area = box.getDX() * box.getDY() / dbu / dbu
                        cut[layer.getName()] = cut.get(layer.getName(), 0.0) + area
            else:
                layer = shape.getTechLayer().getName()
                metal[layer] = metal.get(layer, 0.0) + shape.getDX() * shape.getDY() / dbu / dbu
    return metal, cut


def pin_models(block):
    dbu = block.getDbUnitsPerMicron()
    models = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        if net is None:
            raise SystemExit(f"lef antenna: pin {bterm.getName()} has no net")
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            # like the antenna checker, the largest entry of a cell pin counts
            entries = mterm.getDiffArea()
            if entries:
                diff += max(area for area, layer in entries)
            # a diode's pin is an input with a diffusion area and no gate
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += max(area for area, layer in mterm.getDefaultAntennaModel().getGateArea())
            elif iterm.isInputSignal() and not entries:
                raise SystemExit(f"lef antenna: {mterm.getMaster().getName()}/{mterm.getName()} on "
                                 f"{net.getName()} has no gate area")
        metal, cut = wire_areas(net, dbu)
        models[bterm.getName()] = {"layer": pin_layer(bterm), "gate": gate, "diff": diff,
                                   "metal": metal, "cut": cut, "io": bterm.getIoType()}
    return models


def model_lines(model):
    layer = model["layer"]
    lines = []
    for name in sorted(model["metal"]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {model['metal'][name]:.4f} LAYER {name} ;")
    for name in sorted(model["cut"]):
        lines.append(f"    ANTENNAPARTIALCUTAREA {model['cut'][name]:.4f} LAYER {name} ;")
    if model["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {model['diff']:.4f} LAYER {layer} ;")
    if model["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {model['gate']:.4f} LAYER {layer} ;")
    return lines


def main():
    database, lef = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    models = pin_models(block)

    with open(lef) as stream:
        text = stream.read()
    if "ANTENNA" in text:
        raise SystemExit(f"lef antenna: {lef} already has antenna statements")
    done = set()
    lines = []
    pin = None
    for line in text.split("\n"):
        match = re.match(r"  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        if pin in models and line == "    PORT":
            lines.extend(model_lines(models[pin]))
            done.add(pin)
            pin = None
        lines.append(line)
    missing = set(models) - done
    if missing:
        raise SystemExit(f"lef antenna: {len(missing)} pins not found in {lef}, such as {sorted(missing)[0]}")

    # outputs need a driver; an input that reaches no gate inside is listed
    for name, model in models.items():
        if model["io"] == "OUTPUT" and model["diff"] == 0:
            raise SystemExit(f"lef antenna: output {name} has no driver")
    unloaded = sorted(name for name, model in models.items() if model["io"] == "INPUT" and model["gate"] == 0)
    if unloaded:
        print(f"lef antenna: {len(unloaded)} inputs reach no gate: {' '.join(unloaded)}")
    with open(lef, "w") as stream:
        stream.write("\n".join(lines))
    inputs = [model for model in models.values() if model["io"] == "INPUT" and model["gate"] > 0]
    routed = sum(1 for model in models.values() if model["metal"])
    print(f"lef antenna: {lef}, {len(models)} signal pins ({routed} with wires inside), "
          f"input gate area {min(m['gate'] for m in inputs):.4f} to {max(m['gate'] for m in inputs):.4f} um2")


if __name__ == "__main__":
    main()
