#!/usr/bin/env python3
#==============================================================================
# check_cell_models.py : kit cell models for gate-level simulation
#==============================================================================

# The platform carries Verilog models of the RVT cells alone. The LVT and
# SLVT cells have the same functions, so each model is written once per
# threshold under the cell's name. The file goes to the build folder, never
# into the repository.

import glob
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_*_RVT_TT_*.v", "empty.v")

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)\b.*?^\s*end\1\b", re.M | re.S)


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_cell_models.py MODEL_FOLDER OUTPUT")
        return 1
    folder, output = arguments
    files = sorted(path for pattern in MODEL_FILES for path in glob.glob(os.path.join(folder, pattern)))
    if len(files) < 6:
        print(f"error: cell models missing in {folder}")
        return 1

    primitives = {}
    modules = {}
    for path in files:
        with open(path) as channel:
            text = channel.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0).strip())

    cells = {name: body for name, body in modules.items() if name.endswith("_ASAP7_75t_R")}
    if not cells:
        print(f"error: no RVT cell models in {folder}")
        return 1

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    for threshold in THRESHOLDS:
        for name, body in cells.items():
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as channel:
        channel.write("\n".join(lines))
    print(f"{len(cells)} cells x {len(THRESHOLDS)} thresholds, {len(primitives)} primitives: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
