#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the layers, and so the masks, that differ."""

import argparse
import sys
from collections import Counter

import klayout.db as db

# Layer names of the kit's GDS numbers
KIT_LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
    29: "Via2", 30: "Metal3", 31: "NWell", 46: "PWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def fail(message):
    print(f"FAIL gds-layers: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected 1")
    return layout, tops[0]


def layer_name(key):
    layer, datatype = key
    return f"{KIT_LAYERS.get(layer, str(layer))} ({layer}/{datatype})"


def cell_signature(layout, cell):
    """Shape counts and boxes of a cell's own shapes on each layer, and its child instances."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes.append((info.layer, info.datatype, count, str(cell.bbox_per_layer(index))))
    children = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst())
    return sorted(shapes), children


def instances(layout, top):
    found = Counter()
    cells = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        key = (name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
        found[key] += 1
        cells[key] = inst
    return found, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--expect", default="", help="comma-separated layer names whose masks may differ")
    args = parser.parse_args()

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells {before_top.name} and {after_top.name} differ")
    keys = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                  {(info.layer, info.datatype) for info in after.layer_infos()})
    print(f"gds-layers: {len(keys)} layers in {args.before} and {args.after}")

    # Hold every cell below the top to its counterpart
    after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index():
            continue
        other = after_cells.get(cell.name)
        if other is not None and cell_signature(before, cell) != cell_signature(after, other):
            fail(f"cell {cell.name} differs between the two files")

    # Find the boxes where the top cell's shapes or instances differ, on each layer
    boxes = {key: db.Region() for key in keys}
    for key in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else db.Region(top.shapes(index)))
        for polygon in (regions[0] ^ regions[1]).each():
            boxes[key].insert(polygon.bbox())
    before_instances, before_cells = instances(before, before_top)
    after_instances, after_cells_placed = instances(after, after_top)
    moved = (before_instances - after_instances) + (after_instances - before_instances)
    for key in moved:
        layout, inst = (before, before_cells[key]) if key in before_cells else (after, after_cells_placed[key])
        for index in layout.layer_indexes():
            box = inst.bbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                boxes[(info.layer, info.datatype)].insert(box)
    print(f"gds-layers: {sum(moved.values())} top instances added or removed")

    # Compare the merged geometry of each layer inside those boxes
    changed = []
    touched = []
    for key, region in boxes.items():
        if region.is_empty():
            continue
        window = region.merged()
        flat = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*key)
            shapes = db.Region()
            if index is not None:
                for box in window.each():
                    shapes.insert(db.Region(top.begin_shapes_rec_touching(index, box.bbox())))
            flat.append(shapes & window)
        difference = flat[0] ^ flat[1]
        if difference.is_empty():
            touched.append(key)
            print(f"gds-layers: {layer_name(key)}: shapes changed, merged geometry equal")
        else:
            changed.append(key)
            print(f"gds-layers: {layer_name(key)} differs: {difference.count()} polygons, "
                  f"{difference.area() / 1e6:.3f} um2")

    names = sorted({KIT_LAYERS.get(layer, str(layer)) for layer, _ in changed})
    print(f"gds-layers: masks that differ: {', '.join(names) if names else 'none'}")
    if args.expect:
        allowed = set(args.expect.split(","))
        unexpected = [name for name in names if name not in allowed]
        if unexpected:
            fail(f"masks outside {args.expect} differ: {', '.join(unexpected)}")
        print(f"PASS gds-layers: only masks of {args.expect} differ")


if __name__ == "__main__":
    main()
