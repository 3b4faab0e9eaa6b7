#!/usr/bin/env python3
#==============================================================================
# trial_wires.py : wiring of a metal-only trial against its base
#==============================================================================
"""Compares the DEF of a metal-only trial with its base: every component
(cells, fill and taps) must keep its master, place and orientation, the pins
and the power grid must be unchanged, and the nets whose wiring changed are
listed, those that the patch reconnected apart from the others. Exits 1 where
a component, a pin or the grid differs, or a patched net is missing."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def read_def(path):
    """Statements of each section by name, and the header lines that bear
    on the layout (die area, rows, tracks, vias)."""
    sections = {name: {} for name in SECTIONS}
    header = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            word = text.split(maxsplit=1)[0]
            if section is None:
                if word in SECTIONS:
                    section = word
                elif word in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS"):
                    header.append(text)
                continue
            if word == "END" and text.split()[1:2] == [section]:
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            fields = joined.split()
            if len(fields) > 1 and fields[0] == "-":
                sections[section][fields[1]] = joined
    if section is not None:
        raise SystemExit(f"{path}: section {section} has no end")
    return header, sections


def split_net(statement):
    """Connections and wiring of a net's statement"""
    at = statement.find("+ ROUTED")
    if at < 0:
        return statement.rstrip(" ;"), ""
    return statement[:at].strip(), statement[at:].rstrip(" ;")


def segments(wiring):
    """Wiring as a set of segments, each starting with its layer"""
    parts = re.split(r"\+ ROUTED|\bNEW\b", wiring)
    return {" ".join(part.split()) for part in parts if part.strip()}


def layer_of(segment):
    return segment.split()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("trial", help="DEF of the trial layout")
    parser.add_argument("--patched", required=True, help="nets whose pins the patch changed, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base_header, base = read_def(arguments.base)
    trial_header, trial = read_def(arguments.trial)
    with open(arguments.patched) as handle:
        patched = {line.strip() for line in handle if line.strip()}

    faults = []
    if base_header != trial_header:
        faults.append("die area, rows or tracks differ")
    for name in sorted(set(base["COMPONENTS"]) | set(trial["COMPONENTS"])):
        before = base["COMPONENTS"].get(name)
        after = trial["COMPONENTS"].get(name)
        if before != after:
            faults.append(f"component {name}: {before or 'absent'} -> {after or 'absent'}")
    for section in ("PINS", "SPECIALNETS"):
        if base[section] != trial[section]:
            names = sorted(name for name in set(base[section]) | set(trial[section])
                           if base[section].get(name) != trial[section].get(name))
            faults.append(f"{section.lower()} differ: {' '.join(names[:10])}")

    changed = {}
    for name in sorted(set(base["NETS"]) | set(trial["NETS"])):
        before = base["NETS"].get(name)
        after = trial["NETS"].get(name)
        if before == after:
            continue
        before_pins, before_wiring = split_net(before) if before else ("", "")
        after_pins, after_wiring = split_net(after) if after else ("", "")
        if name not in patched and before_pins != after_pins:
            faults.append(f"net {name} changed its pins but is not on the patched list")
        difference = segments(before_wiring) ^ segments(after_wiring)
        layers = sorted({layer_of(segment) for segment in difference})
        kind = "new" if before is None else "removed" if after is None else "changed"
        changed[name] = (kind, layers)
    missing = sorted(patched - set(trial["NETS"]))
    if missing:
        faults.append(f"patched nets missing from the trial: {' '.join(missing)}")

    others = {name: entry for name, entry in changed.items() if name not in patched}
    with open(arguments.report, "w") as handle:
        handle.write(f"base   {arguments.base}\ntrial  {arguments.trial}\n\n")
        handle.write(f"{'components':34s} {len(trial['COMPONENTS']):8d}\n")
        handle.write(f"{'nets':34s} {len(trial['NETS']):8d}\n")
        handle.write(f"{'patched nets':34s} {len(patched):8d}\n")
        handle.write(f"{'patched nets with new wiring':34s} {len(changed) - len(others):8d}\n")
        handle.write(f"{'other nets with new wiring':34s} {len(others):8d}\n")
        handle.write(f"{'faults':34s} {len(faults):8d}\n\n")
        handle.write(f"{'net':44s} {'patched':8s} {'kind':8s} layers changed\n")
        for name, (kind, layers) in changed.items():
            handle.write(f"{name:44s} {'yes' if name in patched else 'no':8s} {kind:8s} {' '.join(layers)}\n")
        for fault in faults:
            handle.write(f"FAULT {fault}\n")

    print(f"trial_wires: {len(patched)} patched nets, {len(others)} other nets with new wiring, "
          f"{len(faults)} faults")
    for fault in faults[:20]:
        print(f"trial_wires: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
