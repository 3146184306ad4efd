import argparse
import os
import re
import subprocess
import sys

# figures are printed to 1 fs and the hand-off file's arrivals rounded to 1 fs, but the timer holds times in single
# precision, which at the 40 ns shift period resolves only about 5 fs, so figures may differ by up to 10 fs
TOLERANCE_NS = 0.00001
SDC_COMMANDS = {"create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
                "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
                "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
                "set_ideal_transition", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
                "set_max_time_borrow", "set_multicycle_path", "set_propagated_clock", "set_case_analysis",
                "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load", "set_logic_dc",
                "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
                "set_max_transition", "set_min_capacitance", "set_port_fanout_number", "set_resistance",
                "set_timing_derate", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
                "set_min_pulse_width", "set_units"}

# one sta session: the level's final netlist and parasitics of the corner, partitions by their timing views, and
# the given constraints; recovery and removal are checked, as sign-off does, so that the reset budgets count
SESSION = """
source flow/lib/kit.tcl
source flow/@LEVEL@/setup.tcl
set liberty [kit_liberty @CORNER@ $macros]
if {[info exists hardened]} {
    foreach block $hardened {
        lappend liberty @BUILD@/$block/${block}_@CORNER@.lib
    }
}
foreach file $liberty {
    read_liberty $file
}
read_verilog @RESULTS@/final.v
link_design @LEVEL@
read_spef @RESULTS@/@LEVEL@_@CORNER@.spef
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc @SDC@
puts "READ DONE"

# loads set by the constraints are timed wrongly until the parasitics are read again
read_spef @RESULTS@/@LEVEL@_@CORNER@.spef

foreach side {max min} {
    puts [format "WORST %s %.6f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        puts [format "END %s %s %s %s %.6f" $side [string map {" " _} [$end check_role]] \\
            [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] [get_full_name [get_property $end endpoint]] \\
            [get_property $end slack]]
    }
    foreach {group ends} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
        foreach end [find_timing_paths -path_delay $side {*}$ends -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
            puts [format "GROUP %s %s %.6f %s %s" $group $side [get_property $end slack] \\
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            break
        }
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    puts "PORT [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "HELPER [llength [info commands ::at_mean_arrival]]"
puts "SESSION END"
"""


class Broken(Exception):
    pass


