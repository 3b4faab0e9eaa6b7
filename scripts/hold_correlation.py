#!/usr/bin/env python3
# =============================================================================
# hold_correlation.py : hold timing of two wire readings compared
# =============================================================================

import argparse
import csv
import statistics
import sys

FIGURES = ["slack", "capture_clock", "arrival", "crpr"]


def read(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                rows[(row["scene"], row["end"])] = {name: float(row[name]) for name in FIGURES}
            except (KeyError, ValueError):
                raise SystemExit(f"hold_correlation: {path}: row not understood: {row}")
    if not rows:
        raise SystemExit(f"hold_correlation: {path}: no end points")
    return rows


def spread(values):
    values = sorted(values)
    count = len(values)
    return (statistics.mean(values), values[count // 20], statistics.median(values), values[-1 - count // 20])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reading", help="the reading to judge, from hold_correlation.tcl")
    parser.add_argument("reference", help="the reference reading, from hold_correlation.tcl")
    parser.add_argument("--near", type=float, default=20.0, help="reference slack (ps) of the near ends")
    parser.add_argument("--ends", help="file of end points to compare alone, one a line")
    args = parser.parse_args()

    reading = read(args.reading)
    reference = read(args.reference)
    chosen = None
    if args.ends:
        with open(args.ends) as lines:
            chosen = {line.strip() for line in lines if line.strip()}

    print(f"{'scene':6} {'ends':16} {'count':>6}  {'figure':14} {'mean':>7} {'p5':>7} {'median':>7} {'p95':>7}")
    for scene in ("fast", "slow"):
        keys = [key for key in reading if key[0] == scene and key in reference]
        if chosen is not None:
            keys = [key for key in keys if key[1] in chosen]
        if not keys:
            raise SystemExit(f"hold_correlation: no common end points at {scene}")
        groups = [("all", keys),
                  (f"under {args.near:g} ps", [key for key in keys if reference[key]["slack"] < args.near])]
        for label, group in groups:
            if not group:
                continue
            for figure in FIGURES:
                values = [reading[key][figure] - reference[key][figure] for key in group]
                print(f"{scene:6} {label:16} {len(group):6d}  {figure:14} "
                      + " ".join(f"{value:7.2f}" for value in spread(values)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
