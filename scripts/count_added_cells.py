#!/usr/bin/env python3
# =============================================================================
# count_added_cells.py : cells added by each layout stage, by kind
# =============================================================================

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["synth", "floorplan", "scan", "pdn", "place", "spares", "stitch", "detail",
          "cts", "groute", "route", "eco", "recover", "final"]
AFTER_PLACEMENT = STAGES[STAGES.index("detail") + 1:]
BEFORE_PLACEMENT = STAGES[1:STAGES.index("detail") + 1]

KINDS = ["clock tree", "clk_cfg root delay", "hold delay", "electrical repair",
         "port buffer", "setup repair", "spare cell", "tie cell"]
FILL_KINDS = ["tap", "filler", "decap"]

HOLD_CLASSES = ["scan hop", "clk_core", "clk_core/clk_cfg crossing", "clk_cfg",
                "macro pin", "port", "unknown"]


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[plain(words[1])] = words[2]
    raise ReportError(f"{path}: no complete COMPONENTS section")


def netlist_cells(path, masters):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as lines:
        for line in lines:
            found = pattern.match(line)
            if found and found.group(1) in masters:
                cells[plain(found.group(2))] = found.group(1)
    if not cells:
        raise ReportError(f"{path}: no cell instances")
    return cells


def summary_count(flow, stage):
    report = flow / stage / "reports" / "summary.rpt"
    if not report.exists():
        return None
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "cells":
            return int(words[1])
    raise ReportError(f"{report}: no cells line")


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------

def fill_kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("DECAP"):
        return "decap"
    return None


def kind_of(name, master, stage):
    """Kind of a cell that a stage added, from the name that the tool gave it."""
    if name.startswith("spares."):
        return "spare cell"
    if master.startswith("TIE"):
        return "tie cell"
    prefix = re.sub(r"_?[0-9]+$", "", name)
    if name.startswith(("clkbuf_", "clkinv_", "clkload")):
        return "clock tree"
    if prefix == "clk_cfg_delay":
        return "clk_cfg root delay"
    if prefix == "hold":
        return "hold delay"
    if prefix in ("input", "output"):
        return "port buffer"
    if prefix in ("load_slew", "max_cap", "max_length", "fanout", "wire", "slew", "cap"):
        return "electrical repair"
    # The placer's timing-driven mode keeps the buffers of its own
    # electrical repair, and names them as rebuffering does.
    if prefix == "rebuffer":
        return "electrical repair" if stage == "place" else "setup repair"
    if prefix in ("remap", "split", "clone", "gate_clone"):
        return "setup repair"
    return f"other ({prefix})"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title, file=out)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if i == 0 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        print("  " + "  ".join(cells), file=out)
    print(file=out)


