# Usage: klayout -zz -r gds.py -rd tech=LYT -rd lefs="A.lef B.lef" -rd design=D.def
#        -rd cells="CELLS.gds MACRO.gds" -rd out=OUT.gds
import sys

import pya

lefs = lefs.split()
cell_files = cells.split()

# LAYOUT FROM DEF
# Cell layouts come from the GDS files, everything else from the DEF and the LEFs.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cell_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every cell the design places must have come with a layout.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        empty.append(cell.name)
if empty:
    sys.stderr.write("gds: %d cells without a layout: %s\n" % (len(empty), " ".join(sorted(empty)[:10])))
    sys.exit(1)

# PINS
# The DEF's pins arrive as pin shapes (datatype 16) alone. A copy on the drawing layer
# (datatype 20) lets the top's wires reach them.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(pya.LayerInfo(info.layer, 20))
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print("gds: %d pin shapes copied to the drawing layers" % copied)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(out, writer)
print("gds: wrote %s, top cell %s" % (out, top.name))
