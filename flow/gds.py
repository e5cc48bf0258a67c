import os
import sys

import pya

env = os.environ
design = env["DESIGN_NAME"]

# layer map and reader options of the platform
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# The LEF paths of the technology file count from the DEF's folder, so they are given in
# full here, or the vias would be lost with no more than a warning.
lefs = [env["TECH_LEF"]] + env["SC_LEF"].split() + env.get("MACRO_LEFS", "").split() + env.get("BLOCK_LEFS", "").split()
lefdef.lef_files = [lef for lef in lefs if lef]

# Cells are taken from their own GDS and placed as instances. Macros with no GDS stay as
# empty cells of their name, which the checks treat as black boxes.
lefdef.macro_layout_files = env["CELL_GDS"].split()
lefdef.macro_resolution_mode = 2
drawing_datatype = lefdef.routing_datatype
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(env["DEF_FILE"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no top cell {design} in {env['DEF_FILE']}")

# port shapes on the drawing layers too, so that the metal of a pin is there for the level
# above and for the checks, not only its pin datatype
pin_datatype = int(env["GDS_PIN_DATATYPE"])
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, drawing_datatype)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
placed = sum(1 for _ in top.each_inst())
layout.write(env["GDS_FILE"])
print(f"gds: {env['GDS_FILE']}, top {design}, {placed} instances, {layout.cells()} cells, {copied} pin shapes on drawing layers")
if empty:
    print(f"gds: cells without layout: {' '.join(empty)}")
