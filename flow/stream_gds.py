# GDS stream-out

import os
import sys

import pya

# Variables come from klayout -rd
tech_file = tech  # noqa: F821
def_file = design  # noqa: F821
gds_out = output  # noqa: F821
lef_files = lefs.split()  # noqa: F821
gds_files = cells.split()  # noqa: F821


def fail(message):
    print(f"stream: error: {message}")
    sys.exit(1)


for path in [tech_file, def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the DEF with the kit's layer map, taking each cell's layout from its GDS
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Check that every placed cell has its own layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[0]}")

# Count the top cell's pin shapes and labels
pin_shapes = 0
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    shapes = top.shapes(layer_index)
    if info.datatype == 2:
        pin_shapes += shapes.size()
    if info.datatype == 25:
        labels += shapes.size()
print(f"stream: {top.child_cells()} masters placed in {top.name}, {pin_shapes} pin shapes, {labels} pin labels")
if pin_shapes == 0 or labels == 0:
    fail("the top cell has no pin shapes or no pin labels")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"stream: wrote {gds_out}")
