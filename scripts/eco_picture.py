#!/usr/bin/env python3
"""Draw what an ECO added to and removed from a layout's metal, over the cells around it."""

import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Metal and via layers that an ECO may change, and the layer each is drawn on
DRAWN = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
         "Via3": (49, 0), "Metal4": (50, 0)}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def flat(layout, top, key, window):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--margin", type=float, default=15.0, help="um around the changes")
    parser.add_argument("--width", type=int, default=900, help="pixels")
    args = parser.parse_args()

    before, before_top = load(args.before)
    after, after_top = load(args.after)

    # Find the changes on the drawn layers, from the top cells' own shapes and instances
    changed = db.Region()
    for key in DRAWN.values():
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else db.Region(top.shapes(index)))
        changed += regions[0] ^ regions[1]
    before_vias = {(before.cell(inst.cell_index).name, str(inst.trans)) for inst in before_top.each_inst()}
    for inst in after_top.each_inst():
        if (after.cell(inst.cell_index).name, str(inst.trans)) not in before_vias:
            changed.insert(inst.bbox())
    if changed.is_empty():
        print("FAIL eco-picture: the two layouts do not differ on the drawn layers")
        sys.exit(1)
    margin = int(args.margin / after.dbu)
    window = changed.bbox().enlarged(margin, margin)

    # Draw the cells' outlines, the added shapes and the removed ones
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("eco")
    outlines = picture.layer(db.LayerInfo(1, 0, "cells"))
    for inst in after_top.each_overlapping_inst(window):
        cell = after.cell(inst.cell_index)
        if not cell.name.startswith("sg13g2_") or "fill" in cell.name:
            continue
        top.shapes(outlines).insert(db.Region(inst.bbox()) - db.Region(inst.bbox().enlarged(-60, -60)))
    added_count = 0
    removed_count = 0
    for number, (name, key) in enumerate(DRAWN.items()):
        old = flat(before, before_top, key, window)
        new = flat(after, after_top, key, window)
        added = new - old
        removed = old - new
        if not added.is_empty():
            top.shapes(picture.layer(db.LayerInfo(100 + number, 0, f"{name} added"))).insert(added)
            added_count += added.count()
        if not removed.is_empty():
            top.shapes(picture.layer(db.LayerInfo(200 + number, 0, f"{name} removed"))).insert(removed)
            removed_count += removed.count()
    print(f"eco-picture: window {window.left * after.dbu:.1f} {window.bottom * after.dbu:.1f} "
          f"{window.right * after.dbu:.1f} {window.top * after.dbu:.1f} um, {added_count} polygons added, "
          f"{removed_count} removed")

    # Render
    folder = tempfile.mkdtemp()
    path = os.path.join(folder, "eco.gds")
    picture.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    colours = {"Metal1": 0x4040ff, "Via1": 0x000000, "Metal2": 0x00a000, "Via2": 0x000000, "Metal3": 0xd00000,
               "Via3": 0x000000, "Metal4": 0xa000a0}
    names = list(DRAWN)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        layer = properties.source_layer
        if layer >= 200:
            colour, width = 0xff9000, 2
        elif layer >= 100:
            colour, width = colours[names[layer - 100]], 3
        else:
            colour, width = 0xc8c8c8, 1
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = width
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_box(db.DBox(window.left * after.dbu, window.bottom * after.dbu, window.right * after.dbu,
                          window.top * after.dbu))
    height = int(args.width * window.height() / max(window.width(), 1))
    view.save_image(args.output, args.width, height)
    os.remove(path)
    os.rmdir(folder)
    print(f"eco-picture: wrote {args.output}")


if __name__ == "__main__":
    main()
