# GDS of a routed block: its DEF with the kit's cell layouts as instances
import os
import sys

import klayout.db as db

platform = os.environ["FLOW_PLATFORM"]
vt_tags = os.environ["FLOW_VT_TAGS"].split()
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config

# Cell views
# LEFs are named here in full, because the layer map would otherwise look
# for them beside the DEF and silently drop the signal vias.
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in vt_tags
]
lefdef.read_lef_with_def = False

cell_layouts = []
for tag in vt_tags:
    layout = db.Layout()
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")
    cell_layouts.append(layout)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts

# Merge
block = db.Layout()
block.read(def_file, options)
top = block.top_cell()

empty = sorted(cell.name for cell in block.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:10])}")

block.write(gds_file)
print(f"{gds_file}: top cell {top.name}, {sum(1 for _ in top.each_inst())} instances, "
      f"{block.cells() - 1} cell layouts")
