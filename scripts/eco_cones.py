#!/usr/bin/env python3
# usage: eco_cones.py NEW_NETLIST OLD_NETLIST LIBERTY PATCH RTL_DIR OUT_TCL REPORT [LEF]...
# Registers of both netlists are simulated on shared random values; the sign-off equivalence check proves
# the result, the simulation only chooses what to copy
import hashlib
import random
import re
import sys

WORDS = 40
WIDTH = 64 * WORDS
# random lanes, then corner lanes (see random_word)
CORNER_LANES = 8 * WIDTH
MASK = (1 << (WIDTH + CORNER_LANES)) - 1
SCAN_PINS = {"SCD", "SCE"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
    return pattern.findall(text)


def db_name(item):
    # the layout database keeps the brackets of an escaped name escaped, and a bus bit plain
    if item.startswith("\\"):
        return item[1:].replace("[", "\\[").replace("]", "\\]")
    return item


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.widths = {}
        self.alias = {}
        self.parse(tokens(open(path).read()))

    def parse(self, items):
        position = 0
        count = len(items)

        def expression(start):
            # a net expression as bits, most significant first
            item = items[start]
            if item == "{":
                bits = []
                index = start + 1
                while items[index] != "}":
                    if items[index] == ",":
                        index += 1
                        continue
                    more, index = expression(index)
                    bits += more
                return bits, index + 1
            if "'" in item:
                size, value = item.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))], start + 1
            name = db_name(item)
            index = start + 1
            if index < count and items[index] == "[" and not item.startswith("\\"):
                high = int(items[index + 1])
                if items[index + 2] == ":":
                    low = int(items[index + 3])
                    step = 1 if low >= high else -1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
                return [f"{name}[{high}]"], index + 3
            if name in self.widths:
                high, low = self.widths[name]
                step = 1 if low >= high else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [name], index

        while position < count:
            item = items[position]
            if item in ("module", "endmodule"):
                if item == "module":
                    while items[position] != ";":
                        position += 1
                position += 1
                continue
            if item in ("input", "output", "wire", "inout"):
                position += 1
                span = None
                if items[position] == "[":
                    span = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = db_name(items[position])
                        if span:
                            self.widths[name] = span
                        if item in ("input", "output"):
                            bits = [name] if not span else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                            for bit in bits:
                                self.ports[bit] = item
                    position += 1
                position += 1
                continue
            if item == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
                continue
            master = item
            name = db_name(items[position + 1])
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ".":
                    pin = items[position + 1]
                    bits, position = expression(position + 3)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    position += 1
            position += 2
            self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            cells[cell] = {"pins": {}, "sequential": False, "clock": set()}
            continue
        if cell is None:
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            cells[cell]["pins"][pin] = {"direction": None, "function": None}
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells[cell]["sequential"] = True
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if found and pin:
            cells[cell]["pins"][pin]["direction"] = found.group(1)
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and pin:
            cells[cell]["pins"][pin]["function"] = found.group(1)
        if re.match(r"\s*clock\s*:\s*true", line) and pin:
            cells[cell]["clock"].add(pin)
    return cells


