#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

from common import (Failure, def_instances, layout_digest, lef_sizes, number, read_lines, run_name, signoff_report,
                    table, title)
from picture import drop_map

RAILS = ("VDD", "VSS")
SIGNOFF_DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)$")
PARTITION_POWER = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")
SHIFT_DROP = re.compile(r"^drop (VDD|VSS) ([0-9.]+) mV ([0-9.]+) % at (\S+) (-?[0-9.]+) (-?[0-9.]+)$")


def voltages(path, rail_volts):
    lines = read_lines(path)
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        raise Failure(f"{path}: unexpected heading")
    nodes = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 6:
            raise Failure(f"{path}: unparsed line '{line}'")
        x, y, volts = (number(field, path) for field in fields[3:6])
        nodes.append((x, y, 1e3 * abs(volts - rail_volts), fields[0]))
    if not nodes:
        raise Failure(f"{path}: no node")
    nodes.sort(key=lambda node: -node[2])
    return nodes


def matches(nodes, millivolts, instance, x, y, where):
    # The quoted place must be one of the equal worst nodes, since several pins can share a node.
    worst = nodes[0][2]
    if abs(worst - millivolts) > max(0.05, 0.005 * worst):
        raise Failure(f"{where}: worst drop {worst:.3f} mV, but the report gives {millivolts} mV")
    for node in nodes:
        if worst - node[2] > 1e-3:
            break
        if node[3] == instance and abs(node[0] - x) < 0.01 and abs(node[1] - y) < 0.01:
            return
    raise Failure(f"{where}: {instance} ({x}, {y}) is not among the worst nodes, {nodes[0][3]} "
                  f"({nodes[0][0]:.3f}, {nodes[0][1]:.3f}) at {worst:.3f} mV first")


def committed_toml(commit, name):
    shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise Failure(f"{name} is not in commit {commit}")
    try:
        return tomllib.loads(shown.stdout)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{name} at {commit}: {error}")


def power_settings(commit, name, grade):
    # a configuration's [power] is merged from the files it includes, then its own
    settings = committed_toml(commit, name)
    merged = {}
    for included in settings.get("include", []):
        merged.update(committed_toml(commit, included.replace("$grade", grade)).get("power", {}))
    merged.update(settings.get("power", {}))
    return merged


def functional(args, level, share):
    run = f"{level}{args.variant}{args.grade}"
    folder = args.signoff / run
    report = signoff_report(folder, args.signoff_commit)
    run_text = run_name(report, folder, run)
    digest = layout_digest(report, args.defs[level])
    check = report["checks"].get("ir")
    if not check or "items" not in check or "status" not in check:
        raise Failure(f"{folder}/report.json: no ir check")
    if check["status"] == "error":
        reasons = "; ".join(f"{item.get('name', '')}: {item.get('text', '')}" for item in check["items"])
        raise Failure(f"{folder}/report.json: the ir check could not run ({reasons or 'no reason given'})")
    limit_at_workload = round(share / args.scale, 4)
    drops = {}
    for item in check["items"]:
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            raise Failure(f"{folder}/report.json: unparsed ir item '{name}'")
        match = SIGNOFF_DROP.match(text)
        if not match:
            raise Failure(f"{folder}/report.json: unparsed ir item '{name}: {text}'")
        pct, limit, millivolts, instance, x, y = match.groups()
        if abs(float(limit) - limit_at_workload) > 1e-6:
            raise Failure(f"{folder}/report.json: sign-off's limit {limit}% is not the {share}% share divided by {args.scale}")
        rail = name.split("/", 1)[1]
        nodes = voltages(folder / "ir" / f"{rail}.voltage.csv", args.supply if rail == "VDD" else 0.0)
        matches(nodes, float(millivolts), instance, float(x), float(y), f"{folder}/ir/{rail}.voltage.csv")
        drops[rail] = dict(pct=float(pct), mv=float(millivolts), instance=instance, x=float(x), y=float(y),
                           status=item.get("status"), nodes=nodes)
    if set(drops) != set(RAILS):
        raise Failure(f"{folder}/report.json: ir drops for {sorted(drops)}, not VDD and VSS")

    # The power mode is set in the level's configuration, and each grade's memory power in its clock file.
    configuration = f"signoff/{level}{args.variant}.toml"
    settings = power_settings(args.signoff_commit, configuration, args.grade)
    if not settings or settings.get("mode") != "func":
        raise Failure(f"{configuration} at {args.signoff_commit}: no functional [power]")
    clock_file = f"signoff/clock/{level}{args.grade}.toml"
    memories = committed_toml(args.signoff_commit, clock_file).get("power", {}).get("macro_mw")
    if not memories:
        raise Failure(f"{clock_file} at {args.signoff_commit}: no [power] macro_mw, so the memory power of {run} "
                      "is unknown")
    power = report["figures"].get("power_mw")
    if power is None:
        raise Failure(f"{folder}/report.json: no power_mw")
    notes = check.get("notes", []) + [note for note in report["checks"].get("power", {}).get("notes", [])
                                      if "estimate" in note or "counts with" in note]
    return dict(report=report, run=run, run_text=run_text, digest=digest, status=check["status"], drops=drops,
                power=power, notes=notes, limit=limit_at_workload, macro_mw=memories, clock_file=clock_file)


