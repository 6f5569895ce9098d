#!/usr/bin/env python3
"""No TopMetal2 shape in a block's GDS"""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = 134


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.gds:
        if not os.path.isfile(path):
            print(f"FAIL check-topmetal2: {path} is missing")
            failed += 1
            continue
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL check-topmetal2: cannot read {path}: {error}")
            failed += 1
            continue
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL check-topmetal2: {path} has {len(tops)} top cells, expected one")
            failed += 1
            continue
        top = tops[0]
        print(f"check-topmetal2: reading {path}, top cell {top.name}, {layout.cells()} cells")

        # Count every datatype of the layer through the whole hierarchy
        shapes = 0
        places = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != TOPMETAL2:
                continue
            found = top.begin_shapes_rec(index)
            while not found.at_end():
                shapes += 1
                cell = layout.cell(found.cell_index()).name
                places.setdefault((info.datatype, cell), found.shape().dbbox().transformed(found.dtrans()))
                found.next()
        if shapes:
            print(f"FAIL check-topmetal2: {path} holds {shapes} TopMetal2 shape{'s' if shapes > 1 else ''}")
            for (datatype, cell), box in sorted(places.items()):
                print(f"check-topmetal2:   datatype {datatype} in cell {cell}, first at {box}")
            failed += 1
        else:
            print(f"PASS check-topmetal2: {path} holds no TopMetal2 shape")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
