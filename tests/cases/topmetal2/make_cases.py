#!/usr/bin/env python3
"""Good and bad GDS for the TopMetal2 check"""

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: make_cases.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


# Build a small block with a placed cell, a supply strap and metal fill
def block(with_topmetal2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("illiniza")
    cell = layout.create_cell("cell")
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 4.8, 0.44))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(10, 10))))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(20, 0, 24.92, 100))
    top.shapes(layout.layer(67, 22)).insert(db.DBox(40, 40, 42, 45))

    # Put TopMetal2 fill one level down, where only a search of the hierarchy finds it
    if with_topmetal2:
        fill = layout.create_cell("fill")
        fill.shapes(layout.layer(134, 22)).insert(db.DBox(0, 0, 5, 10))
        top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(db.DVector(60, 60))))
    return layout


for name, with_topmetal2 in (("good", False), ("bad", True)):
    path = os.path.join(folder, f"{name}.gds")
    block(with_topmetal2).write(path)
    print(f"make_cases: wrote {path}")
