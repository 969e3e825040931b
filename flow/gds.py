# Witham-BTS stream

import re
import pya

# Read the routed DEF, pins on the kit's pin and label datatypes
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = platform + "/sg13g2.map"
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Empty the abstract cells, keeping the router's vias, and read the real cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Keep the design's tree only and stop on a cell without layout; the memories'
# bit-cell kit holds empty placeholders
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))
stream.write(gds)
print("gds: " + gds)
