import os
import re
import sys

import pya

# LAYER MAPPING
# design, out, tech, lefs and cells come from klayout's -rd options. Every path is given whole, because the
# technology file's LEF and map paths would count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(tech), lefdef.map_file)

# ROUTED DESIGN
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# FILL
# The DEF reader puts the metal fill into a cell of its own, whose shapes go into the top cell.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        instance.flatten()

# CELL LAYOUTS
# The cells that the DEF reader built from LEF abstracts are emptied, and the kit's GDS fills them again.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

# The SRAMs' bit-cell frames hold no shapes of their own.
may_be_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not may_be_empty.fullmatch(layout.cell(index).name)]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print("wrote %s with %d cells" % (out, len(list(result.each_cell()))))