def shift(args, level):
    folder = args.shift / level
    lines = read_lines(folder / "ir.txt")
    if not lines or not lines[0].startswith("level "):
        raise Failure(f"{folder}/ir.txt has no heading")
    if lines[-1] != "end ir":
        raise Failure(f"{folder}/ir.txt ends before 'end ir'")
    heading = lines[0].split()
    if len(heading) != 8 or heading[1] != level:
        raise Failure(f"{folder}/ir.txt: unparsed heading '{lines[0]}'")
    supply, scale = number(heading[5], folder / "ir.txt"), number(heading[7], folder / "ir.txt")
    if abs(supply - args.supply) > 1e-9 or abs(scale - args.scale) > 1e-9:
        raise Failure(f"{folder}/ir.txt: supply {supply} V and scale {scale}, expected {args.supply} V and {args.scale}")
    drops = {}
    power = None
    sources = []
    for line in lines[1:-1]:
        words = line.split()
        match = SHIFT_DROP.match(line)
        if match:
            rail, millivolts, pct, instance, x, y = match.groups()
            nodes = voltages(folder / f"{rail}.voltage.csv", args.supply if rail == "VDD" else 0.0)
            matches(nodes, float(millivolts), instance, float(x), float(y), f"{folder}/{rail}.voltage.csv")
            drops[rail] = dict(pct=float(pct), mv=float(millivolts), instance=instance, x=float(x), y=float(y), nodes=nodes)
        elif len(words) == 3 and words[0] == "power" and words[1] == level:
            power = 1e3 * number(words[2], folder / "ir.txt")
        elif words and words[0] in ("scaled_power", "resistances"):
            continue
        elif words and words[0] in ("sources", "sources:"):
            sources.append(line)
        else:
            raise Failure(f"{folder}/ir.txt: unparsed line '{line}'")
    if set(drops) != set(RAILS):
        raise Failure(f"{folder}/ir.txt: drops for {sorted(drops)}, not VDD and VSS")
    if power is None:
        raise Failure(f"{folder}/ir.txt: no power line for {level}")
    return dict(drops=drops, power=power, sources=sources)


def place(drop):
    return f"{drop['instance']} ({drop['x']:.3f}, {drop['y']:.3f})"


