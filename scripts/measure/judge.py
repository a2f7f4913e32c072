#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITIONS = [f"u_partition{index}" for index in range(4)]


class Failure(Exception):
    pass


def read_report(path, section):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("mode ") and not lines[0].startswith("level "):
        raise Failure(f"{path} has no heading")
    if lines[-1] != f"end {section}":
        raise Failure(f"{path} ends before 'end {section}'")
    return lines[0], lines[1:-1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed number '{text}' in {where}")


def sessions(folder, modes, corners):
    for mode in modes:
        for corner in corners:
            yield mode, corner, folder / f"{mode}_{corner}"


def timing(args):
    misses = []
    rows = []
    for mode, corner, session in sessions(args.folder, args.modes, args.corners):
        path = session / "timing.txt"
        heading, lines = read_report(path, "timing")
        figures = {}
        crossings = {}
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                if words[1] == "INF":
                    raise Failure(f"{path}: no constrained path for {words[0]}")
                figures[words[0]] = number(words[1], path)
            elif len(words) == 5 and words[0] == "crossing" and words[4] == "none":
                crossings[(words[1], words[2], words[3])] = None
            elif len(words) == 7 and words[0] == "crossing":
                crossings[(words[1], words[2], words[3])] = (number(words[4], path), words[5], words[6])
            else:
                raise Failure(f"{path}: unparsed line '{line}'")
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            if key not in figures:
                raise Failure(f"{path}: no {key}")
        for check in ("setup", "hold"):
            for partition in PARTITIONS:
                found = [crossings.get((check, partition, side), "missing") for side in ("input", "output")]
                if "missing" in found:
                    raise Failure(f"{path}: no {check} line for {partition}")
                if found == [None, None]:
                    raise Failure(f"{path}: no {check} path crosses the boundary of {partition}")
        worst = {check: min(((value[0], partition, side, value[1], value[2])
                             for (kind, partition, side), value in crossings.items() if kind == check and value),
                            key=lambda entry: entry[0])
                 for check in ("setup", "hold")}
        rows.append((mode, corner, heading, figures, worst))
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                misses.append(f"{mode} {corner}: {check} WNS {figures[check + '_wns']:.2f} ps, TNS {figures[check + '_tns']:.2f} ps")
            if worst[check][0] < 0:
                misses.append(f"{mode} {corner}: {check} across {worst[check][1]} {worst[check][2]}s {worst[check][0]:.2f} ps "
                              f"({worst[check][3]} to {worst[check][4]})")

    words = rows[0][2].split()
    print(f"flat timing, parasitics {words[5]}, clocks {words[7]}")
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'boundary setup':>15} {'boundary hold':>14}")
    for mode, corner, _, figures, worst in rows:
        print(f"{mode:8} {corner:6} {figures['setup_wns']:10.2f} {figures['setup_tns']:10.2f} {figures['hold_wns']:9.2f} "
              f"{figures['hold_tns']:9.2f} {worst['setup'][0]:15.2f} {worst['hold'][0]:14.2f}")
    for mode, corner, _, _, worst in rows:
        for check in ("setup", "hold"):
            slack, partition, side, start, end = worst[check]
            print(f"worst {check} across a boundary, {mode} {corner}: {slack:.2f} ps, {partition} {side}s, {start} to {end}")
    return misses


def cell_levels(path):
    heading, lines = read_report(path, "cells")
    levels = {}
    for line in lines:
        words = line.split()
        if words[0] != "cells" or len(words) % 2:
            raise Failure(f"{path}: unparsed line '{line}'")
        levels[words[1]] = {words[index]: number(words[index + 1], path) for index in range(2, len(words), 2)}
    for level in ["tarbert_rib"] + PARTITIONS:
        if level not in levels or not levels[level].get("area"):
            raise Failure(f"{path}: no cells for {level}")
        if {"count", "slvt_count", "slvt_area", "hold_area", "used_area"} - levels[level].keys():
            raise Failure(f"{path}: figures missing for {level}")
    return heading, levels


def shares(args):
    misses = []
    first = None
    used = {}
    for mode, corner, session in sessions(args.folder, args.modes, args.corners):
        path = session / "cells.txt"
        _, levels = cell_levels(path)
        if first is None:
            first = levels
        # Every session reads the same netlists, so the counts must be equal. The areas come from each corner's
        # Liberty, and the kit's typical libraries give a few cells areas that differ in the fourth decimal
        # (0.013 um2 in 5,435 um2 of a partition), so areas agree to 0.01%.
        for level, figures in levels.items():
            if (figures["count"], figures["slvt_count"], figures["hold_count"]) != \
               (first[level]["count"], first[level]["slvt_count"], first[level]["hold_count"]) or \
               any(abs(figures[key] - first[level][key]) > 1e-4 * max(first[level]["area"], 1.0)
                   for key in ("area", "slvt_area", "hold_area")):
                raise Failure(f"{path}: cell figures of {level} differ from the first session's")
            used[(level, mode)] = max(used.get((level, mode), 0.0), figures["used_area"])

    print(f"{'level':14} {'cells':>7} {'area um2':>10} {'SLVT cells':>11} {'SLVT area':>10} {'hold area':>10} "
          + " ".join(f"{'hold ' + mode:>13}" for mode in args.modes))
    for level, figures in first.items():
        slvt_cells = 100 * figures["slvt_count"] / figures["count"]
        slvt_area = 100 * figures["slvt_area"] / figures["area"]
        hold = 100 * figures["hold_area"] / figures["area"]
        by_mode = [100 * used[(level, mode)] / figures["area"] for mode in args.modes]
        print(f"{level:14} {figures['count']:7.0f} {figures['area']:10.1f} {slvt_cells:10.2f}% {slvt_area:9.2f}% {hold:9.3f}% "
              + " ".join(f"{share:12.3f}%" for share in by_mode))
        if slvt_cells > args.slvt_pct or slvt_area > args.slvt_pct:
            misses.append(f"{level}: SLVT {slvt_cells:.2f}% of cells, {slvt_area:.2f}% of cell area, limit {args.slvt_pct}%")
        if hold >= args.hold_pct:
            misses.append(f"{level}: hold buffers {hold:.3f}% of cell area, limit under {args.hold_pct}%")
    print("hold columns by mode count the buffers whose output lies on a path with a hold check in that mode")
    return misses


