#!/usr/bin/env python3
#==============================================================================
# eco_changes.py : cells and nets that the ECO changed
#==============================================================================
"""Lists the cells added, removed, resized and moved, and the nets whose
pins or wires changed, between the frozen layout's DEF and the ECO's. Fill,
decap and tap cells are left out. It also writes the [frozen] exceptions of
the ECO's sign-off configuration: the removed and moved cells, and the new
flops, which join the clock tree. It fails where the power grid (the special
nets) differs."""

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL|TAP)")


def read_def(path):
    cells = {}
    nets = {}
    grid = hashlib.sha1()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = word
                continue
            if word == "END" and section is not None:
                section = None
                continue
            if section is None:
                continue
            if section == "SPECIALNETS":
                grid.update(line.encode())
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
                cells[name] = (fields[2], placed.groups()[1:] if placed else None)
            else:
                nets[name] = hashlib.sha1(text.encode()).hexdigest()
    return cells, nets, grid.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the ECO's layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--toml", required=True, help="[frozen] exceptions")
    arguments = parser.parse_args()

    before_cells, before_nets, before_grid = read_def(arguments.frozen)
    after_cells, after_nets, after_grid = read_def(arguments.eco)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in sorted(after_cells.items()):
        if PHYSICAL.match(master):
            continue
        if name not in before_cells:
            changes["added"].append(f"{name} {master}")
            continue
        old_master, old_place = before_cells[name]
        if old_master != master:
            changes["resized"].append(f"{name} {old_master} {master}")
        if old_place != place:
            changes["moved"].append(f"{name} {' '.join(old_place)} {' '.join(place)}")
    for name, (master, _) in sorted(before_cells.items()):
        if name not in after_cells and not PHYSICAL.match(master):
            changes["removed"].append(f"{name} {master}")
    rerouted = sorted(name for name, digest in after_nets.items() if before_nets.get(name) != digest)
    gone = sorted(name for name in before_nets if name not in after_nets)

    with open(arguments.report, "w") as handle:
        handle.write("# written by flow/eco_changes.py\n")
        handle.write(f"# added {len(changes['added'])}, removed {len(changes['removed'])}, "
                     f"resized {len(changes['resized'])}, moved {len(changes['moved'])}, "
                     f"nets rerouted {len(rerouted)}, nets removed {len(gone)}\n")
        handle.write(f"# power grid {'unchanged' if before_grid == after_grid else 'CHANGED'}\n")
        for kind, entries in changes.items():
            for entry in entries:
                handle.write(f"{kind:8s} {entry}\n")
        for name in rerouted:
            handle.write(f"rerouted {name}\n")
        for name in gone:
            handle.write(f"net_removed {name}\n")

    flops = [entry.split()[0] for entry in changes["added"] if re.match(r"\S+ (SDF|DFF)", entry)]
    excepted = sorted({entry.split()[0] for entry in changes["removed"] + changes["moved"]} | set(flops))
    with open(arguments.toml, "w") as handle:
        handle.write("# ==============================================================================\n")
        handle.write("# tukuche_rfu_eco.frozen.toml : frozen exceptions of the ECO\n")
        handle.write("# ==============================================================================\n")
        handle.write("# written by flow/eco_changes.py (make eco-frozen-update) from the ECO's layout\n")
        handle.write("[frozen]\n")
        handle.write("reason = \"the patch removes the gates of the changed cones that drive nothing any more, "
                     "with their buffers and hold cells; the ECO's repair resizes some cells, which "
                     "legalization may shift; the new flops of the patch join the clock tree as sinks\"\n")
        handle.write("except = [\n")
        for name in excepted:
            handle.write(f"    \"{name}\",\n")
        handle.write("]\n")
    print(f"eco_changes: added {len(changes['added'])}, removed {len(changes['removed'])}, "
          f"resized {len(changes['resized'])}, moved {len(changes['moved'])}, nets rerouted {len(rerouted)}")
    if before_grid != after_grid:
        print("eco_changes: the power grid differs from the frozen layout's")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
