#==============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
#==============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()

#==============================================================================
# DEF over the LEF views
#==============================================================================

# The LEF files are named with full paths. The technology file's own list is
# relative, and a DEF read from another folder would lose its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no cell {args.top} in {args.def_file}")

# Cells keep their names and lose the shapes of their LEF views, which the
# cell layouts then fill. Vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

#==============================================================================
# Top cell alone, checked
#==============================================================================

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        empty += 1
        print(f"warning: cell {cell.name} has no layout and stays empty")
    else:
        print(f"error: cell {cell.name} has no layout")
        errors += 1

for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"error: {errors} faults, no GDS written")

merged.write(args.gds_file)
print(f"wrote {args.gds_file}: {merged.cells()} cells, {empty} empty")
