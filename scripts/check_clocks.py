import argparse
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

failures = []
UNANNOTATED_LIMIT = 10

# latency of every register clock pin, flat across the levels, at the slow corner with the mode's derates
STA_SCRIPT = """
foreach file {LIBERTY} { read_liberty $file }
foreach file {NETLISTS} { read_verilog $file }
link_design LEVEL
foreach {path file} {SPEFS} {
    if {$path == ""} { read_spef $file } else { read_spef -path $path $file }
}
# a driver with no load, such as an sram's unused read data, has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated 0
foreach line [split $log "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin != ""} {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {!$loaded} { continue }
    }
    incr unannotated
}
puts "UNANNOTATED $unannotated"
set ::clock_tree_built 1
read_sdc SDC
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_* [get_property $cell ref_name]]} { continue }
        puts "ARRIVAL [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}
"""


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("level", choices=["cdr_quad", "hornby_cdr"])
    parser.add_argument("--netlist", action="append", default=[], help="blocks' netlists first, the level's last")
    parser.add_argument("--spef", help="the level's own parasitics")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    liberty = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
               f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"]
    spefs = ([("", args.spef)] if args.spef else []) + [tuple(s.split("=", 1)) for s in args.block_spef]
    setup = f"flow/{args.level}/setup.tcl"
    for path in [args.database, args.sdc, setup] + args.netlist + liberty + [f for _, f in spefs]:
        if not os.path.isfile(path):
            report(False, "inputs", f"missing file {path}")
            return 2
    if not args.netlist:
        report(False, "inputs", "no netlist")
        return 2

    # standard cells over the core left after macros, partitions, keep-outs and their halos
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    measured, free = check_floorplan.utilization(block, check_floorplan.settings_of(setup))
    report(0 < measured < 1, "utilization", f"{100 * measured:.1f}% of {free:.0f} um2 in {os.path.basename(args.database)}")

    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"clocks_{args.level}.tcl")
    text = STA_SCRIPT.replace("LIBERTY", " ".join(liberty)).replace("NETLISTS", " ".join(args.netlist))
    text = text.replace("SPEFS", " ".join(f"{{{p}}} {f}" for p, f in spefs)).replace("LEVEL", args.level)
    with open(script, "w") as out:
        out.write(text.replace("SDC", args.sdc))
    run = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=1800)
    arrivals = {}
    for line in run.stdout.splitlines():
        found = re.fullmatch(r"ARRIVAL (\S+) (\S+) (\S+) (\S+)", line)
        if found:
            arrivals.setdefault(found.group(1), []).append((float(found.group(3)), float(found.group(4)),
                                                           found.group(2)))
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    if run.returncode != 0 or errors or not arrivals:
        report(False, "timing", f"sta exit {run.returncode}, {errors[:3]}")
        return 2
    unannotated = re.search(r"^UNANNOTATED (\d+)$", run.stdout, re.M)
    report(bool(spefs) and unannotated is not None and int(unannotated.group(1)) <= UNANNOTATED_LIMIT, "parasitics",
           f"{len(spefs)} files, {unannotated.group(1) if unannotated else 'unknown'} drivers without parasitics" if spefs else "none given, so wires would carry no delay")

    for clock, pins in sorted(arrivals.items()):
        late = sorted(pins)
        mean = sum(p[0] for p in pins) / len(pins)
        levels = {"partitions" if p[2].startswith("u_quad") else "own" for p in pins}
        report(True, f"clock {clock}",
               f"{len(pins)} registers ({', '.join(sorted(levels))}), insertion delay {late[0][0]:.3f} min, "
               f"{mean:.3f} mean, {late[-1][0]:.3f} max ns (late), skew {late[-1][0] - late[0][0]:.3f} ns "
               f"between {late[0][2]} and {late[-1][2]}")
    print(f"{'FAIL' if failures else 'PASS'} clocks {args.level}: {len(failures)} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
