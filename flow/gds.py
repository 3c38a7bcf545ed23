import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# LEF paths are given whole, since a technology file's relative paths count
# from the DEF's folder and a miss loses the vias with a warning only
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# cells keep their place and lose the LEF outlines, then take the kit's layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The SRAMs' GDS holds empty placeholder cells of its bit kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"error: cell {name} has no layout")
for name in orphans:
    print(f"error: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

stream.write(out)
print(f"{out}: {sum(1 for _ in stream.each_cell())} cells")
