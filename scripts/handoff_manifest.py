import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

# each stage of the flow with the result that dates it
STAGES = {"1_synth": "1_synth.v", "2_floorplan": "2_floorplan.odb", "3_pdn": "3_pdn.odb", "4_gplace": "4_gplace.odb",
          "5_place": "5_place.odb", "6_cts": "6_cts.odb", "7_groute": "7_groute.odb", "8_route": "8_route.odb",
          "9_eco": "9_eco.odb", "final": "final.odb", "views": "views.done"}
CORNERS = ["slow", "typ", "fast"]


def git(*args, binary=False):
    result = subprocess.run(["git", *args], capture_output=True, check=True, timeout=120)
    return result.stdout if binary else result.stdout.decode()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def setting(level, name):
    script = f"set hardened {{}}\nset macros {{}}\nsource flow/{level}/setup.tcl\nputs [set {name}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {name} from flow/{level}/setup.tcl: {result.stderr.strip()}")
    return result.stdout.split()


class Sources:
    """Commits whose files have the content that a stage's hash recorded."""

    def __init__(self):
        self.commits = git("rev-list", "HEAD").split()
        self.tracked = set(git("log", "--format=", "--name-only", "HEAD").split())
        self.blobs = {}
        self.trees = {}

    def tree(self, commit):
        if commit not in self.trees:
            entries = {}
            for line in git("ls-tree", "-r", commit).splitlines():
                meta, path = line.split("\t", 1)
                entries[path] = meta.split()[2]
            self.trees[commit] = entries
        return self.trees[commit]

    def blob_sha256(self, blob):
        if blob not in self.blobs:
            self.blobs[blob] = hashlib.sha256(git("cat-file", "blob", blob, binary=True)).hexdigest()
        return self.blobs[blob]

    def matching(self, recorded):
        found = []
        for commit in self.commits:
            tree = self.tree(commit)
            if all(path in tree and self.blob_sha256(tree[path]) == sha for path, sha in recorded.items()):
                found.append(commit)
        return found

    def describe(self, recorded):
        if not recorded:
            return "no repository file recorded"
        found = self.matching(recorded)
        if not found:
            return "sources of no commit of this branch (a working tree that was never committed)"
        newest, oldest = found[0][:7], found[-1][:7]
        return f"sources of commit {oldest}" + ("" if oldest == newest else f", unchanged to {newest}")


def recorded_sources(path, sources):
    recorded = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split(None, 1)
            if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]) and fields[1].strip() in sources.tracked:
                recorded[fields[1].strip()] = fields[0]
    return recorded


def written_at(path):
    """The commit that the first line of a generated file names."""
    with open(path) as lines:
        found = re.search(r" at (commit \w+( with uncommitted changes)?)", lines.readline())
    if not found:
        raise RuntimeError(f"{path} does not say at which commit it was generated")
    return found.group(1)