def wrap(lines):
    def fill(line):
        if line.startswith(("=", " ", "..")) or "\n" in line:
            return line
        return textwrap.fill(line, 100, subsequent_indent="  " if line.startswith("- ") else "")
    return "\n".join(fill(line) for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs=2, required=True, help="the partition, then the top")
    parser.add_argument("--shares", nargs=2, type=float, required=True)
    parser.add_argument("--total", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--signoff-commit", required=True)
    parser.add_argument("--grade", default="", help="suffix of the grade's configuration names, empty for 1.0 GHz")
    parser.add_argument("--variant", default="", help="suffix of an ECO's configuration names, after the level")
    parser.add_argument("--defs", nargs=2, help="the signed-off DEFs of the partition and the top")
    parser.add_argument("--handoff", nargs=2, help="the hand-off folders of the partition and the top")
    parser.add_argument("--reports", default="reports", help="folder of the reports in each level's hand-off folder")
    parser.add_argument("--shift", type=Path, required=True)
    parser.add_argument("--shift-commit", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--outline-masters", nargs="+", required=True)
    parser.add_argument("--picture-limit-kb", type=float, required=True)
    args = parser.parse_args()
    args.defs = dict(zip(args.levels, args.defs or [f"build/{level}/6_final.def" for level in args.levels]))
    args.handoff = dict(zip(args.levels, args.handoff or [f"build/{level}/handoff" for level in args.levels]))

    misses = []
    try:
        func = {level: functional(args, level, share) for level, share in zip(args.levels, args.shares)}
        test = {level: shift(args, level) for level in args.levels}

        # A top run whose partition run did not pass leaves the partitions' power out, and its drop with it.
        partition, top = args.levels
        counted = [PARTITION_POWER.match(note) for note in func[top]["report"]["checks"].get("power", {}).get("notes", [])]
        counted = [match for match in counted if match and match.group(1) == partition]
        if not counted:
            raise Failure(f"the power check of {func[top]['run']} did not count {partition} with its own run's power, "
                          "so the top's drop leaves the partitions out")
        if abs(float(counted[0].group(2)) - func[partition]["power"]) > 0.006:
            raise Failure(f"{func[top]['run']} counts {partition} with {counted[0].group(2)} mW, but "
                          f"{func[partition]['run']} gives {func[partition]['power']:.2f} mW")

        # The shift run must have solved the signed-off layout, so its nodes must be sign-off's own.
        for level in args.levels:
            for rail in RAILS:
                places = [{(node[3], node[0], node[1]) for node in runs[level]["drops"][rail]["nodes"]} for runs in (func, test)]
                if places[0] != places[1]:
                    raise Failure(f"the shift run's {rail} nodes of {level} differ from sign-off's in "
                                  f"{len(places[0] ^ places[1])} places, so it did not solve the signed-off layout")
        die, outlines = def_instances(args.defs[top], set(args.outline_masters))
        sizes = lef_sizes(args.lefs, args.outline_masters)
        boxes = []
        for name, (master, x, y, orient) in sorted(outlines.items()):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise Failure(f"{args.defs[top]}: no instance of {' '.join(args.outline_masters)}")

        # both levels' drops add
        totals = {}
        for mode, runs, limit in (("func", func, args.total / args.scale), ("shift", test, args.total)):
            for rail in RAILS:
                value = sum(runs[level]["drops"][rail]["pct"] for level in args.levels)
                totals[(mode, rail)] = (value, limit)
                if value > limit:
                    misses.append(f"{mode} {rail}: partition and top together {value:.4f}%, limit {limit:.2f}%")
        for level, share in zip(args.levels, args.shares):
            for rail in RAILS:
                drop = test[level]["drops"][rail]
                if drop["pct"] > share:
                    misses.append(f"{level} shift {rail}: {drop['pct']:.4f}%, limit {share}%")

        pictures = {}
        for mode, runs in (("func", func), ("shift", test)):
            path = Path(args.handoff[top]) / args.reports / f"ir_{mode}.png"
            path.parent.mkdir(parents=True, exist_ok=True)
            scale_mv = drop_map(path, die, boxes, {rail: runs[top]["drops"][rail]["nodes"] for rail in RAILS},
                                {rail: (runs[top]["drops"][rail]["x"], runs[top]["drops"][rail]["y"]) for rail in RAILS})
            kilobytes = path.stat().st_size / 1024
            if kilobytes > args.picture_limit_kb:
                raise Failure(f"{path} is {kilobytes:.0f} KB, more than {args.picture_limit_kb:.0f} KB")
            pictures[mode] = (path, scale_mv, kilobytes)
    except Failure as failure:
        print(f"FAIL ir report: {failure}")
        return 1

    for level, share in zip(args.levels, args.shares):
        out = Path(args.handoff[level]) / args.reports
        out.mkdir(parents=True, exist_ok=True)
        (out / "ir_func.rst").write_text(functional_page(args, level, share, func[level], totals,
                                                         pictures["func"] if level == top else None))
        (out / "ir_shift.rst").write_text(shift_page(args, level, share, test[level], totals,
                                                     pictures["shift"] if level == top else None))
        print(f"wrote {out / 'ir_func.rst'} and {out / 'ir_shift.rst'}")
    for mode, (path, scale_mv, kilobytes) in pictures.items():
        print(f"wrote {path} ({kilobytes:.0f} KB, 0 to {scale_mv:.2f} mV)")
    for (mode, rail), (value, limit) in totals.items():
        print(f"{mode} {rail}: partition and top together {value:.4f}%, limit {limit:.2f}%")
    for miss in misses:
        print(f"FAIL ir report: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} ir report")
    return 1 if misses else 0


def total_table(args, totals, mode):
    rows = []
    for rail in RAILS:
        value, limit = totals[(mode, rail)]
        rows.append([rail, f"{value:.4f}%", f"{limit:.2f}%", "yes" if value <= limit else "no"])
    return table(["rail", "partition and top", "limit", "within"], rows)


def picture_lines(picture, mode):
    if picture is None:
        return []
    path, scale_mv, _ = picture
    return [title("Drop map", "-"), "",
            f".. image:: {path.name}", "",
            f"VDD on the left, VSS on the right, 1 um to a pixel with north up. Each pixel shows the largest drop "
            f"of the nodes in it, from dark blue at 0 mV through cyan, green and yellow to red at {scale_mv:.2f} mV. "
            "Nodes are the cells' supply pins, and each partition and FIFO (white outlines) is one node at its pins, "
            "whose colour fills its outline. Dark grey is a place with no node. The white cross is the worst node "
            "of the rail. Every drop is an estimate.", ""]


def functional_page(args, level, share, run, totals, picture):
    lines = [title(f"Static IR drop of {run['run']} in functional mode"), ""]
    run_text, partial = run["run_text"]
    lines.append(f"Quoted by scripts/reports/ir.py from the {run_text} of commit {args.signoff_commit} "
                 f"(verdict {run['report']['verdict']}, ir check {run['status']}, layout sha256 {run['digest'][:12]}), "
                 f"which solves the drop itself at the workload's power. {partial}Its limit is the level's share divided by "
                 f"{args.scale}, which is the share at {args.scale} times the power. The memories' power is the "
                 "plan's figure on views that are typical only, so every figure here is an estimate.")
    lines.append("")
    rows = []
    for rail in RAILS:
        drop = run["drops"][rail]
        rows.append([rail, f"{drop['mv']:.3g} mV", f"{drop['pct']:.4f}%", f"{run['limit']:.2f}%", f"{share}%",
                     place(drop), drop["status"]])
    memories = ", ".join(f"{master} at {value:g} mW" for master, value in sorted(run["macro_mw"].items()))
    lines += [f"The run replays the full-rate workload with every bank busy, with the memories' power set in "
              f"{run['clock_file']} ({memories}). Workload power {run['power']:.2f} mW at the typical corner "
              "(estimate).", "",
              table(["rail", "drop", "of 0.7 V", "limit", "share", "worst node (x, y in um)", "sign-off"], rows), ""]
    lines += ["Sign-off notes:", ""] + [f"- {note}" for note in run["notes"]] + [""]
    lines += [title("Both levels", "-"), "",
              f"The partition's worst drop added to the top's worst, at the workload's power, against the "
              f"{args.total:g}% of the whole divided by {args.scale}. The worst points of the two levels need not lie "
              "over one another, so the sum is an upper bound.", "", total_table(args, totals, "func"), ""]
    lines += picture_lines(picture, "func")
    return wrap(lines)


def shift_page(args, level, share, run, totals, picture):
    lines = [title(f"Static IR drop of {level}{args.variant}{args.grade} in shift mode"), ""]
    lines.append(f"From the own checks' shift run (scripts/measure/shift_ir.tcl) on the layouts of commit "
                 f"{args.shift_commit}: half the flops toggling at 100 MHz, the functional inputs still, the SRAMs "
                 f"and FIFOs idle, at {args.scale} times the power and the typical corner. The memories' idle power "
                 "is the plan's figure on views that are typical only, so every figure here is an estimate.")
    if args.grade:
        lines.append("")
        lines.append("The grade changes only the functional clock, so this is the same shift run as in the "
                     "1.0 GHz reports.")
    lines.append("")
    rows = []
    for rail in RAILS:
        drop = run["drops"][rail]
        rows.append([rail, f"{drop['mv']:.3f} mV", f"{drop['pct']:.4f}%", f"{share}%",
                     "yes" if drop["pct"] <= share else "no", place(drop)])
    lines += [f"Shift power {run['power']:.2f} mW before scaling (estimate). "
              + " ".join(line.replace("sources:", "Sources:") + "." for line in run["sources"] if line.startswith("sources:")),
              "", table(["rail", "drop", "of 0.7 V", "share", "within", "worst node (x, y in um)"], rows), ""]
    lines += [title("Both levels", "-"), "",
              f"The partition's worst drop added to the top's worst, both at {args.scale} times the shift power, "
              f"against the {args.total:g}% of the whole. The sum is an upper bound.", "",
              total_table(args, totals, "shift"), ""]
    lines += picture_lines(picture, "shift")
    return wrap(lines)


if __name__ == "__main__":
    sys.exit(main())
