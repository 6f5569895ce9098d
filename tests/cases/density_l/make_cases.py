#!/usr/bin/env python3
"""Good and bad GDS for the density check over the L"""

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: make_cases.py OUTLINE FOLDER")
outline_path, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)

outline = {}
for line in open(outline_path):
    match = re.match(r"set\s+(\w+)\s+([-\d.]+)", line)
    if match:
        outline[match.group(1)] = float(match.group(2))
width, height = outline["outline_width"], outline["outline_height"]
corner_x, corner_y = outline["corner_x"], outline["corner_y"]
arms = [db.DBox(0, 0, width, corner_y), db.DBox(0, corner_y, corner_x, height)]

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
PITCH = 10.0


# Draw horizontal stripes of one density inside a box, half of them as fill
def stripes(top, layout, layer, box, density):
    for arm in arms:
        part = box & arm
        if part.empty() or part.width() <= 0 or part.height() <= 0 or density <= 0:
            continue
        y = part.bottom
        count = 0
        while y + PITCH <= part.top + 1e-6:
            datatype = 22 if count % 2 else 0
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(part.left, y, part.right, y + density * PITCH))
            y += PITCH
            count += 1


# Build the block, with the lower Metal3 density of the bad case or without Metal4
def block(variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("illiniza")
    for name, layer in METALS.items():
        if name == "Metal4" and variant == "no_metal4":
            continue
        if name == "Metal3" and variant == "bad":
            # An empty corner of 400 um leaves only the south-west window under 25 %, and the 30 % around
            # it keeps every other window and the layer over the L inside its limits.
            stripes(top, layout, layer, db.DBox(400, 0, 1200, 400), 0.30)
            stripes(top, layout, layer, db.DBox(0, 400, 1200, 1200), 0.30)
            stripes(top, layout, layer, db.DBox(1200, 0, width, height), 0.55)
            stripes(top, layout, layer, db.DBox(0, 1200, 1200, height), 0.55)
        else:
            stripes(top, layout, layer, db.DBox(0, 0, width, height), 0.45)

    # Mark the die's corners, so that the layout spans the outline
    for x, y in ((0, 0), (width - 1, 0), (0, height - 1), (corner_x - 1, height - 1), (width - 1, corner_y - 1)):
        top.shapes(layout.layer(5, 0)).insert(db.DBox(x, y, x + 1, y + 1))
    return layout


for variant in ("good", "bad", "no_metal4"):
    path = os.path.join(folder, f"{variant}.gds")
    block(variant).write(path)
    print(f"make_cases: wrote {path}")
