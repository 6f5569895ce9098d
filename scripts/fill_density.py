#!/usr/bin/env python3
"""Layer density of a block's GDS over each arm of the L and over the bounding box"""

import argparse
import re
import sys

import klayout.db as db

# Drawn, filler and slit datatypes of each layer, as the kit's density rules count them
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}


def log(message):
    print(f"fill-density: {message}", flush=True)


def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+([-\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("outline_width", "outline_height", "corner_x", "corner_y", "strip"):
        if name not in values:
            sys.exit(f"FAIL fill-density: {path} has no {name}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--outline", required=True, help="outline.tcl of the floorplan")
    parser.add_argument("--revision", choices=["a", "b"], required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    outline = read_outline(arguments.outline)
    west = 0.0 if arguments.revision == "a" else outline["strip"]
    width, height = outline["outline_width"], outline["outline_height"]
    corner_x, corner_y = outline["corner_x"], outline["corner_y"]

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    log(f"read {arguments.gds}, top cell {top.name}")

    # Measure over the arms of the die and over its bounding box
    # The south arm takes the full width below the notch, the west arm the rest above it.
    dbu = layout.dbu
    areas = {
        "south": db.DBox(west, 0, width, corner_y),
        "west": db.DBox(west, corner_y, corner_x, height),
        "bbox": db.DBox(west, 0, width, height),
    }
    extent = top.dbbox()
    if abs(extent.left - west) > 1 or abs(extent.right - width) > 1 or abs(extent.top - height) > 1 or abs(extent.bottom) > 1:
        sys.exit(f"FAIL fill-density: the layout spans {extent}, not the outline of revision {arguments.revision}")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for name, (drawn, slits) in LAYERS.items():
        region = db.Region()
        fill = db.Region()
        for layer, datatype in drawn:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec(index), store)
            region += shapes
            if datatype == 22:
                fill += shapes
        for layer, datatype in slits:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index), store)
        region.merge()
        figures = {}
        for area_name, box in areas.items():
            window = db.Region(box.to_itype(dbu))
            total = box.area()
            figures[area_name] = (region & window).area() * dbu * dbu / total
            figures[f"{area_name} fill"] = (fill & window).area() * dbu * dbu / total
        rows.append((name, figures))
        log(
            f"{name:<9} south {100 * figures['south']:5.1f} %, west {100 * figures['west']:5.1f} %, "
            f"bounding box {100 * figures['bbox']:5.1f} % (fill {100 * figures['bbox fill']:4.1f} %)"
        )

    # Print a table for the run record
    print()
    print(f"{'Layer':<10} {'South arm':>10} {'West arm':>10} {'Bounding box':>13} {'of it fill':>11}")
    for name, figures in rows:
        print(
            f"{name:<10} {100 * figures['south']:9.1f}% {100 * figures['west']:9.1f}% "
            f"{100 * figures['bbox']:12.1f}% {100 * figures['bbox fill']:10.1f}%"
        )


if __name__ == "__main__":
    main()
