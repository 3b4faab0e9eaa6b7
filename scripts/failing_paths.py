#!/usr/bin/env python3
# ==============================================================================
# failing_paths.py : failing end points counted by class, unit and depth
# ==============================================================================
"""Summary of the full path listing that failing_paths.tcl writes."""

import argparse
import collections
import re
import sys

PORT_PREFIXES = ("m_axi_", "cmd_", "pred_", "s_axil_")


def port_group(name):
    for prefix in PORT_PREFIXES:
        if name.startswith(prefix):
            return prefix
    return "other"


def classify(row):
    start, end = row["start"], row["end"]
    if row["start_port"]:
        return "input " + port_group(start)
    if row["end_port"]:
        return "output " + port_group(end)
    if "u_macro" in start or "u_macro" in end:
        return "macro pin"
    if row["start_clock"] != row["end_clock"]:
        return "crossing"
    return "flop to flop"


def unit(row):
    name = row["start"] if row["end_port"] else row["end"]
    return name.split(".")[0] if "." in name else "top"


def depth_bin(cells):
    low = (cells // 5) * 5
    return f"{low:2d}-{low + 4:2d}"


def table(title, counts, worst):
    print(f"{title:<22} {'ends':>7} {'worst ps':>9}")
    for key in sorted(counts, key=lambda k: (worst[k], k)):
        print(f"{key:<22} {counts[key]:>7} {worst[key]:>9.1f}")
    print()


CELL_LINE = re.compile(r"^\s+\d+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+)/\S+ \((\S+)\)$")
SLACK_LINE = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(name):
    """One row for each path of a full report_checks listing."""
    rows = []
    with open(name) as channel:
        lines = channel.read().split("\n")
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint: "):
            index += 1
            continue
        start = lines[index].split()[1]
        start_text = lines[index] + lines[index + 1]
        end_line = index + 2 if lines[index + 2].startswith("Endpoint: ") else index + 1
        if not lines[end_line].startswith("Endpoint: "):
            sys.exit(f"failing_paths.py: no end point after line {index + 1}")
        end = lines[end_line].split()[1]
        end_text = lines[end_line] + lines[end_line + 1]
        launched = False
        cells = []
        slvt = 0
        slack = None
        index = end_line + 1
        while index < len(lines) and not lines[index].startswith("Startpoint: "):
            line = lines[index]
            if not launched and (f" {start}/" in line or f" {start} (" in line):
                launched = True
            elif launched and "data arrival time" in line:
                launched = None
            else:
                match = CELL_LINE.match(line)
                if launched and match and match.group(1) != end.split("/")[0]:
                    if match.group(1) not in cells:
                        cells.append(match.group(1))
                        slvt += match.group(2).endswith("_SL")
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
            index += 1
        if slack is None or launched is not None:
            sys.exit(f"failing_paths.py: path to {end} has no slack or arrival line")
        rows.append({
            "start": start if "(input port" not in start_text else start,
            "start_port": "input port" in start_text,
            "end": end,
            "end_port": "output port" in end_text,
            "start_clock": "clk_cfg" if "clocked by clk_cfg" in start_text else "clk_core",
            "end_clock": "clk_cfg" if "clocked by clk_cfg" in end_text else "clk_core",
            "slack_ps": slack,
            "cells": len(cells),
            "slvt": slvt,
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    args = parser.parse_args()
    rows = read_paths(args.paths)

    print(f"end points {len(rows)}")
    if rows:
        print(f"worst slack {min(r['slack_ps'] for r in rows):.1f} ps, "
              f"cells on path {sum(r['cells'] for r in rows)}, SLVT among them {sum(r['slvt'] for r in rows)}")
    print()
    for title, key in (("class", classify), ("unit", unit), ("cells on path", lambda r: depth_bin(r["cells"]))):
        counts = collections.Counter()
        worst = {}
        for row in rows:
            value = key(row)
            counts[value] += 1
            worst[value] = min(worst.get(value, row["slack_ps"]), row["slack_ps"])
        table(title, counts, worst)


if __name__ == "__main__":
    main()