def worst_slacks(log):
    found = {}
    with open(log) as lines:
        for line in lines:
            match = re.match(r"worst slack (max|min) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        raise RuntimeError(f"no worst slack lines in {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("results", help="the level's build folder")
    parser.add_argument("handoff", help="the level's hand-off folder")
    parser.add_argument("run")
    args = parser.parse_args()
    level, results, handoff = args.level, args.results, args.handoff

    sources = Sources()
    head = git("rev-parse", "--short=7", "HEAD").strip()
    dirty = git("status", "--porcelain", "--untracked-files=no").strip()
    macros = setting(level, "macros")
    hardened = setting(level, "hardened")

    stages = {}
    for stage, result in STAGES.items():
        stamp = os.path.join(results, f"{stage}.hash")
        for path in [stamp, os.path.join(results, result)]:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")
        recorded = recorded_sources(stamp, sources)
        made = os.path.getmtime(os.path.join(results, result))
        stages[stage] = {"recorded": recorded, "sources": sources.describe(recorded),
                         "date": datetime.datetime.fromtimestamp(made).strftime("%Y-%m-%d %H:%M")}

    # what rests on the sram's abstract or on a view characterised away from the corner
    if macros:
        through = "paths through the SRAMs rest on the kit's SRAM timing model and on parasitics extracted " \
                  "against its LEF abstract"
        parasitics = "nets at the SRAMs are extracted against their LEF abstract, without the SRAMs' own wiring"
    elif hardened:
        through = f"it holds the views of {', '.join(hardened)}, whose paths through the SRAMs rest on the kit's " \
                  "SRAM timing model and on parasitics extracted against its LEF abstract"
        parasitics = None
    else:
        through = parasitics = None
    cold = "the SRAM's fast view is characterised at -55 C, the cells' at -40 C"

    hand_off = f"the hand-off step at commit {head}" + (" with uncommitted changes" if dirty else "")
    files = {
        f"{level}.gds": ("final.gds", "final", None),
        f"{level}_synth.v": ("1_synth.v", "1_synth", None),
        f"{level}.v": ("final.v", "final", None),
        f"{level}_pg.v": (None, "final", None),
        f"{level}.lef": (None, "final", None),
        "scan_chains.txt": (None, "final", None),
        "scan_order.csv": (None, "final", None),
        "rule_cells.txt": (None, "final", None),
        "bands.txt": (None, "final", None),
        "clock_layers.txt": (None, "final", None),
    }
    for corner in CORNERS:
        marks = [through] if through else []
        if corner == "fast" and (macros or hardened):
            marks.append(cold)
        files[f"{level}_{corner}.lib"] = (f"{level}_{corner}.lib", "views", "; ".join(marks) or None)
        files[f"{level}_{corner}.spef"] = (f"{level}_{corner}.spef", "views", parasitics)
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            files[f"{level}.{mode}.{corner}.sdc"] = (f"constraints/{level}.{mode}.sdc", "views", None)
    files["sdc_check.txt"] = (None, None, None)

    present = sorted(name for name in os.listdir(handoff) if not name.startswith(".") and name != "manifest.txt")
    unknown = [name for name in present if name not in files]
    missing = [name for name in files if name not in present]
    if unknown or missing:
        raise RuntimeError(f"hand-off folder {handoff}: unknown files {unknown}, missing files {missing}")

    lines = [f"Hand-off views of {level}", "",
             f"Run: {args.run}, from the results in {os.path.abspath(results)}.",
             f"Written by {hand_off}."]
    for block in hardened:
        lines.append(f"It instantiates {block}, whose own hand-off views are in ../{block}.")
    lines += ["",
             "Flow stages of the results, each with the commits whose scripts, constraints and RTL match the",
             "contents that the stage recorded:", ""]
    for stage in STAGES:
        lines.append(f"  {stage:<12} {stages[stage]['date']}  {stages[stage]['sources']}")
    if len({stages[stage]["sources"] for stage in STAGES if stages[stage]["recorded"]}) > 1:
        lines += ["", "The stages match different commits, so the results were built in steps across those commits."]
    lines += ["", "Files:", ""]

    estimates = 0
    for name in present:
        source, stage, mark = files[name]
        path = os.path.join(handoff, name)
        lines.append(f"{name}  {os.path.getsize(path)} bytes  sha256 {sha256_file(path)}")
        if name.endswith(".sdc"):
            corner = name.split(".")[2]
            views = "".join(f", {block}_{corner}.lib" for block in hardened)
            lines.append(f"  written by scripts/handoff_sdc.tcl from {source} at {written_at(path)}, with the clock arrivals "
                         f"of final.v, {level}_{corner}.spef{views} ({stages[stage]['sources']})")
            views = stages["views"]["recorded"]
            if source in views and views[source] != sha256_file(source):
                lines.append("  note: its constraints differ from those with which the flow wrote this level's timing views")
        elif name == "sdc_check.txt":
            lines.append("  written by scripts/check_handoff_sdc.py, which times each SDC file against the constraints")
        elif source and stage:
            lines.append(f"  copied from {source}, made by the flow's {stage} stage ({stages[stage]['sources']})")
        else:
            lines.append(f"  written by {hand_off} from final.odb of the final stage ({stages[stage]['sources']})")
        if name == f"{level}.lef" and os.path.isfile(os.path.join(results, name)) \
                and sha256_file(os.path.join(results, name)) != sha256_file(path):
            lines.append(f"  note: differs from {name} of the results, the abstract that the level above was built with")
        if mark:
            lines.append(f"  estimate: {mark}")
            estimates += 1
        lines.append("")

    lines += ["Figures from the flow's view sessions (worst slack in ns, with the flow's constraints):", ""]
    for corner in CORNERS:
        slacks = worst_slacks(os.path.join(results, "logs", f"views_{corner}.log"))
        mark = files[f"{level}_{corner}.lib"][2]
        lines.append(f"  {corner:<5} setup {slacks['max']:7.2f}  hold {slacks['min']:7.2f}" +
                     (f"  estimate: {mark}" if mark else ""))
    lines += ["", "The SDC files are plain SDC, one for each mode and corner. The constraints count the port budgets from",
              "a register's clock arrival, which the sign-off command's sdc.tcl measures, and each file holds that",
              "arrival at its corner as a number. sdc_check.txt compares the slacks of each file and the constraints,",
              "both read in OpenSTA. There the helper counts the clock pins of SRAMs and blocks into the mean arrival,",
              "which it leaves out in OpenROAD, where sign-off runs it, so the reference register, and its arrival by a",
              "few ps, can differ from sign-off's."]

    with open(os.path.join(handoff, "manifest.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest {level}: {len(present)} files, {estimates} marked as estimates")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        sys.exit(2)
