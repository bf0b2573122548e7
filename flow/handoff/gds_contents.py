"""Cells of a merged GDS: instances under the top, and the cells left without a layout."""

import collections
import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{path}: no top cell {top_name}")

counts = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
standard = sum(count for name, count in counts.items() if "_ASAP7_" in name)
vias = sum(count for name, count in counts.items() if name.upper().startswith("VIA"))
blocks = {name: count for name, count in counts.items() if "_ASAP7_" not in name and not name.upper().startswith("VIA")}
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())

box = top.dbbox()
print(f"{path}: top cell {top_name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
for name, count in sorted(blocks.items()):
    print(f"  {count:6d} x {name}")
print(f"  {standard:6d} standard cells (fill and taps included) and {vias} vias in the top cell itself")
print(f"  cells without a layout: {' '.join(empty) if empty else 'none'}")
