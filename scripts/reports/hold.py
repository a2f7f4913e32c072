#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

from common import Failure, def_instances, layout_digest, number, read_lines, run_name, signoff_report, table, title

CORNERS = {"slow": "SS", "fast": "FF"}
PARTITION_MASTER = "rib_partition"


def signoff_paths(path, count):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} ends before its 'end' line")
    checks = []
    worst = None
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 1 and fields[1] == "min":
            if len(fields) != 7:
                raise Failure(f"{path}: unparsed line '{line}'")
            checks.append((number(fields[4], path) * 1e3, fields[2], fields[6], fields[5]))
        elif fields[0] == "worst" and len(fields) > 1 and fields[1] == "min":
            if len(fields) != 3:
                raise Failure(f"{path}: unparsed line '{line}'")
            worst = number(fields[2], path) * 1e3
    if not checks:
        raise Failure(f"{path}: no hold check")
    if worst is None:
        raise Failure(f"{path}: no worst hold line")
    checks.sort(key=lambda check: check[0])
    if abs(checks[0][0] - worst) > 1e-3:
        raise Failure(f"{path}: worst hold {worst:.3f} ps, but its worst check is {checks[0][0]:.3f} ps")
    return checks[:count]


def flat_report(path, section, mode, corner):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("mode "):
        raise Failure(f"{path} has no heading")
    heading = lines[0].split()
    if len(heading) < 4 or heading[1] != mode or heading[2:4] != ["corner", corner]:
        raise Failure(f"{path}: heading '{lines[0]}' is not of mode {mode} at the {corner} corner")
    if lines[-1] != f"end {section}":
        raise Failure(f"{path} ends before 'end {section}'")
    return lines[0], lines[1:-1]


def flat_cells(path, mode, corner):
    heading, lines = flat_report(path, "cells", mode, corner)
    levels = {}
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "cells" or len(words) % 2:
            raise Failure(f"{path}: unparsed line '{line}'")
        levels[words[1]] = {words[index]: number(words[index + 1], path) for index in range(2, len(words), 2)}
    for level, figures in levels.items():
        if {"count", "area", "hold_count", "hold_area", "used_count", "used_area"} - figures.keys():
            raise Failure(f"{path}: figures missing for {level}")
    return heading, levels