def read_tsv(path):
    if not path.exists():
        raise ReportError(f"missing {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(value):
    return float(value) if value not in ("", "none") else None


def share(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


# -----------------------------------------------------------------------------
# Cells by stage
# -----------------------------------------------------------------------------

def stage_cells(flow, design):
    layouts = {}
    for stage in STAGES[1:]:
        path = flow / stage / f"{design}.def"
        if not path.exists():
            raise ReportError(f"missing {path}")
        layouts[stage] = def_cells(path)
    masters = set()
    for cells in layouts.values():
        masters.update(cells.values())
    layouts["synth"] = netlist_cells(flow / "synth" / f"{design}.v", masters)
    return layouts


def births(layouts):
    """Stage that added each cell, the kind it was added as, and what each
    stage removed."""
    born = {name: ("synth", "synthesized") for name in layouts["synth"]}
    added = {stage: Counter() for stage in STAGES[1:]}
    removed = {stage: Counter() for stage in STAGES[1:]}
    for before, stage in zip(STAGES, STAGES[1:]):
        old, new = layouts[before], layouts[stage]
        for name, master in new.items():
            if name in old:
                continue
            kind = fill_kind(master) or ("macro" if master.startswith("fakeregfile") else
                                         kind_of(name, master, stage))
            born[name] = (stage, kind)
            added[stage][kind] += 1
        for name in old:
            if name not in new:
                removed[stage][born[name][1]] += 1
    return born, added, removed


def logic_count(cells):
    return sum(1 for master in cells.values()
               if not fill_kind(master) and not master.startswith("fakeregfile"))


def kind_rows(stages, added, removed, layouts):
    kinds = KINDS + sorted({kind for stage in stages for kind in added[stage]
                            if kind not in KINDS and kind not in FILL_KINDS})
    rows = []
    for kind in kinds:
        counts = [added[stage][kind] for stage in stages]
        if any(counts) or kind in KINDS:
            rows.append([kind] + counts + [sum(counts)])
    logic = [sum(count for kind, count in added[stage].items() if kind not in FILL_KINDS)
             for stage in stages]
    gone = [sum(count for kind, count in removed[stage].items() if kind not in FILL_KINDS)
            for stage in stages]
    rows.append(["added"] + logic + [sum(logic)])
    rows.append(["removed"] + [-count for count in gone] + [-sum(gone)])
    net = [a - g for a, g in zip(logic, gone)]
    rows.append(["net"] + net + [sum(net)])
    counts = [logic_count(layouts[stage]) for stage in stages]
    rows.append(["cells after stage"] + counts + [""])
    return rows


def removed_rows(stages, removed):
    kinds = sorted({kind for stage in stages for kind in removed[stage] if kind not in FILL_KINDS})
    return [[kind] + [removed[stage][kind] for stage in stages]
            + [sum(removed[stage][kind] for stage in stages)] for kind in kinds]


# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------

def before_repair(row, scene):
    """Slack without the hold chain: the slack less the chain's delay. The
    direct wire that the chain replaced is not added back, so the figure
    is low by that wire's delay."""
    slack, chain = number(row[f"slack_{scene}_ps"]), number(row[f"chain_{scene}_ps"])
    return None if slack is None or chain is None else slack - chain


def figure(row, key):
    value = number(row[key])
    if value is None:
        raise ReportError(f"{row.get('capture', row.get('sink'))}: no {key}")
    return value


def mid(row, side, scene):
    return (figure(row, f"{side}_{scene}_early_ps") + figure(row, f"{side}_{scene}_late_ps")) / 2


def hold_skew(row, scene):
    """Late capture less early launch, less the reconvergence credit of the
    shared clock path (its late less its early arrival)."""
    shared = figure(row, f"common_{scene}_late_ps") - figure(row, f"common_{scene}_early_ps")
    return figure(row, f"capture_{scene}_late_ps") - figure(row, f"launch_{scene}_early_ps") - shared


def branch(row):
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf buffer"
    if row["launch_gate"] == row["capture_gate"]:
        return "same clock gate, other leaf" if row["launch_gate"] != "none" else \
            "ungated, other leaf"
    if "none" in (row["launch_gate"], row["capture_gate"]):
        return "one gated, one not"
    return "different clock gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--design", default="tukuche_rfu")
    parser.add_argument("--measured", type=Path, required=True,
                        help="folder of count_added_cells.tcl's tables")
    args = parser.parse_args()
    out = sys.stdout

    layouts = stage_cells(args.flow, args.design)
    born, added, removed = births(layouts)

    # The stage summaries count the same cells
    for stage in STAGES[1:]:
        reported = summary_count(args.flow, stage)
        counted = logic_count(layouts[stage])
        if reported is not None and reported != counted:
            raise ReportError(f"{stage}: {counted} cells in the DEF, {reported} in its summary")
    if logic_count(layouts["floorplan"]) != len(layouts["synth"]) - sum(
            1 for master in layouts["synth"].values() if master.startswith("fakeregfile")):
        raise ReportError("the floorplan does not hold the synthesized cells")

    early = BEFORE_PLACEMENT
    late = AFTER_PLACEMENT
    table("Cells added from synthesis to detailed placement, by kind and stage",
          ["kind"] + early + ["total"], kind_rows(early, added, removed, layouts), out)
    table("Cells removed from synthesis to detailed placement, by the kind they were added as",
          ["kind"] + early + ["total"], removed_rows(early, removed), out)
    table("Cells added after detailed placement, by kind and stage",
          ["kind"] + late + ["total"], kind_rows(late, added, removed, layouts), out)
    table("Cells removed after detailed placement, by the kind they were added as",
          ["kind"] + late + ["total"], removed_rows(late, removed), out)
    table("Taps, fillers and decaps in each stage's layout (left out above)",
          ["kind"] + STAGES[1:],
          [[kind] + [sum(1 for master in layouts[stage].values() if fill_kind(master) == kind)
                     for stage in STAGES[1:]] for kind in FILL_KINDS], out)

    # Area and power of what the final layout holds
    instances = {row["instance"]: row for row in read_tsv(args.measured / "instances.tsv")}
    final = layouts["final"]
    missing = [name for name in final if name not in instances]
    if missing:
        raise ReportError(f"{len(missing)} final cells have no power figure, first {missing[0]}")
    total_power = sum(float(row["total_w"]) for row in instances.values())
    by_kind = defaultdict(lambda: [0, 0.0, 0.0])
    for name in final:
        stage, kind = born[name]
        group = kind if stage in late or kind in FILL_KINDS else \
            ("added up to placement" if stage != "synth" else "synthesized")
        if final[name].startswith("fakeregfile"):
            group = "macro"
        by_kind[group][0] += 1
        by_kind[group][1] += float(instances[name]["area_um2"])
        by_kind[group][2] += float(instances[name]["total_w"])
    order = ["synthesized", "added up to placement"] + KINDS + sorted(
        group for group in by_kind if group not in KINDS + FILL_KINDS +
        ["synthesized", "added up to placement", "macro"]) + ["macro"] + FILL_KINDS
    rows = [[group, by_kind[group][0], f"{by_kind[group][1]:.1f}", f"{by_kind[group][2] * 1e6:.1f}",
             share(by_kind[group][2], total_power)] for group in order if group in by_kind]
    rows.append(["total", len(final), f"{sum(v[1] for v in by_kind.values()):.1f}",
                 f"{total_power * 1e6:.1f}", "100.00"])
    table("Final layout by origin, with the cells added after placement by kind; workload "
          "power at the typical corner", ["origin", "cells", "area_um2", "power_uw", "power_pct"],
          rows, out)
    cell_power = total_power - by_kind["macro"][2]
    print(f"Workload power {total_power * 1e3:.2f} mW, of which standard cells "
          f"{cell_power * 1e3:.2f} mW and macros {by_kind['macro'][2] * 1e3:.2f} mW", file=out)
    print(file=out)

    # Hold classes
    cells = read_tsv(args.measured / "hold_cells.tsv")
    sinks = read_tsv(args.measured / "hold_sinks.tsv")
    hold_names = {name for name, (stage, kind) in born.items()
                  if kind == "hold delay" and name in final}
    classed = {row["cell"]: row for row in cells}
    if set(classed) != hold_names:
        raise ReportError(f"{len(hold_names ^ set(classed))} hold cells are not classed, "
                          "or classed but not hold cells of the final layout")
    hold_stages = [stage for stage in STAGES if any(
        born[name][0] == stage for name in hold_names)]
    hold_power = sum(float(instances[name]["total_w"]) for name in hold_names)
    rows = []
    for hold_class in HOLD_CLASSES:
        names = [name for name, row in classed.items() if row["class"] == hold_class]
        if not names and hold_class == "unknown":
            continue
        area = sum(float(instances[name]["area_um2"]) for name in names)
        power = sum(float(instances[name]["total_w"]) for name in names)
        rows.append([hold_class, len(names)] +
                    [sum(1 for name in names if born[name][0] == stage) for stage in hold_stages] +
                    [f"{area:.1f}", f"{power * 1e6:.2f}", share(power, total_power),
                     share(power, cell_power), share(power, hold_power)])
    rows.append(["total", len(hold_names)] +
                [sum(1 for name in hold_names if born[name][0] == stage) for stage in hold_stages] +
                [f"{sum(float(instances[name]['area_um2']) for name in hold_names):.1f}",
                 f"{hold_power * 1e6:.2f}", share(hold_power, total_power),
                 share(hold_power, cell_power), "100.00"])
    table("Hold cells by the path that they pad",
          ["class", "cells"] + hold_stages + ["area_um2", "power_uw", "of_total_pct",
                                               "of_cells_pct", "of_hold_pct"], rows, out)
    mixed = Counter(row["classes"] for row in cells if "," in row["classes"])
    if mixed:
        table("Hold cells in front of pins of several classes (counted in the first)",
              ["classes", "cells"], [[key, value] for key, value in mixed.items()], out)

    # Need of each cell when it was added, judged on the final wires: the
    # slack of its worst padded pin without the cells of its own stage and
    # of later stages, under the flow's constraints, which hold the hold
    # margins. The wire that a chain replaced is not added back.
    buckets = ["missed", "met"]
    delay = {row["cell"]: {scene: number(row[f"delay_{scene}_ps"]) for scene in ("slow", "fast")}
             for row in cells}
    need = {}
    for row in sinks:
        chain = row["cells"].split(",")
        for name in chain:
            stage = STAGES.index(born[name][0])
            for scene in ("slow", "fast"):
                slack = number(row[f"slack_{scene}_ps"])
                later = [delay[other][scene] for other in chain
                         if STAGES.index(born[other][0]) >= stage]
                if slack is None or None in later:
                    raise ReportError(f"{row['sink']}: no slack or cell delay at {scene}")
                value = slack - sum(later)
                if name not in need or value < need[name][0]:
                    need[name] = (value, scene)
    counts = defaultdict(Counter)
    for name, (value, scene) in need.items():
        bucket = buckets[0] if value < 0 else buckets[1]
        counts[classed[name]["class"]][(born[name][0], bucket)] += 1
        counts[classed[name]["class"]][scene] += 1
        counts["total"][(born[name][0], bucket)] += 1
        counts["total"][scene] += 1
    columns = [(stage, bucket) for stage in hold_stages for bucket in buckets]
    table(f"Hold cells by the slack of their worst padded pin without the cells of their own and "
          f"later stages, on the final wires under the flow's constraints: missed (below 0) or met; "
          f"and the scene where that slack is lower",
          ["class"] + [f"{stage}:{bucket.split()[0]}" for stage, bucket in columns] +
          ["slow", "fast"],
          [[hold_class] + [counts[hold_class][column] for column in columns] +
           [counts[hold_class]["slow"], counts[hold_class]["fast"]]
           for hold_class in HOLD_CLASSES + ["total"] if counts[hold_class]], out)

    # Scan hops
    hops = read_tsv(args.measured / "scan_hops.tsv")
    from_flops = [row for row in hops if row["launch_clock"]]
    ports = [row for row in hops if not row["launch_clock"]]
    rows = []
    for label, group in (("padded", [hop for hop in from_flops if int(hop["hold_cells"])]),
                         ("not padded", [hop for hop in from_flops if not int(hop["hold_cells"])])):
        row = [label, len(group), sum(int(hop["hold_cells"]) for hop in group)]
        for scene in ("slow", "fast"):
            launch = [mid(hop, "launch", scene) for hop in group]
            capture = [mid(hop, "capture", scene) for hop in group]
            skews = [hold_skew(hop, scene) for hop in group]
            row += [f"{statistics.mean(launch):.1f}", f"{statistics.mean(capture):.1f}",
                    f"{statistics.mean(c - l for l, c in zip(launch, capture)):.1f}",
                    f"{statistics.mean(skews):.1f}"]
        row.append(f"{statistics.mean(int(hop['launch_levels']) + int(hop['capture_levels']) for hop in group):.1f}")
        rows.append(row)
    table("Scan hops between flops: mean clock arrival at the launching and capturing flop "
          "(midway between early and late), their difference, and the hold skew that the timer "
          "charges (late capture less early launch, less the credit on the shared clock path), "
          "in ps; levels counts the clock cells below the last shared one",
          ["hops", "count", "hold_cells", "slow_launch", "slow_capture", "slow_skew",
           "slow_hold_skew", "fast_launch", "fast_capture", "fast_skew", "fast_hold_skew",
           "levels"], rows, out)

    relations = ["same leaf buffer", "same clock gate, other leaf", "ungated, other leaf",
                 "one gated, one not", "different clock gates"]
    rows = []
    for relation in relations:
        group = [hop for hop in from_flops if branch(hop) == relation]
        if not group:
            continue
        hit = [hop for hop in group if int(hop["hold_cells"])]
        rows.append([relation, len(group), len(hit), share(len(hit), len(group)),
                     f"{statistics.mean(hold_skew(hop, 'fast') for hop in group):.1f}",
                     f"{statistics.mean(hold_skew(hop, 'fast') for hop in hit):.1f}" if hit else "-"])
    table("Scan hops by where the two flops hang on the clock tree",
          ["branches", "hops", "padded", "padded_pct", "fast_hold_skew", "padded_fast_hold_skew"],
          rows, out)
    levels = sorted({int(hop["launch_levels"]) + int(hop["capture_levels"]) for hop in from_flops})
    rows = []
    for level in levels:
        group = [hop for hop in from_flops
                 if int(hop["launch_levels"]) + int(hop["capture_levels"]) == level]
        hit = [hop for hop in group if int(hop["hold_cells"])]
        rows.append([level, len(group), len(hit), share(len(hit), len(group)),
                     f"{statistics.mean(hold_skew(hop, 'fast') for hop in group):.1f}"])
    table("Scan hops by the clock cells below the last one that both flops share",
          ["levels", "hops", "padded", "padded_pct", "fast_hold_skew"], rows, out)
    print(f"Scan hops from scan_in ports: {len(ports)}, padded: "
          f"{sum(1 for hop in ports if int(hop['hold_cells']))}", file=out)
    print(file=out)

    # Functional endpoints
    functional = ("clk_core", "clk_cfg", "clk_core/clk_cfg crossing")
    ends = defaultdict(lambda: {"cells": set(), "rows": []})
    for row in sinks:
        if row["class"] in functional:
            ends[row["end"]]["cells"].update(row["cells"].split(","))
            ends[row["end"]]["rows"].append(row)
    ranked = sorted(ends.items(), key=lambda item: (-len(item[1]["cells"]), item[0]))[:10]
    rows = []
    for end, entry in ranked:
        worst = min(entry["rows"], key=lambda row: number(row["slack_fast_ps"]) or 0.0)
        figures = []
        for scene in ("slow", "fast"):
            value = before_repair(worst, scene)
            figures += [worst[f"slack_{scene}_ps"], "-" if value is None else f"{value:.1f}"]
        rows.append([end, worst["class"], len(entry["cells"]), worst["start"]] + figures)
    table("Functional end points with the most hold cells; slack now and without the chain "
          "(estimate, ps)", ["end point", "class", "cells", "worst start", "slow_now",
                             "slow_before", "fast_now", "fast_before"], rows, out)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
