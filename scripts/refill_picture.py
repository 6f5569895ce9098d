#!/usr/bin/env python3
"""Draw one metal layer's wires and fill in a part of a layout, before and after a refill, side by side."""

import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = 0
FILL = 22


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def shapes(layout, top, layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--layer", default="Metal2", choices=list(LAYERS))
    parser.add_argument("--window", type=float, nargs=4, default=[1150.0, 1050.0, 1210.0, 1110.0],
                        metavar=("X0", "Y0", "X1", "Y1"), help="um; the default lies in the logic beside the inside corner of the L")
    parser.add_argument("--width", type=int, default=900, help="pixels")
    args = parser.parse_args()

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    dbu = after.dbu
    window = db.DBox(*args.window).to_itype(dbu)
    gap = window.width() // 10

    # Place the two views of the window side by side, each with its outline
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("refill")
    wires = picture.layer(db.LayerInfo(1, 0, "wires"))
    fill = picture.layer(db.LayerInfo(2, 0, "fill"))
    frame = picture.layer(db.LayerInfo(3, 0, "frame"))
    layer = LAYERS[args.layer]
    for panel, (layout, cell) in enumerate(((before, before_top), (after, after_top))):
        shift = db.Trans(panel * (window.width() + gap) - window.left, -window.bottom)
        drawn = shapes(layout, cell, layer, DRAWN, window)
        filled = shapes(layout, cell, layer, FILL, window)
        if panel == 1 and filled.is_empty():
            print(f"FAIL refill-picture: {args.after} has no {args.layer} fill in the window")
            sys.exit(1)
        top.shapes(wires).insert(drawn.transformed(shift))
        top.shapes(fill).insert(filled.transformed(shift))
        box = db.Box(0, 0, window.width(), window.height()).moved(panel * (window.width() + gap), 0)
        top.shapes(frame).insert(db.Region(box.enlarged(40, 40)) - db.Region(box))
        area = window.width() * window.height()
        print(f"refill-picture: {os.path.basename(os.path.dirname(layout_path(panel, args)))} {args.layer} in the window: "
              f"wires {100 * drawn.area() / area:.1f} %, fill {100 * filled.area() / area:.1f} %, "
              f"{filled.count()} fill shapes")

    # Render wires grey and fill green
    folder = tempfile.mkdtemp()
    path = os.path.join(folder, "refill.gds")
    picture.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    colours = {1: 0x808080, 2: 0x00a000, 3: 0x000000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        colour = colours[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    extent = top.bbox()
    view.zoom_box(db.DBox(extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu).enlarged(1, 1))
    height = int(args.width * extent.height() / max(extent.width(), 1))
    view.save_image(args.output, args.width, height)
    os.remove(path)
    os.rmdir(folder)
    print(f"refill-picture: wrote {args.output}, {args.layer}, 1.3 on the left and 1.4 on the right")


def layout_path(panel, args):
    return args.before if panel == 0 else args.after


if __name__ == "__main__":
    main()
