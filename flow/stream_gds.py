# GDS stream-out

import os
import re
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

# Move the DEF's fill into the top cell
# The reader puts FILLS into a cell of its own, which the database does not have, so its one
# instance is flattened and the cell deleted.
fill_datatype = 22
fill_cell = layout.cell(f"{top.name}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())
fills = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    count = top.shapes(layer_index).size()
    if info.datatype == fill_datatype and count:
        fills[info.name or f"{info.layer}/{info.datatype}"] = count
if fills:
    print("stream: fill in the top cell, " + ", ".join(f"{name} {count}" for name, count in fills.items()))
else:
    print("stream: the DEF holds no fill")

# Add Activ fill in the core where no cell stands
# The rows are full of fill cells and no device layer may be drawn over a cell, so the squares land in the
# memories' halos. Every square keeps 1.5 um from each cell's outline, which covers the kit's spacing of
# Activ fill to Activ, GatPoly, Cont, NWell and PWell:block, and only metal is drawn outside the cells.
if fills:
    settings = open("flow/settings.tcl").read()
    margins = {}
    for name in ("core_margin_x", "core_margin_y"):
        match = re.search(rf"^set\s+{name}\s+([\d.]+)", settings, re.MULTILINE)
        if not match:
            fail(f"flow/settings.tcl has no {name}")
        margins[name] = round(float(match.group(1)) / layout.dbu)
    outline = layout.find_layer(189, 4)
    if outline is None or top.shapes(outline).size() != 1:
        fail("the top cell has no single die outline on 189/4")
    core = pya.Region(top.shapes(outline)).sized(-margins["core_margin_x"], -margins["core_margin_y"], 2)
    cells = pya.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    clearance = round(1.5 / layout.dbu)
    free = core - cells.sized(clearance)

    # Lay the kit's pattern of 3.4 um squares at a 5.0 um pitch from the core's corner, keeping whole squares
    size = round(3.4 / layout.dbu)
    pitch = round(5.0 / layout.dbu)
    box = core.bbox()
    grid = pya.Region()
    for x in range(box.left, box.right - size, pitch):
        for y in range(box.bottom, box.top - size, pitch):
            grid.insert(pya.Box(x, y, x + size, y + size))
    squares = grid.inside(free)
    top.shapes(layout.layer(1, fill_datatype)).insert(squares)
    print(f"stream: {squares.count()} Activ fill squares in {free.area() * layout.dbu ** 2:.0f} um2 free of cells")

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