def lef_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            macros[macro] = {pin: direction for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
    return macros


def python_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    if function.strip() == "1":
        text = "MASK"
    return compile(f"({text}) & MASK", function, "eval")


class Model:
    """one netlist with its cells classified against the kit's Liberty and the blocks' LEF"""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.lib = cells
        self.macros = macros
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.compiled = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if master in cells and cells[master]["sequential"]:
                self.registers[name] = master

    def direction(self, master, pin):
        if master in self.lib:
            entry = self.lib[master]["pins"].get(pin)
            return entry["direction"] if entry else None
        base = pin.split("[")[0]
        pins = self.macros.get(master, {})
        for key in (pin, base):
            if key in pins:
                return pins[key].lower()
        for key, direction in pins.items():
            if key.split("[")[0] == base:
                return direction.lower()
        raise RuntimeError(f"no direction for {master}/{pin}")

    def kind(self, master):
        if master not in self.lib:
            return "macro"
        if self.lib[master]["sequential"]:
            return "register"
        pins = self.lib[master]["pins"]
        outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
        if not outputs:
            return "passive"
        functions = [pins[pin]["function"] for pin in outputs]
        if any(function in ("0", "1") for function in functions):
            return "tie"
        if any(function is None or "int_" in function or "IQ" in function for function in functions):
            return "clock_gate"
        return "gate"

    def data_pins(self, name):
        master, pins = self.netlist.cells[name]
        clocks = self.lib[master]["clock"]
        return [pin for pin in sorted(pins) if self.direction(master, pin) == "input" and pin not in clocks
                and pin not in SCAN_PINS]

    def output_pin(self, name):
        master, pins = self.netlist.cells[name]
        return [pin for pin in pins if self.direction(master, pin) == "output"]


def register_key(model, name):
    if name.endswith("_reg"):
        return name
    master, pins = model.netlist.cells[name]
    for pin in model.output_pin(name):
        net = pins[pin]
        if not re.fullmatch(r"_\d+_", net) and not net.startswith("net"):
            return "q:" + net
    return "unnamed:" + name


class Simulation:
    def __init__(self, model, leaf_value):
        self.model = model
        self.leaf_value = leaf_value
        self.values = {}

    def value(self, net):
        model = self.model
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in model.driver:
                self.values[current] = self.leaf_value(("port", current) if current in model.netlist.ports
                                                       else ("floating", current))
                stack.pop()
                continue
            cell, pin = model.driver[current]
            master, pins = model.netlist.cells[cell]
            kind = model.kind(master)
            if kind in ("register", "macro", "clock_gate"):
                function = model.lib[master]["pins"][pin]["function"] if kind == "register" else None
                if function == "IQN":
                    self.values[current] = ~self.leaf_value(("cell", cell, "IQ")) & MASK
                elif function == "IQ":
                    self.values[current] = self.leaf_value(("cell", cell, "IQ"))
                else:
                    self.values[current] = self.leaf_value(("cell", cell, pin))
                stack.pop()
                continue
            entry = model.lib[master]["pins"][pin]
            inputs = [other for other in pins if model.direction(master, other) == "input"]
            missing = [pins[other] for other in inputs if pins[other] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in model.compiled:
                model.compiled[key] = python_function(entry["function"])
            scope = {"v": {other: self.values[pins[other]] for other in inputs}, "MASK": MASK}
            self.values[current] = eval(model.compiled[key], scope)
            stack.pop()
        return self.values[net]


# values that a bus takes in the corner lanes: the ends of its range and the neighbours of each power of two,
# so that compares of a counter with a constant, such as a bin count of 257, come true in some lanes
CORNERS = sorted({value for bit in range(1, 33) for value in ((1 << bit) - 2, (1 << bit) - 1, 1 << bit,
                                                                 (1 << bit) + 1, (1 << bit) + 2)} | {0, 1})


def bus_bit(key):
    # the bus and bit of a leaf named like name[3]_reg or name[3], else None
    text = key[1] if len(key) > 1 else ""
    match = re.fullmatch(r"(.*?)\\?\[(\d+)\\?\](_reg)?", text)
    if not match:
        return None
    return (key[0], match.group(1), key[2] if len(key) > 2 else ""), int(match.group(2))


def random_word(key):
    # uniform, mostly-zero and mostly-one bits, so that sums and wide compares reach their equal cases too;
    # then the corner lanes, in which every bit of a bus takes its bit of one corner value of that lane. In
    # release 1.4's first complete run the random lanes alone missed a push that the patch adds at bin counts
    # 257 and 258 at k = 7, and sign-off's equivalence check found 101 registers wrong
    local = random.Random(hashlib.sha256(repr(key).encode()).digest())
    part = WIDTH // 4
    uniform = local.getrandbits(2 * part)
    sparse = local.getrandbits(part) & local.getrandbits(part) & local.getrandbits(part)
    dense = local.getrandbits(part) | local.getrandbits(part) | local.getrandbits(part)
    word = uniform | (sparse << (2 * part)) | (dense << (3 * part))
    found = bus_bit(key)
    if found is None:
        corner = local.getrandbits(CORNER_LANES)
    else:
        bus, bit = found
        lanes = random.Random(hashlib.sha256(repr(bus).encode()).digest())
        corner = 0
        for lane in range(CORNER_LANES):
            if (CORNERS[lanes.randrange(len(CORNERS))] >> bit) & 1:
                corner |= 1 << lane
    return word | (corner << WIDTH)


def touched_instances(patch, rtl_dir):
    modules = []
    for path in re.findall(r"^\+\+\+ b/(\S+)", open(patch).read(), re.M):
        text = open(f"{rtl_dir}/{path.split('/', 1)[1]}").read() if path.startswith("rtl/") else ""
        modules += re.findall(r"^\s*module\s+(\w+)", text, re.M)
    return modules


def instance_paths(rtl_dir, top, modules):
    import glob
    children = {}
    for path in glob.glob(f"{rtl_dir}/*.v"):
        text = open(path).read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            children[module] = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S)
    paths = {}
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for child, instance in children.get(module, []):
            if child not in children:
                continue
            path = f"{prefix}{instance}"
            if child in modules:
                paths.setdefault(child, []).append(path)
            stack.append((child, path + "."))
    return paths


def main():
    new_path, old_path, lib_path, patch, rtl_dir, out_path, report_path = sys.argv[1:8]
    cells = liberty(lib_path)
    macros = lef_pins(sys.argv[8:])
    new = Model(Netlist(new_path), cells, macros)
    old = Model(Netlist(old_path), cells, macros)

    # registers matched by name, Q net, and then next-state function
    new_keys = {register_key(new, name): name for name in new.registers}
    old_keys = {register_key(old, name): name for name in old.registers}
    leaves = {}

    def leaf(model, key_of):
        def value(item):
            key = key_of(item)
            if key not in leaves:
                leaves[key] = random_word(key)
            return leaves[key]
        return value

    def key_function(model, keys_by_name):
        def key_of(item):
            if item[0] == "cell":
                cell, pin = item[1], item[2]
                if cell in keys_by_name:
                    return ("reg", keys_by_name[cell], pin)
                return ("cell", cell, pin)
            return item
        return key_of

    matched = {key for key in new_keys if key in old_keys and not key.startswith("unnamed:")}
    # the registers left unmatched by name pair by function, named or not: a register that one synthesis
    # names from its output wire can come out of the other unnamed
    unnamed_new = [key for key in new_keys if key not in matched]
    unnamed_old = [key for key in old_keys if key not in matched]
    pairs = {}
    for _ in range(4):
        # registers still unpaired share one value, so that a register that feeds itself can still pair
        new_names = {name: "new:" + key for key, name in new_keys.items()}
        new_names.update({new_keys[key]: key for key in matched})
        new_names.update({new_keys[key]: "unpaired" for key in unnamed_new if key not in pairs.values()})
        old_names = {name: "old:" + key for key, name in old_keys.items()}
        old_names.update({old_keys[key]: key for key in matched})
        old_names.update({old_keys[key]: pairs.get(key, "unpaired") for key in unnamed_old})
        new_names.update({new_keys[key]: key for key in pairs.values() if key in new_keys})
        new_sim = Simulation(new, leaf(new, key_function(new, new_names)))
        old_sim = Simulation(old, leaf(old, key_function(old, old_names)))
        signatures = {}
        for key in unnamed_new:
            if key in pairs.values():
                continue
            name = new_keys[key]
            signature = tuple(new_sim.value(new.netlist.cells[name][1][pin]) for pin in new.data_pins(name))
            signatures.setdefault(signature, []).append(key)
        found = 0
        for key in unnamed_old:
            if key in pairs:
                continue
            name = old_keys[key]
            signature = tuple(old_sim.value(old.netlist.cells[name][1][pin]) for pin in old.data_pins(name))
            if len(signatures.get(signature, [])) == 1:
                pairs[key] = signatures.pop(signature)[0]
                found += 1
        if not found:
            break

    # final naming: a register of both netlists carries one key
    new_names = {new_keys[key]: key for key in matched}
    old_names = {old_keys[key]: key for key in matched}
    for old_key, new_key in pairs.items():
        new_names[new_keys[new_key]] = new_key
        old_names[old_keys[old_key]] = new_key
    for key in unnamed_new:
        new_names.setdefault(new_keys[key], "new:" + key)
    for key in unnamed_old:
        old_names.setdefault(old_keys[key], "old:" + key)
    for key in new_keys:
        if not key.startswith("unnamed:") and key not in old_keys:
            new_names.setdefault(new_keys[key], "new:" + key)
    for key in old_keys:
        if not key.startswith("unnamed:") and key not in new_keys:
            old_names.setdefault(old_keys[key], "old:" + key)
    new_sim = Simulation(new, leaf(new, key_function(new, new_names)))
    old_sim = Simulation(old, leaf(old, key_function(old, old_names)))
    old_by_key = {key: name for name, key in old_names.items()}

    added = sorted(name for name, key in new_names.items() if key.startswith("new:"))
    removed = sorted(name for name, key in old_names.items() if key.startswith("old:"))
    changed = []
    endpoints = []
    for name in sorted(new.registers):
        key = new_names[name]
        if key.startswith("new:"):
            endpoints.append(("register", name, "D", new.netlist.cells[name][1]["D"]))
            continue
        old_name = old_by_key[key]
        differs = []
        for pin in new.data_pins(name):
            new_net = new.netlist.cells[name][1][pin]
            old_net = old.netlist.cells[old_name][1].get(pin)
            if old_net is None or new_sim.value(new_net) != old_sim.value(old_net):
                differs.append(pin)
        if differs:
            changed.append(old_name)
            for pin in differs:
                endpoints.append(("register", old_name, pin, new.netlist.cells[name][1][pin]))

    # partition inputs and output ports
    for name, (master, pins) in sorted(new.netlist.cells.items()):
        if new.kind(master) != "macro":
            continue
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != "input" or pin.startswith("clk") or pin.startswith("scan_in"):
                continue
            old_net = old.netlist.cells[name][1][pin]
            if new_sim.value(net) != old_sim.value(old_net):
                endpoints.append(("pin", name, pin, net))
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if new_sim.value(new.netlist.resolve(port)) != old_sim.value(old.netlist.resolve(port)):
            endpoints.append(("port", port, "", new.netlist.resolve(port)))

    # nets of the layout that already carry a function, so that a cone stops there instead of copying it;
    # a net behind a buffer or delay cell is taken only where no logic gate drives the same function
    # a net whose cone reaches a removed register goes with it
    removed_set = set(removed)
    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            if current not in old.driver:
                tainted[current] = False
                stack.pop()
                continue
            cell, pin = old.driver[current]
            master, pins = old.netlist.cells[cell]
            kind = old.kind(master)
            if kind != "gate":
                tainted[current] = cell in removed_set
                stack.pop()
                continue
            inputs = [pins[other] for other in pins if old.direction(master, other) == "input"]
            missing = [other for other in inputs if other not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[current] = any(tainted[other] for other in inputs)
            stack.pop()
        return tainted[net]

    existing = {}
    for net, (cell, pin) in sorted(old.driver.items()):
        master = old.netlist.cells[cell][0]
        kind = old.kind(master)
        if kind not in ("gate", "register", "macro"):
            continue
        if kind == "register" and old_names.get(cell, "").startswith("old:"):
            continue
        value = old_sim.value(net)
        if value in (0, MASK) or is_tainted(net):
            continue
        plain = kind == "gate" and old.lib[master]["pins"][pin]["function"] in ("A", "(A)")
        if value not in existing or (existing[value][1] and not plain):
            existing[value] = (net, plain)

    # cones of the new netlist, copied with new names
    gate_names = {}
    net_names = {}
    copied = []
    reused = set()

    def reference(net):
        if net.startswith("const:"):
            return "const " + net[-1]
        if net not in new.driver:
            if net in new.netlist.ports:
                return "port {" + net + "}"
            raise RuntimeError(f"eco: undriven net {net} in the new netlist")
        cell, pin = new.driver[net]
        master = new.netlist.cells[cell][0]
        kind = new.kind(master)
        if kind == "register":
            key = new_names[cell]
            target = old_by_key.get(key, cell) if not key.startswith("new:") else new_register_name(cell)
            return "cell {" + target + "} " + pin
        if kind == "macro":
            return "cell {" + cell + "} {" + pin + "}"
        if kind == "tie":
            function = new.lib[master]["pins"][pin]["function"]
            return "const " + function
        if kind != "gate":
            raise RuntimeError(f"eco: {kind} {cell} inside a cone")
        value = new_sim.value(net)
        if value in existing:
            reused.add(existing[value][0])
            return "net {" + existing[value][0] + "}"
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names) + 1}"
            stack.append(cell)
        return "net " + net_names[net]

    register_names = {}

    def new_register_name(cell):
        if cell not in register_names:
            register_names[cell] = cell if cell.endswith("_reg") else f"eco_reg_{len(register_names) + 1}"
        return register_names[cell]

    for cell in added:
        new_register_name(cell)
    connections = []
    stack = []
    for kind, name, pin, net in endpoints:
        target = new_register_name(name) if kind == "register" and name in register_names else name
        connections.append((kind, target, pin, reference(net)))
        while stack:
            cell = stack.pop()
            if cell in gate_names:
                continue
            gate_names[cell] = f"eco_cell_{len(gate_names) + 1}"
            master, pins = new.netlist.cells[cell]
            entries = []
            for pin_name, pin_net in sorted(pins.items()):
                entries.append("{" + pin_name + "} {" + reference(pin_net) + "}")
            copied.append((gate_names[cell], master, entries))

    # a donor for each pin of a new register that the layout already distributes: an unchanged register whose
    # pin has the same net in the new netlist
    unchanged = [name for name in new.registers if not new_names[name].startswith("new:")
                 and old_by_key[new_names[name]] not in changed]
    donors = {}
    for cell in added:
        master, pins = new.netlist.cells[cell]
        for pin in sorted(pins):
            if pin in ("D", "SCD", "Q") or new.direction(master, pin) != "input":
                continue
            donors.setdefault((pin, pins[pin]), [])
    by_pin = {}
    for name in unchanged:
        master, pins = new.netlist.cells[name]
        for pin, net in pins.items():
            if (pin, net) in donors:
                by_pin.setdefault((pin, net), []).append(old_by_key[new_names[name]])

    with open(out_path, "w") as out:
        out.write("set eco_removed {\n" + "".join(f"    {{{name}}}\n" for name in removed) + "}\n")
        out.write("set eco_changed {\n" + "".join(f"    {{{name}}}\n" for name in changed) + "}\n")
        groups = sorted(donors)
        out.write("set eco_donors {\n")
        for index, (pin, net) in enumerate(groups):
            names = sorted(by_pin.get((pin, net), []))
            if not names:
                raise RuntimeError(f"eco: no unchanged register takes {net} on {pin}")
            out.write(f"    {{{index} {{{' '.join('{' + name + '}' for name in names)}}}}}\n")
        out.write("}\n")
        out.write("set eco_added {\n")
        for cell in added:
            master, pins = new.netlist.cells[cell]
            pin_donors = [f"{pin} {groups.index((pin, pins[pin]))}" for pin in sorted(pins) if (pin, pins[pin]) in donors]
            out.write(f"    {{{{{new_register_name(cell)}}} {master} {{{' '.join(pin_donors)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, entries in copied:
            out.write(f"    {{{name} {master} {{{' '.join(entries)}}}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for kind, name, pin, ref in connections:
            out.write(f"    {{{kind} {{{name}}} {{{pin}}} {{{ref}}}}}\n")
        out.write("}\n")

    # the patch's modules and where the changes lie
    modules = touched_instances(patch, rtl_dir)
    paths = instance_paths(rtl_dir, "hornby_cdr", modules)
    prefixes = [path + "." for values in paths.values() for path in values]

    def inside(name):
        return any(name.startswith(prefix) for prefix in prefixes)

    with open(report_path, "w") as out:
        out.write(f"modules of the patch: {' '.join(modules)}\n")
        out.write(f"instances: {' '.join(sorted(path for values in paths.values() for path in values))}\n")
        out.write(f"registers_new {len(new.registers)}\n")
        out.write(f"registers_frozen {len(old.registers)}\n")
        out.write(f"registers_matched_by_function {len(pairs)}\n")
        out.write(f"registers_added {len(added)}\n")
        out.write(f"registers_removed {len(removed)}\n")
        out.write(f"registers_changed {len(changed)}\n")
        out.write(f"registers_changed_outside_patch_modules {len([n for n in changed if not inside(n)])}\n")
        out.write(f"registers_added_outside_patch_modules {len([n for n in added if not inside(n)])}\n")
        out.write(f"endpoints_rewired {len(connections)}\n")
        out.write(f"cells_copied {len(copied)}\n")
        out.write(f"nets_reused {len(reused)}\n")
        out.write(f"pins_changed {len([c for c in connections if c[0] == 'pin'])}\n")
        out.write(f"ports_changed {len([c for c in connections if c[0] == 'port'])}\n")
        for title, names in (("added", added), ("removed", removed), ("changed", changed)):
            for name in names:
                out.write(f"{title} {name}\n")
    print("".join(line for line in open(report_path) if not re.match(r"(added|removed|changed) ", line)).rstrip())


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
