#!/usr/bin/env python3
#==============================================================================
# power_components.py : standard-cell workload power by component
#==============================================================================

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
INSTANCE_HEADER = ["instance", "cell"] + POWER_COLUMNS

# Largest difference between a sum of parts and its total, in W
TOLERANCE_W = 0.01e-6

COMPONENTS = ["clock tree", "clock gates", "registers", "hold cells", "combinational logic",
              "taps, fillers, decaps"]

TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-[0-9]+\]")


class PowerError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise PowerError(f"{where}: '{text}' is no number") from None


def read_rows(path, needed):
    """Rows of a tab-separated table as dictionaries, with the header checked."""
    if not path.is_file():
        raise PowerError(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or not set(needed) <= set(header):
            raise PowerError(f"{path}: header does not hold {', '.join(needed)}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header) or not fields[0]:
                raise PowerError(f"{path}:{line}: {len(fields)} fields, {len(header)} expected")
            rows.append((line, dict(zip(header, fields))))
    return rows


#==============================================================================
# Sign-off power run
#==============================================================================

def read_instances(folder):
    path = folder / "instances.tsv"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    instances = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise PowerError(f"{path}: empty, or the header is not {' '.join(INSTANCE_HEADER)}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            try:
                name, cell = fields[:2]
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{line}: cannot read '{text.strip()}'") from None
            if len(power) != len(POWER_COLUMNS) or not name or not cell:
                raise PowerError(f"{path}:{line}: cannot read '{text.strip()}'")
            if name in instances:
                raise PowerError(f"{path}:{line}: {name} stands twice")
            instances[name] = {"cell": cell, "power": power}
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def read_groups(folder):
    path = folder / "clocks.log"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    finished = False
    for line, text in enumerate(path.read_text().splitlines(), start=1):
        words = text.split()
        if not words or TOOL_MESSAGE.match(text):
            continue
        if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            clocks.append((words[1], number(words[2], f"{path}:{line}"),
                           int(number(words[3], f"{path}:{line}"))))
        elif text.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise PowerError(f"{path}:{line}: cannot read '{text.strip()}'")
    if not finished:
        raise PowerError(f"{path}: the run did not finish")
    if not clocks or not groups["sequential"] or not groups["clock"]:
        raise PowerError(f"{path}: no clocks, or an empty group")
    return groups, clocks


def read_run_log(folder):
    """Library files that the power run read, and the pins it counted."""
    script = folder / "power.tcl"
    log = folder / "power.log"
    for path in (script, log):
        if not path.is_file():
            raise PowerError(f"missing {path}")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.MULTILINE)
    if not found:
        raise PowerError(f"{script}: no library list")
    libraries = [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]
    pins = None
    finished = False
    for text in log.read_text().splitlines():
        if text.startswith(("Error", "NO LIBERTY")):
            raise PowerError(f"{log}: {text}")
        if text.startswith("PINS "):
            pins = int(number(text.split()[1], str(log)))
        if text.strip() == "SCRIPT FINISHED":
            finished = True
    if not finished or pins is None:
        raise PowerError(f"{log}: the run did not finish")
    unannotated = folder / "unannotated.txt"
    if not unannotated.is_file():
        raise PowerError(f"missing {unannotated}")
    left = sum(1 for text in unannotated.read_text().splitlines() if text.strip())
    return libraries, pins, left


#==============================================================================
# Liberty
#==============================================================================

# Each pattern starts at a newline, which keeps the search quick on the large
# timing tables.
CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
PIN = re.compile(r"\n\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
DIRECTION = re.compile(r"\n\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\n\s*function\s*:\s*\"([^\"]*)\"")
STORAGE = re.compile(r"\n\s*(?:ff|latch)(?:_bank)?\s*\(")
MEMORY = re.compile(r"\n\s*(?:memory\s*\(|is_macro_cell\s*:\s*true)")
CLOCK_GATE = re.compile(r"\n\s*clock_gating_integrated_cell\s*:")


def describe(body):
    """What a Liberty cell is: clock gate, storage, macro, buffer or inverter."""
    inputs = []
    functions = []
    starts = [found.start() for found in PIN.finditer(body)] + [len(body)]
    for start, end in zip(starts, starts[1:]):
        pin = body[start:end]
        name = PIN.match(pin).group(1)
        direction = DIRECTION.search(pin)
        if direction and direction.group(1) == "input":
            inputs.append(name)
        elif direction and direction.group(1) == "output":
            function = FUNCTION.search(pin)
            functions.append(re.sub(r"[\s()]", "", function.group(1)) if function else "")
    repeater = None
    if len(inputs) == 1 and len(functions) == 1:
        if functions[0] == inputs[0]:
            repeater = "buffer"
        elif functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
            repeater = "inverter"
    return {
        "clock_gate": "clock_gating" in body and bool(CLOCK_GATE.search(body)),
        "storage": ("ff" in body or "latch" in body) and bool(STORAGE.search(body)),
        "macro": ("memory" in body or "is_macro_cell" in body) and bool(MEMORY.search(body)),
        "repeater": repeater,
    }


def read_liberty(paths, wanted):
    """Descriptions of the wanted cells, from the libraries the run read."""
    cells = {}
    for path in paths:
        if not path.is_file():
            raise PowerError(f"missing library {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = "\n" + handle.read()
        headers = list(CELL.finditer(text))
        if not headers:
            raise PowerError(f"{path}: no cells")
        ends = [found.start() for found in headers[1:]] + [len(text)]
        for header, end in zip(headers, ends):
            name = header.group(1)
            if name in wanted and name not in cells:
                cells[name] = describe(text[header.start():end])
    return cells


#==============================================================================
# Added cells
#==============================================================================

def read_hold_cells(folder, instances):
    path = folder / "hold_cells.tsv"
    hold = set()
    for line, row in read_rows(path, ["cell", "master", "class"]):
        name = row["cell"]
        if name in hold:
            raise PowerError(f"{path}:{line}: {name} stands twice")
        if name not in instances:
            raise PowerError(f"hold cell {name} is not among the sign-off instances")
        if row["master"] != instances[name]["cell"]:
            raise PowerError(f"hold cell {name} is {row['master']} here and "
                             f"{instances[name]['cell']} in the sign-off run")
        hold.add(name)
    if not hold:
        raise PowerError(f"{path}: no hold cells")
    return hold


def read_areas(folder, instances):
    """Placed area of each instance, from a table of the same layout."""
    path = folder / "instances.tsv"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    areas = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not {"instance", "master", "area_um2"} <= set(header):
            raise PowerError(f"{path}: header does not hold instance, master, area_um2")
        columns = [header.index(key) for key in ("instance", "master", "area_um2")]
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path}:{line}: cannot read '{text.strip()}'")
            name, master, area = (fields[index] for index in columns)
            if name in areas:
                raise PowerError(f"{path}:{line}: {name} stands twice")
            if name not in instances or master != instances[name]["cell"]:
                raise PowerError(f"{path}:{line}: {name} ({master}) is not in the sign-off "
                                 "run, so the layouts differ")
            areas[name] = number(area, f"{path}:{line}")
    if len(areas) != len(instances):
        missing = next(name for name in instances if name not in areas)
        raise PowerError(f"{path}: {len(instances) - len(areas)} sign-off instances have no "
                         f"area, first {missing}")
    return areas


#==============================================================================
# Components
#==============================================================================

def classify(instances, groups, hold, liberty):
    """Component of each instance.

    Macros and clock gates are the cells whose Liberty has a memory group or
    the clock_gating_integrated_cell attribute. The clock tree is the rest of
    the run's clock group (every cell with a clock on an output), and must be
    buffers and inverters. Registers are the sequential group less macros.
    Hold cells are those named in hold_cells.tsv, and cells without a Liberty
    model are taps, fillers and decaps, which must draw no power. Every other
    cell is combinational logic."""
    for group, members in groups.items():
        for name in sorted(members):
            if name not in instances:
                raise PowerError(f"{group} group member {name} is not among the sign-off instances")
    both = groups["clock"] & groups["sequential"]
    if both:
        raise PowerError(f"{len(both)} instances are in both groups, first {min(both)}")

    component = {}
    for name, instance in instances.items():
        cell = instance["cell"]
        model = liberty.get(cell)
        if model is None:
            if any(instance["power"]):
                raise PowerError(f"{name} ({cell}) has no Liberty model but draws power")
            kind = "taps, fillers, decaps"
        elif model["macro"]:
            kind = "macros"
        elif model["clock_gate"]:
            kind = "clock gates"
        elif name in groups["clock"]:
            if model["repeater"] is None:
                raise PowerError(f"{name} ({cell}) carries a clock but is no buffer, inverter "
                                 "or clock gate")
            kind = "clock tree"
        elif name in groups["sequential"]:
            if not model["storage"]:
                raise PowerError(f"{name} ({cell}) is in the sequential group but its Liberty "
                                 "has no flip-flop or latch")
            kind = "registers"
        elif model["storage"]:
            raise PowerError(f"{name} ({cell}) stores state but is not in the sequential group")
        else:
            kind = "combinational logic"
        if name in hold:
            if kind != "combinational logic":
                raise PowerError(f"hold cell {name} ({cell}) is among the {kind}")
            kind = "hold cells"
        component[name] = kind
    return component


def add_up(instances, areas, component):
    sums = {kind: [0, 0.0] + [0.0] * len(POWER_COLUMNS) for kind in COMPONENTS + ["macros"]}
    whole = [0.0] * len(POWER_COLUMNS)
    for name, instance in instances.items():
        row = sums[component[name]]
        row[0] += 1
        row[1] += areas[name]
        for index, value in enumerate(instance["power"]):
            row[2 + index] += value
            whole[index] += value

    # Components against the run's own sums
    standard = [sum(sums[kind][index] for kind in COMPONENTS) for index in range(2 + len(POWER_COLUMNS))]
    for index, column in enumerate(POWER_COLUMNS):
        counted = standard[2 + index] + sums["macros"][2 + index]
        if abs(counted - whole[index]) > TOLERANCE_W:
            raise PowerError(f"{column}: components add up to {counted * 1e6:.3f} uW, "
                             f"the sign-off run to {whole[index] * 1e6:.3f} uW")
    parts = sum(standard[2:5])
    if abs(parts - standard[5]) > TOLERANCE_W:
        raise PowerError(f"standard cells: internal, switching and leakage add up to "
                         f"{parts * 1e6:.3f} uW, their total is {standard[5] * 1e6:.3f} uW")
    return sums, standard


#==============================================================================
# Report
#==============================================================================

def table(sums, standard):
    header = ["component", "cells", "area_um2", "internal_uw", "switching_uw", "leakage_uw",
              "total_uw", "share_pct"]

    def line(label, values, share):
        return [label, str(values[0]), f"{values[1]:.2f}"] + \
            [f"{value * 1e6:.3f}" for value in values[2:]] + [share]

    whole = standard[5]
    rows = [line(kind, sums[kind], f"{100.0 * sums[kind][5] / whole:.2f}") for kind in COMPONENTS]
    rows.append(line("standard cells", standard, "100.00"))
    rows.append(line("macros", sums["macros"], "-"))
    everything = [a + b for a, b in zip(standard, sums["macros"])]
    rows.append(line("total", everything, "-"))
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    text = []
    for row in [header] + rows:
        text.append("  " + "  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                                     for index, value in enumerate(row)))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True, help="sign-off power folder")
    parser.add_argument("--added", type=Path, required=True, help="added-cells folder")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    for folder in (args.power, args.added):
        if not folder.is_dir():
            raise PowerError(f"missing folder {folder}")
    instances = read_instances(args.power)
    groups, clocks = read_groups(args.power)
    libraries, pins, unannotated = read_run_log(args.power)
    hold = read_hold_cells(args.added, instances)
    areas = read_areas(args.added, instances)
    liberty = read_liberty(libraries, {instance["cell"] for instance in instances.values()})
    component = classify(instances, groups, hold, liberty)
    sums, standard = add_up(instances, areas, component)

    lines = [
        "Standard-cell workload power by component, typical corner",
        "",
        f"  power run    {args.power}",
        f"  added cells  {args.added}",
    ]
    for name, period, registers in clocks:
        lines.append(f"  clock        {name}, {period * 1e9:.3f} ns, {registers} registers")
    lines.append(f"  activity     {pins - unannotated} of {pins} pins annotated by the workload")
    lines.append("")
    lines += table(sums, standard)
    lines += [
        "",
        "Power is in uW and area in um2. The share is of the standard cells' total. The macro",
        "row holds the macros' Liberty power only. The sign-off's own power total adds the",
        "figure per macro that its configuration sets.",
    ]
    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError, ValueError, csv.Error) as error:
        print(f"power_components: {error}", file=sys.stderr)
        sys.exit(1)