def flat_crossings(path, mode, corner):
    heading, lines = flat_report(path, "timing", mode, corner)
    crossings = {}
    for line in lines:
        words = line.split()
        if words and words[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") and len(words) == 2:
            continue
        if len(words) == 5 and words[0] == "crossing" and words[4] == "none":
            crossings[(words[1], words[2], words[3])] = None
        elif len(words) == 7 and words[0] == "crossing":
            crossings[(words[1], words[2], words[3])] = (number(words[4], path), words[5], words[6])
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    return heading, crossings


class Macros:

    def __init__(self, top_def, partition_def, estimate_masters):
        _, top = def_instances(top_def, set(estimate_masters) | {PARTITION_MASTER})
        _, inside = def_instances(partition_def, set(estimate_masters))
        self.partitions = sorted(name for name, placed in top.items() if placed[0] == PARTITION_MASTER)
        self.memories = {name for name, placed in top.items() if placed[0] in estimate_masters}
        self.memories |= set(inside)
        self.memories |= {f"{partition}/{name}" for partition in self.partitions for name in inside}
        if not self.partitions or not inside:
            raise Failure(f"no partition copy in {top_def} or no memory in {partition_def}")

    def note(self, *pins):
        notes = []
        for pin in pins:
            instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
            if instance in self.memories:
                notes.append("estimate (memory view)")
            elif instance in self.partitions:
                notes.append("partition view")
        return ", ".join(sorted(set(notes))) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="configuration name of the sign-off run")
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--signoff-commit", required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--flat-commit", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--estimate-masters", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--flat-modes", nargs="+", help="the flat sessions' mode for each sign-off mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--paths", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        flat_modes = args.flat_modes or args.modes
        if len(flat_modes) != len(args.modes):
            raise Failure(f"{len(flat_modes)} flat modes for {len(args.modes)} sign-off modes")
        args.flat_modes = dict(zip(args.modes, flat_modes))
        report = signoff_report(args.signoff, args.signoff_commit)
        args.run_text = run_name(report, args.signoff, args.run)
        digest = layout_digest(report, args.def_path)
        macros = Macros(args.top_def, args.partition_def, args.estimate_masters)
        if args.paths < 1:
            raise Failure("--paths must be at least 1")
        pages = {mode: page(args, report, digest, macros, mode) for mode in args.modes}
    except Failure as failure:
        print(f"FAIL hold report {args.level}: {failure}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for mode, text in pages.items():
        (args.out / f"hold_{mode}.rst").write_text(text)
        print(f"wrote {args.out / f'hold_{mode}.rst'}")
    return 0


def page(args, report, digest, macros, mode):
    level = args.level
    flat_mode = args.flat_modes[mode]
    lines = [title(f"Hold of {args.run} in {mode} mode"), ""]
    run_text, partial = args.run_text
    lines.append(f"Written by scripts/reports/hold.py from the {run_text} of commit {args.signoff_commit} "
                 f"(verdict {report['verdict']}, layout sha256 {digest[:12]}) and the flat timing of the own checks "
                 f"of commit {args.flat_commit} in {flat_mode} mode. {partial}Slack is in ps. Paths that start or "
                 "end at an SRAM or FIFO pin rest on the typical-only memory views, so their slack is an estimate.")
    lines.append("")

    # worst paths of the level alone
    lines += [title("Worst paths of the level", "-"), ""]
    rows = []
    for corner in args.corners:
        code = CORNERS.get(corner)
        if code is None:
            raise Failure(f"unknown corner {corner}")
        path = args.signoff / "timing" / mode / code / "sta.tsv"
        checks = signoff_paths(path, args.paths)
        figure = f"hold_slack_{mode}_{code}_ns"
        if figure not in report["figures"]:
            raise Failure(f"the sign-off report has no {figure}")
        if abs(report["figures"][figure] * 1e3 - checks[0][0]) > 1e-3:
            raise Failure(f"{path}: worst hold {checks[0][0]:.3f} ps, the sign-off report's {figure} "
                          f"{report['figures'][figure] * 1e3:.3f} ps")
        for slack, check, start, end in checks:
            rows.append([code, f"{slack:+.2f}", check.replace(" ", "_"), start, end, macros.note(start, end)])
    text = (f"The {args.paths} worst hold checks at each corner, as sign-off timed the level alone with its "
            "extracted parasitics.")
    if macros.partitions and level != PARTITION_MASTER:
        text += " A path at a partition pin is timed with the partition's own views of three corners."
    lines += [text, "", table(["corner", "slack", "check", "start", "end", "note"], rows), ""]

    # hold cells in this mode
    lines += [title("Hold cells", "-"), ""]
    wanted = ["tarbert_rib"] if level == "tarbert_rib" else macros.partitions
    used = {}
    totals = {}
    for corner in args.corners:
        path = args.flat / f"{flat_mode}_{corner}" / "cells.txt"
        _, levels = flat_cells(path, flat_mode, corner)
        for name in wanted:
            if name not in levels:
                raise Failure(f"{path}: no cells for {name}")
            figures = levels[name]
            if not figures["area"]:
                raise Failure(f"{path}: no cell area for {name}")
            if "placed_cells" not in report["figures"]:
                raise Failure(f"{args.signoff}/report.json has no placed_cells, so the flat run's layout can't be "
                              "confirmed")
            if figures["count"] != report["figures"]["placed_cells"]:
                raise Failure(f"{path}: {figures['count']:.0f} standard cells in {name}, but sign-off placed "
                              f"{report['figures'].get('placed_cells')}, so the flat run read another layout")
            totals.setdefault(name, figures)
            if (figures["area"], figures["hold_area"]) != (totals[name]["area"], totals[name]["hold_area"]):
                raise Failure(f"{path}: cell figures of {name} differ between corners")
            previous = used.get(name, (0.0, 0.0))
            used[name] = max(previous, (figures["used_area"], figures["used_count"]))
    rows = []
    for name in wanted:
        figures = totals[name]
        area, count = used[name]
        rows.append([name, f"{figures['hold_count']:.0f}", f"{figures['hold_area']:.2f}",
                     f"{100 * figures['hold_area'] / figures['area']:.3f}%", f"{count:.0f}", f"{area:.2f}",
                     f"{100 * area / figures['area']:.3f}%"])
    lines += ["Hold cells are the instances named hold* (the repair's and the ECO's), counted over the standard "
              f"cells of the level in the flat design. The {mode} columns count those whose output lies on a path "
              f"with a hold check in {mode} mode, at the corner that gives more.", "",
              table(["level", "hold cells", "area um2", "of cell area", f"in {mode}", "area um2", "of cell area"], rows),
              ""]

    # partition boundary, flat
    lines += [title("Partition boundary", "-"), ""]
    rows = []
    worst = {}
    for corner in args.corners:
        path = args.flat / f"{flat_mode}_{corner}" / "timing.txt"
        _, crossings = flat_crossings(path, flat_mode, corner)
        for partition in macros.partitions:
            for side in ("input", "output"):
                key = ("hold", partition, side)
                if key not in crossings:
                    raise Failure(f"{path}: no hold line for {partition} {side}s")
                if crossings[key] is None:
                    rows.append([CORNERS[corner], partition, f"{side}s", "none", "-", "-", "-"])
                    continue
                slack, start, end = crossings[key]
                if corner not in worst or slack < worst[corner][0]:
                    worst[corner] = (slack, partition, side)
                rows.append([CORNERS[corner], partition, f"{side}s", f"{slack:+.2f}", start, end, macros.note(start, end)])
    lines += ["The worst hold path through the input pins and through the output pins of each partition copy, "
              "in the flat design with each level's netlist and extracted parasitics and propagated clocks.", "",
              table(["corner", "partition", "pins", "slack", "start", "end", "note"], rows), ""]
    if len(worst) != len(args.corners):
        raise Failure(f"no hold path crosses a partition boundary in {mode} mode at some corner")
    lines += ["The worst across any boundary: " + ", ".join(
        f"{slack:+.2f} ps at {CORNERS[corner]} ({partition} {side}s)" for corner, (slack, partition, side) in worst.items())
        + ".", ""]
    return "\n".join(line if line.startswith(("=", " ")) or "\n" in line else textwrap.fill(line, 100)
                     for line in lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