def session(kind, sdc, args):
    text = SESSION
    for key, value in (("LEVEL", args.level), ("CORNER", args.corner), ("BUILD", os.path.abspath(args.build)),
                       ("RESULTS", os.path.abspath(args.results)), ("SDC", sdc)):
        text = text.replace(f"@{key}@", value)
    script = os.path.join(args.work, f"{args.level}.{args.mode}.{args.corner}.{kind}.tcl")
    with open(script, "w") as out:
        out.write(text)
    command = ["scripts/fixed_env.sh", os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", script]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Broken(f"{kind} session: {error}")
    log = script[:-4] + ".log"
    with open(log, "w") as out:
        out.write(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    if run.returncode != 0 or "SESSION END" not in lines or "READ DONE" not in lines:
        errors = [line for line in lines if line.startswith("Error")]
        raise Broken(f"{kind} session exit {run.returncode} without its last line, {errors[:2]}, log {log}")

    figures = {"worst": {}, "groups": {}, "ends": {}, "ports": {}, "warnings": [], "helper": None}
    for line in lines:
        if line.startswith("Warning") or line.startswith("Error"):
            figures["warnings"].append(line)
        elif line.startswith("WORST "):
            _, side, value = line.split()
            figures["worst"][side] = float(value)
        elif line.startswith("END "):
            _, side, role, clock, pin, value = line.split()
            figures["ends"].setdefault((side, role, clock, pin), []).append(float(value))
        elif line.startswith("HELPER "):
            figures["helper"] = line.split()[1] != "0"
        elif line.startswith("GROUP "):
            _, group, side, value, start, end = line.split()
            figures["groups"][(group, side)] = (float(value), f"{start} to {end}")
        elif line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 5:
                raise Broken(f"{kind} session: unparsed line {line!r}")
            figures["ports"][fields[1]] = (fields[2], fields[3], fields[4])
    # an endpoint can end paths of several groups, such as a clock's own and a bound across clocks
    figures["ends"] = {key: sorted(values) for key, values in figures["ends"].items()}
    if set(figures["worst"]) != {"max", "min"} or not figures["ends"] or not figures["ports"] or figures["helper"] is None:
        raise Broken(f"{kind} session: no worst slack, endpoint or port lines, log {log}")
    return figures


def number(text):
    return None if text == "INF" else float(text)


def apart(first, second):
    """Difference of two figures, infinite when only one is a number."""
    if first is None or second is None:
        return 0.0 if first == second else float("inf")
    return abs(first - second)


def comments(path):
    return [line.strip() for line in open(path) if line.strip().startswith("#")]


def form(path):
    """Lines of the hand-off file that are no plain SDC command, and the number of commands."""
    wrong = []
    count = 0
    text = open(path).read()
    if not text.startswith("# generated by "):
        wrong.append("no line saying that the file is generated")
    statement = ""
    for index, line in enumerate(text.splitlines(), 1):
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line
        if line.endswith("\\"):
            statement = statement[:-1] + " "
            continue
        command = statement.split()[0]
        count += 1
        if command not in SDC_COMMANDS:
            wrong.append(f"line {index}: {command}")
        elif re.search(r"\$|\{\*\}|-reference_pin", statement) or \
                re.search(r"\[(?!get_|all_|current_design)", re.sub(r"\{[^{}]*\}", "{}", statement)):
            wrong.append(f"line {index}: {statement[:80]}")
        statement = ""
    return wrong, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("build", help="the build folder with the level's final netlist and parasitics")
    parser.add_argument("handoff", help="the hand-off folder, which holds LEVEL/LEVEL.MODE.CORNER.sdc")
    parser.add_argument("work")
    parser.add_argument("--results", help="the folder of the level's final netlist and parasitics, by default the "
                        "level's own in the build folder")
    args = parser.parse_args()
    if args.results is None:
        args.results = os.path.join(args.build, args.level)
    run = f"{args.level} {args.mode} {args.corner}"
    project = f"constraints/{args.level}.{args.mode}.sdc"
    handoff = os.path.join(args.handoff, args.level, f"{args.level}.{args.mode}.{args.corner}.sdc")
    failures = []

    def line(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {run} {item}: {detail}")
        if not ok:
            failures.append(item)

    try:
        for path in (project, handoff, os.path.join(args.results, "final.v"),
                     os.path.join(args.results, f"{args.level}_{args.corner}.spef")):
            if not os.path.isfile(path):
                raise Broken(f"missing file {path}")
        os.makedirs(args.work, exist_ok=True)
        wrong, count = form(handoff)
        line(not wrong, "form", f"{count} commands, " + (f"{len(wrong)} of them no plain SDC, such as {wrong[:3]}" if wrong else
             "each a plain SDC command without source, variable, loop, condition or reference pin"))
        kept = comments(handoff)
        dropped = [comment for comment in comments(project) if comment not in kept]
        line(not dropped, "comments", f"{len(comments(project)) - len(dropped)} of the {len(comments(project))} comments of "
             f"{project} kept" + (f", dropped: {dropped[0]}" if dropped else ""))
        reference = session("project", project, args)
        written = session("handoff", handoff, args)
        line(reference["helper"] and not written["helper"], "helper",
             f"sdc.tcl {'read' if reference['helper'] else 'not read'} with {project}, "
             f"{'read' if written['helper'] else 'not read'} with the hand-off file")
    except Broken as error:
        print(f"FAIL {run}: {error}")
        return 2

    for kind, figures in (("project", reference), ("hand-off", written)):
        warnings = figures["warnings"]
        line(not warnings, f"warnings, {kind}", f"{len(warnings)}" + (f", the first: {warnings[0]}" if warnings else ""))

    for side, check in (("max", "setup"), ("min", "hold")):
        first, second = reference["worst"][side], written["worst"][side]
        line(apart(first, second) <= TOLERANCE_NS, check,
             f"worst slack {first:+.6f} ns with {project}, {second:+.6f} ns with the hand-off file")

    for group, key, values in (("endpoints", "ends", lambda value: value),
                               ("ports", "ports", lambda value: [number(value[1]), number(value[2])])):
        first, second = reference[key], written[key]
        missing = sorted(set(first) ^ set(second))
        differing = []
        worst = 0.0
        for item in sorted(set(first) & set(second)):
            gap = max(apart(a, b) for a, b in zip(values(first[item]), values(second[item])))
            if len(first[item]) != len(second[item]) or key == "ports" and first[item][0] != second[item][0]:
                gap = float("inf")
            worst = max(worst, gap)
            if gap > TOLERANCE_NS:
                differing.append((item, first[item], second[item]))
        if key == "ends":
            counts = {side: sum(1 for item in first if item[0] == side) for side in ("max", "min")}
            size = f"{counts['max']} setup and {counts['min']} hold checks"
        else:
            size = f"{len(first)} ports, setup and hold"
        detail = f"{size}, {len(differing)} differ, {len(missing)} in one session only"
        if not differing and not missing:
            detail += f", largest difference {worst:.6f} ns"
        line(not differing and not missing, group, detail)
        for item, a, b in differing[:10]:
            if key == "ends":
                name = " ".join(item)
                a, b = (", ".join(f"{value:+.6f}" for value in values) for values in (a, b))
            else:
                name = item
                a, b = (f"setup {value[1]}, hold {value[2]}" for value in (a, b))
            print(f"FAIL {run} {group} {name}: {a} with {project}, {b} with the hand-off file")
        for item in missing[:10]:
            name = " ".join(item) if isinstance(item, tuple) else item
            print(f"FAIL {run} {group} {name}: in {'the hand-off' if item in second else 'the project'} session only")

    # the worst path from the inputs and to the outputs
    for group in ("inputs", "outputs"):
        for side, check in (("max", "setup"), ("min", "hold")):
            first, second = reference["groups"].get((group, side)), written["groups"].get((group, side))
            if first is None and second is None:
                line(True, f"{group}, {check}", "no timed path in either session")
                continue
            if first is None or second is None:
                line(False, f"{group}, {check}", f"a timed path only with {project if first else 'the hand-off file'}")
                continue
            line(apart(first[0], second[0]) <= TOLERANCE_NS, f"{group}, {check}",
                 f"worst slack {first[0]:+.6f} ns with {project} ({first[1]}), {second[0]:+.6f} ns with the hand-off "
                 f"file" + ("" if first[1] == second[1] else f" ({second[1]})"))

    if failures:
        print(f"FAIL {run}: {len(failures)} items differ or warn ({'; '.join(failures)})")
        return 1
    print(f"PASS {run}: {handoff} times as {project} does, within {TOLERANCE_NS * 1e6:.0f} fs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
