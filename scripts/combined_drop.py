import argparse
import csv
import glob
import json
import os
import re
import sys

LIMIT_PCT = 3.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_report(path):
    with open(path) as text:
        report = json.load(text)
    checks = report.get("checks", {})
    if checks.get("ir", {}).get("status") not in ("pass", "fail"):
        raise ValueError(f"no ir result in {path}")
    return report


def corner_of(report):
    for item in report["checks"].get("power", {}).get("items", []):
        found = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.group(1)
    return "unknown"


def supply_volts(report, path):
    figures = report["checks"]["ir"].get("figures", {})
    millivolts = figures.get("ir_drop_mv", {}).get("value")
    percent = figures.get("ir_drop_pct", {}).get("value")
    if not millivolts or not percent:
        raise ValueError(f"no ir_drop_mv and ir_drop_pct in {path}")
    return millivolts / percent / 10.0


def partition_drops(report, path):
    # each net's worst drop inside the partition, from its own run's items
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if not found:
            raise ValueError(f"unparsed item {name} in {path}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(found.group(1))
    if not drops:
        raise ValueError(f"no drop/NET items in {path}")
    return drops


def pin_voltages(path, instances):
    voltages = {}
    seen = []
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"unexpected header {header} in {path}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"line {number} of {path} has {len(row)} fields")
            try:
                volts = float(row[5])
            except ValueError:
                raise ValueError(f"unparsed voltage '{row[5]}' on line {number} of {path}") from None
            seen.append(volts)
            if row[0] in instances:
                voltages.setdefault(row[0], []).append(volts)
    if not seen:
        raise ValueError(f"no pins in {path}")
    return voltages, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's sign-off folder, with report.json and ir/NET.voltage.csv")
    parser.add_argument("partition", help="the partition's own report.json")
    parser.add_argument("instances", nargs="+")
    args = parser.parse_args()
    top_report = os.path.join(args.top, "report.json")
    for path in (top_report, args.partition):
        if not os.path.isfile(path):
            print(f"FAIL combined drop inputs: missing file {path}")
            return 2
    try:
        top = read_report(top_report)
        partition = read_report(args.partition)
        volts = supply_volts(top, top_report)
        inside = partition_drops(partition, args.partition)
        files = sorted(glob.glob(os.path.join(args.top, "ir", "*.voltage.csv")))
        nets = [os.path.basename(path)[:-len(".voltage.csv")] for path in files]
        if sorted(nets) != sorted(inside):
            raise ValueError(f"the top's voltage files {nets} and the partition's nets {sorted(inside)} differ")
        results = []
        for net, path in zip(nets, files):
            voltages, seen = pin_voltages(path, set(args.instances))
            # a power net lies near the supply, a ground net near 0
            ideal = volts if sum(seen) / len(seen) > volts / 2 else 0.0
            for instance in args.instances:
                if instance not in voltages:
                    raise ValueError(f"no pin of {instance} in {path}")
                at_pins = max(abs(ideal - value) for value in voltages[instance]) * 1000.0
                results.append((instance, net, at_pins, inside[net]))
    except (OSError, ValueError, KeyError, TypeError, StopIteration, json.JSONDecodeError) as error:
        print(f"FAIL combined drop inputs: {error}")
        return 2

    print(f"top at {corner_of(top)} ({volts:.3f} V), partition from its own run at {corner_of(partition)}")
    worst = 0.0
    for instance, net, at_pins, own in results:
        total = at_pins + own
        percent = total / volts / 10.0
        worst = max(worst, percent)
        print(f"{'PASS' if percent <= LIMIT_PCT else 'FAIL'} {instance} {net}: {at_pins:.2f} mV at its pins and "
              f"{own:.2f} mV inside, {total:.2f} mV or {percent:.3f}% (at most {LIMIT_PCT}%)")
    print(f"{'PASS' if worst <= LIMIT_PCT else 'FAIL'} combined drop: worst {worst:.3f}% of {volts:.3f} V over "
          f"{len(args.instances)} partitions (at most {LIMIT_PCT}%)")
    return 0 if worst <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
