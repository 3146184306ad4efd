import argparse
import os
import re
import sys

LEVELS = ("cdr_quad", "hornby_cdr")
MODE = "func"
CHECKS = (("setup", "slow", "max"), ("hold", "fast", "min"))
# lines of a path's two halves that end its clock network and carry no clock themselves
EVENTS = ("input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
          "library setup time", "library hold time", "library recovery time", "library removal time", "data required time",
          "data arrival time")
RULE = "-" * 85


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path}: missing")
    with open(path, errors="replace") as source:
        text = source.read()
    if not text.strip():
        raise Missing(f"{path}: empty")
    return text


def corner(folder, role):
    if not os.path.isdir(folder):
        raise Missing(f"{folder}: missing")
    found = sorted(name for name in os.listdir(folder) if name.split("_")[0] == role)
    if len(found) != 1:
        raise Missing(f"{folder}: {len(found)} corners named {role}_*")
    return found[0]


def paths(text, where):
    blocks = [block.strip("\n") for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        value = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if not value:
            raise Missing(f"{where}: a path without a slack line")
        found.append((float(value.group(1)), block))
    if not found:
        raise Missing(f"{where}: no paths")
    return found


def worst(rows, side, where):
    found = [row for row in rows if row[:2] == ["worst", side]]
    if len(found) != 1 or len(found[0]) < 3:
        raise Missing(f"{where}: no worst {side} row")
    return float(found[0][2])


def pin_line(line):
    return re.match(r"^\s*(\d+\s+\S+\s+)?\S+\s+\S+\s+\S+\s+[\^v] \S+", line) is not None


# each half drops the lines of its clock network, and keeps the last clock pin before the data or the checks
def trim_half(lines, start):
    if start is not None:
        for index, line in enumerate(lines):
            if pin_line(line) and f" {start}/" in line:
                return lines[index:]
    for index, line in enumerate(lines):
        if any(line.rstrip().endswith(event) or f" {event}" in line for event in EVENTS):
            keep = index - 1 if index > 0 and pin_line(lines[index - 1]) else index
            return lines[keep:]
    raise Missing("a path half without data or checks")


def trim(block, where):
    lines = block.split("\n")
    rules = [index for index, line in enumerate(lines) if line == RULE]
    if len(rules) < 2:
        raise Missing(f"{where}: a path without its table rules")
    head, body, tail = lines[:rules[0] + 1], lines[rules[0] + 1:rules[1]], lines[rules[1]:]
    arrival = next((index for index, line in enumerate(body) if line.rstrip().endswith("data arrival time")), None)
    if arrival is None or arrival + 1 >= len(body) or body[arrival + 1].strip():
        raise Missing(f"{where}: a path without its data arrival line and the blank line after it")
    register = re.match(r"^Startpoint: (\S+)", lines[0])
    if register is None or "(input port" in lines[0]:
        start = None
    else:
        start = register.group(1)
    launch = trim_half(body[:arrival + 1], start)
    capture = trim_half(body[arrival + 2:], None)
    return "\n".join(head + launch + [""] + capture + tail)


def section(build, level, check, role, side):
    folder = os.path.join(build, "signoff", level, "timing", MODE)
    name = corner(folder, role)
    report = os.path.join(folder, name, f"{check}.rpt")
    facts = os.path.join(folder, name, "sta.tsv")
    rows = [line.split("\t") for line in read(facts).splitlines()]
    if rows[-1] != ["end"]:
        raise Missing(f"{facts}: truncated, no end row")
    found = paths(read(report), report)
    value, block = min(found, key=lambda entry: entry[0])
    expected = worst(rows, side, facts)
    if abs(value - expected) > 0.00051:
        raise Missing(f"{report}: worst path {value:.4f} ns, the run's worst {check} slack is {expected:.4f} ns")
    return f"== {level}, {check}, {MODE} {name}\n{trim(block, report)}\n", value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="a build folder whose signoff/ holds the whole sign-off runs")
    parser.add_argument("run", help="the run that made the build, for the heading")
    parser.add_argument("output")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    args = parser.parse_args()
    if not args.run.strip():
        print("FAIL worst paths: no run named for the heading")
        return 2

    sections = []
    try:
        for level in args.levels:
            for check, role, side in CHECKS:
                text, value = section(os.path.abspath(args.build), level, check, role, side)
                sections.append(text)
                print(f"PASS {level} {check}: {value:+.4f} ns")
    except Missing as missing:
        print(f"FAIL worst paths: {missing}")
        return 1

    heading = (f"{args.run}: worst setup path at the slow corner and worst hold path at the fast corner of the "
               f"functional mode, from each level's whole sign-off run; the clock network lines of each path are left "
               f"out; written by scripts/worst_paths.py (make worst-paths)")
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        out.write(heading + "\n\n" + "\n".join(sections))
    os.replace(partial, args.output)
    print(f"PASS worst paths: {len(sections)} paths written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
