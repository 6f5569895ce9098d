#!/usr/bin/env python3
"""Write the small GDS cases of the layer comparison: a start, a good change and a bad one."""

import sys

import klayout.db as db


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 500))
    top.shapes(layout.layer(50, 0)).insert(db.Box(0, 2000, 500, 12000))
    top.shapes(layout.layer(50, 22)).insert(db.Box(3000, 3000, 8000, 5000))
    for kind, shape in extra:
        if kind == "via":
            via = layout.create_cell("via1")
            via.shapes(layout.layer(8, 0)).insert(db.Box(-150, -150, 150, 150))
            via.shapes(layout.layer(19, 0)).insert(db.Box(-95, -95, 95, 95))
            via.shapes(layout.layer(10, 0)).insert(db.Box(-100, -150, 100, 150))
            top.insert(db.CellInstArray(via.cell_index(), db.Trans(*shape)))
        else:
            top.shapes(layout.layer(*kind)).insert(shape)
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/start.gds", [])
# A Metal2 wire with a Via1 onto the Metal1 wire: Metal2 and Via1 change, Metal1 keeps its mask
good = [("via", (5000, 250)), ((10, 0), db.Box(4900, 100, 5100, 9000))]
write(f"{folder}/good.gds", good)
# The same, and a stray fill shape on Metal4
write(f"{folder}/bad.gds", good + [((50, 22), db.Box(1000, 8000, 3000, 10000))])
