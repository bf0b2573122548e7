"""Top GDS: the final DEF with the kit's cell layouts and the lane's own GDS."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the platform's layer map
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# Placeholders
# Every cell that the DEF made from a LEF macro is emptied and marked as a
# ghost, so that the first GDS holding that name fills it. Vias stay as the
# DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Cell layouts
# A cell that is already filled keeps its content, so the lane's copies of
# the kit's cells and vias give way to those read first.
for path in args.gds:
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, gds_options)
    print(f"read {path}")

# Top cell alone
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"empty by design: {cell.name}")
    else:
        print(f"no layout for {cell.name}")
        errors += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"cell outside the top: {cell.name}")
        errors += 1

if errors:
    sys.exit(f"{errors} cells without layout or outside the top")
merged.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