def clocks(args):
    misses = []
    for mode, corner, session in sessions(args.folder, args.modes, args.corners):
        path = session / "clocks.txt"
        heading, lines = read_report(path, "clocks")
        if lines == ["clocks ideal"]:
            raise Failure(f"{path}: clocks are ideal, so no insertion delay or skew can be measured ({heading})")
        means = {}
        groups = []
        for line in lines:
            words = line.split()
            if len(words) == 8 and words[0] == "clock":
                means[words[1]] = (number(words[3], path), number(words[5], path), number(words[7], path))
            elif len(words) == 16 and words[0] == "port":
                groups.append((words[1], words[2], words[3], number(words[5], path), number(words[7], path),
                               number(words[9], path), number(words[11], path), words[13], words[15]))
            else:
                raise Failure(f"{path}: unparsed line '{line}'")
        if not groups:
            raise Failure(f"{path}: no port register")
        if missing := sorted({group[0] for group in groups} - means.keys()):
            raise Failure(f"{path}: port registers on {missing[0]}, which has no mean")
        print(f"{mode} {corner}")
        for clock, (period, registers, mean) in means.items():
            print(f"  {clock}: {registers:.0f} registers, mean insertion {mean:.2f} ps, period {period:.0f} ps")

        # Registers on both sides of a boundary are held to one mean: that of every register of the clocks
        # they are on, where those clocks share a period (the phase clocks of capture, for example).
        for partition in PARTITIONS:
            own = [group for group in groups if group[1] == partition]
            if not own:
                raise Failure(f"{path}: no port register for {partition}")
            for family in sorted({means[group[0]][0] for group in own}):
                members = [group for group in own if means[group[0]][0] == family]
                clocks_used = sorted({group[0] for group in members})
                weight = sum(means[clock][1] for clock in clocks_used)
                overall = sum(means[clock][1] * means[clock][2] for clock in clocks_used) / weight
                bar = max(0.05 * family, 30.0)
                sides = {}
                for clock, _, side, count, mean, low, high, early, late in members:
                    sides.setdefault(side, []).append((count, mean))
                    worst = max(abs(low - overall), abs(high - overall))
                    print(f"  {partition} {side:9} {clock:10} {count:5.0f} registers, mean {mean:8.2f} ps, {low:.2f} to {high:.2f}, "
                          f"worst {worst:6.2f} from {overall:.2f} against {bar:.0f}")
                    if worst > bar:
                        name = early if abs(low - overall) >= abs(high - overall) else late
                        misses.append(f"{mode} {corner}: port register {name} of {partition} ({side}, {clock}) is {worst:.2f} ps "
                                      f"from the mean {overall:.2f} ps, allowed {bar:.0f}")
                if {"top", "partition"} <= sides.keys():
                    top, inside = (sum(count * mean for count, mean in sides[side]) / sum(count for count, _ in sides[side])
                                   for side in ("top", "partition"))
                    print(f"  {partition} across the boundary ({family:.0f} ps clocks): "
                          f"partition side {inside - top:+.2f} ps from the top side")
    return misses


def ir(args):
    misses = []
    if len(args.levels) != len(args.limits):
        raise Failure("one limit is needed for each level")
    for level, limit in zip(args.levels, args.limits):
        path = args.folder / level / "ir.txt"
        heading, lines = read_report(path, "ir")
        drops = {}
        for line in lines:
            words = line.split()
            if words[0] == "drop" and len(words) >= 7:
                drops[words[1]] = (number(words[2], path), number(words[4], path), " ".join(words[7:]))
            elif words[0] in ("power", "scaled_power", "resistances", "sources", "sources:"):
                continue
            else:
                raise Failure(f"{path}: unparsed line '{line}'")
        if set(drops) != {"VDD", "VSS"}:
            raise Failure(f"{path}: drops for {sorted(drops)}, not VDD and VSS")
        print(f"{level}: {heading}")
        for line in lines:
            if line.startswith(("power", "scaled_power", "sources")):
                print(f"  {line}")
        for net, (millivolts, share, place) in drops.items():
            print(f"  {net}: {millivolts:.3f} mV, {share:.4f}% of the supply, limit {limit}%, at {place}")
            if share > limit:
                misses.append(f"{level} {net}: static drop in shift {share:.4f}% ({millivolts:.3f} mV), limit {limit}%")
    return misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("timing", "shares", "clocks"):
        command = commands.add_parser(name)
        command.add_argument("folder", type=Path)
        command.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
        command.add_argument("--corners", nargs="+", default=["slow", "fast"])
        if name == "shares":
            command.add_argument("--slvt-pct", type=float, required=True)
            command.add_argument("--hold-pct", type=float, required=True)
    command = commands.add_parser("ir")
    command.add_argument("folder", type=Path)
    command.add_argument("--levels", nargs="+", required=True)
    command.add_argument("--limits", nargs="+", type=float, required=True)
    args = parser.parse_args()

    try:
        misses = {"timing": timing, "shares": shares, "clocks": clocks, "ir": ir}[args.command](args)
    except Failure as failure:
        print(f"FAIL {args.command}: {failure}")
        return 1
    for miss in misses:
        print(f"FAIL {args.command}: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} {args.command}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
