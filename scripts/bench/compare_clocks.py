#!/usr/bin/env python3
"""Compare two folders of sign-off bench logs run by run, and write the table for runs/bench_clocks.rst.

Usage: compare_clocks.py BEFORE_DIR AFTER_DIR [--label-before TEXT] [--label-after TEXT]

Each folder is the bench folder of a sign-off run (the run.test=NAME.log files). For every run the table
gives the clock line, the core and ingest cycle counts, the readout frames and the workload's
points_per_cycle of both folders. Every line of the two logs must match, apart from Verilator's own
wall-time and allocation lines; the script exits 1 on any other difference, on a run found in one folder
only, and on a log that lacks the clock line or a cycle count.
"""

import argparse
import pathlib
import re
import sys

RUNS = ["workload", "geometry", "ties", "config", "readout", "markers", "ingest_reset", "core_reset",
        "status", "shift"]
SIMULATOR_LINE = re.compile(r"^- Verilator: ")
CLOCK_LINE = re.compile(r"run \S+, (clk_core [0-9.]+ ns, clk_ingest [0-9.]+ ns, clk_test [0-9.]+ ns)")
CYCLES = re.compile(r"^SIGNOFF clock (clk_\w+) ([0-9.]+) (\d+)$")
FIGURE = re.compile(r"^FIGURE points_per_cycle ([0-9.]+)$")
READOUT = re.compile(r"readout frame \d+ ")


def read_run(folder, name):
    path = folder / f"run.test={name}.log"
    if not path.is_file():
        return None
    lines = [line.rstrip("\n") for line in path.open()]
    facts = {"lines": [line for line in lines if not SIMULATOR_LINE.match(line)], "cycles": {}}
    for line in lines:
        match = CLOCK_LINE.search(line)
        if match:
            facts["clocks"] = match.group(1)
        match = CYCLES.match(line)
        if match:
            facts["cycles"][match.group(1)] = int(match.group(3))
        match = FIGURE.match(line)
        if match:
            facts["points"] = match.group(1)
    facts["frames"] = sum(1 for line in lines if READOUT.search(line))
    return facts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    args = parser.parse_args()

    faults = []
    rows = []
    for name in RUNS:
        before = read_run(args.before, name)
        after = read_run(args.after, name)
        if before is None or after is None:
            faults.append(f"{name}: log missing in {'before' if before is None else 'after'}")
            continue
        for label, facts in (("before", before), ("after", after)):
            if "clocks" not in facts:
                faults.append(f"{name}: no clock line {label}")
            for clock in ("clk_core", "clk_ingest"):
                if clock not in facts["cycles"]:
                    faults.append(f"{name}: no {clock} cycle count {label}")
        if before["lines"] != after["lines"]:
            differing = sum(1 for a, b in zip(before["lines"], after["lines"]) if a != b)
            differing += abs(len(before["lines"]) - len(after["lines"]))
            faults.append(f"{name}: {differing} lines differ")
        same = "yes" if before["lines"] == after["lines"] else "no"
        rows.append([name, before.get("clocks", "-"), after.get("clocks", "-"),
                     f"{before['cycles'].get('clk_core', '-')} / {after['cycles'].get('clk_core', '-')}",
                     f"{before['cycles'].get('clk_ingest', '-')} / {after['cycles'].get('clk_ingest', '-')}",
                     f"{before['frames']} / {after['frames']}",
                     f"{before.get('points', '-')} / {after.get('points', '-')}", same])

    header = ["run", "clock line, before", "clock line, after", "clk_core cycles", "clk_ingest cycles",
              "readout frames", "points_per_cycle", "logs equal"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    for fault in faults:
        print(f"compare_clocks: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
