#!/usr/bin/env python3
"""Violation profile by class: failing endpoints, worst slack and TNS per class, from failing_paths.tcl's table."""
import argparse
import csv
import re
import sys

# first match wins; the endpoint decides, but for ports and clock-gate enables
CLASSES = [
    ("clock-gate enables", lambda s, e: re.search(r"/(ENA|SE)$", e) is not None),
    ("readout", lambda s, e: "u_readout" in e or e.startswith("readout_") or s.startswith("readout_")),
    ("decode and partition input ports", lambda s, e: "/" not in s or "u_beat_decode" in e or "u_input_buffer" in e),
    ("FIFO pins", lambda s, e: "u_ingest_fifo" in e or "u_ingest_fifo" in s),
    ("crossbar and VOQs", lambda s, e: "u_crossbar" in e),
    ("bank merge and SRAM pins", lambda s, e: "g_bank" in e or "u_bank" in e),
    ("quantize", lambda s, e: "u_quantize" in e),
    ("CORDIC stage logic", lambda s, e: "u_azimuth" in e or "u_elevation" in e),
    ("transform multipliers", lambda s, e: "u_transform" in e),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="failing_paths.tcl output")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows and open(args.table).read().strip() != "slack_ps\tstartpoint\tendpoint":
        sys.exit(f"{args.table}: no header")
    totals = {}
    for row in rows:
        try:
            slack = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{args.table}: unparsed line {row}")
        name = classify(row["startpoint"], row["endpoint"])
        count, worst, tns = totals.get(name, (0, 0.0, 0.0))
        totals[name] = (count + 1, min(worst, slack), tns + slack)
    width = max([len(name) for name, _ in CLASSES] + [5])
    if args.title:
        print(args.title)
    print(f"{'class':<{width}}  endpoints  worst_ps    tns_ps")
    for name, _ in CLASSES + [("other", None)]:
        count, worst, tns = totals.get(name, (0, 0.0, 0.0))
        print(f"{name:<{width}}  {count:9d}  {worst:8.1f}  {tns:8.1f}")
    print(f"{'all':<{width}}  {len(rows):9d}  {min([0.0] + [float(r['slack_ps']) for r in rows]):8.1f}  "
          f"{sum(float(r['slack_ps']) for r in rows):8.1f}")


if __name__ == "__main__":
    main()
