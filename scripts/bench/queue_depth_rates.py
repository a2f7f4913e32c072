#!/usr/bin/env python3
"""Rate replays of the RTL at several bank queue depths, each on a scratch copy of rtl/."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
# the rate replays of each run, with the lowest figure kept where a run replays a case more than once
RUNS = {"phase_locked": ("phase_locked", "turning", "aimed_mixed"), "lagging": ("lagging",)}
REPLAYS = tuple(name for names in RUNS.values() for name in names)
DEPTH_LINE = re.compile(r"(parameter\s+int\s+BANK_QUEUE_DEPTH\s*=\s*)\d+(\s*;)")
RATE_LINE = re.compile(r"(\w+)(?: start \d+)? rate ([0-9.]+) points per core cycle")
BENCH_FILES = ("bench_support.sv", "clock_source.sv", "ingest_source.sv", "readout_sink.sv",
               "shift_clock_monitor.sv", "tarbert_rib_tb.sv")


def copy_rtl(folder, depth):
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(REPOSITORY / "rtl", rtl)
    package = rtl / "rib_pkg.sv"
    text, count = DEPTH_LINE.subn(rf"\g<1>{depth}\g<2>", package.read_text())
    if count != 1:
        raise SystemExit(f"{package}: found {count} BANK_QUEUE_DEPTH lines, expected 1")
    package.write_text(text)
    return rtl


def build(folder, rtl):
    sources = [rtl / "rib_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "rib_pkg.sv")
    sources += sorted((REPOSITORY / "models").glob("*.sv"))
    sources += [REPOSITORY / "tb" / name for name in BENCH_FILES]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "4",
               "--top-module", "tarbert_rib_tb", "-o", "bench"] + [str(path) for path in sources]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(folder, test, period):
    command = [str(folder / "obj_dir" / "bench"), f"+test={test}", f"+period_ns={period}",
               f"+cases={REPOSITORY / 'tests' / 'cases'}"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / f"{test}.log").write_text(result.stdout + result.stderr)
    rates = {}
    for line in result.stdout.splitlines():
        match = RATE_LINE.search(line)
        if match and match.group(1) in RUNS[test]:
            rate = float(match.group(2))
            rates[match.group(1)] = min(rate, rates.get(match.group(1), rate))
    return rates, "BENCH PASS" in result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scratch", type=pathlib.Path)
    parser.add_argument("--depths", type=int, nargs="+", default=list(range(3, 9)))
    parser.add_argument("--period-ns", default="1.0")
    args = parser.parse_args()
    scratch = args.scratch.resolve()
    if scratch == REPOSITORY or REPOSITORY in scratch.parents:
        raise SystemExit("the scratch folder must lie outside the repository")

    faults = 0
    print(f"{'depth':>5}  " + "  ".join(f"{name:>12}" for name in REPLAYS) + "  " + "  ".join(f"{test + ' run':>17}" for test in RUNS))
    for depth in args.depths:
        folder = scratch / f"depth_{depth}"
        rtl = copy_rtl(folder, depth)
        if not build(folder, rtl):
            print(f"{depth:>5}  build failed, see {folder / 'build.log'}")
            faults += 1
            continue
        rates = {}
        verdicts = []
        for test in RUNS:
            test_rates, passed = run(folder, test, args.period_ns)
            rates.update(test_rates)
            verdicts.append(f"{'pass' if passed else 'fail':>17}")
            if not passed:
                faults += 1
        cells = []
        for name in REPLAYS:
            if name in rates:
                cells.append(f"{rates[name]:>12.3f}")
            else:
                faults += 1
                cells.append(f"{'no rate':>12}")
        print(f"{depth:>5}  " + "  ".join(cells) + "  " + "  ".join(verdicts), flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
