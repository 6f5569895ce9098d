#!/usr/bin/env python3
"""Clear the notch of an L-shaped block's abstract"""

import argparse
import re
import sys


def log(message):
    print(f"lef_notch: {message}", file=sys.stderr, flush=True)


def notch_of(def_path):
    """The notch rectangle (x0, y0, x1, y1) in um: the bounding box of the die less its polygon."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        sys.exit("lef_notch: FAIL: no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 6:
        sys.exit(f"lef_notch: FAIL: the die has {len(points)} vertices, an L has 6")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inside = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inside) != 1:
        sys.exit("lef_notch: FAIL: no single inside corner in the die polygon")
    x, y = inside[0]
    if (width, height) in points:
        sys.exit("lef_notch: FAIL: the notch is not at the north-east corner")
    return x, y, width, height, points


def fill_of(def_path, notch, west):
    """Lines that say where the block's fill lies and what the chip must fill."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.MULTILINE | re.DOTALL)
    shapes = {}
    edge = notch_gap = None
    nx0, ny0, width, height = notch
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                            section.group(1) if section else ""):
        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
        shapes[layer] = shapes.get(layer, 0) + 1
        gap = min(x0 - west, y0, width - x1, height - y1)
        edge = gap if edge is None else min(edge, gap)
        gap = max(nx0 - x1, ny0 - y1)
        notch_gap = gap if notch_gap is None else min(notch_gap, gap)
    if not shapes:
        return ["# Fill: the block holds no metal fill. The chip must fill every layer over it."]
    if "TopMetal2" in shapes:
        sys.exit(f"lef_notch: FAIL: the DEF holds {shapes['TopMetal2']} TopMetal2 fill shapes")
    if notch_gap <= 0:
        sys.exit("lef_notch: FAIL: fill lies in the notch")
    return [
        f"# Fill: {sum(shapes.values())} shapes of the kit's fill rules on {', '.join(sorted(shapes))},",
        f"# at least {edge:.2f} um inside the block's edge and {notch_gap:.2f} um from the notch. TopMetal2 holds none.",
        "# The chip must fill TopMetal2 over the block, and fill the notch and the margin along the block's edge.",
    ]


def subtract(rect, notch):
    """Parts of rect outside notch, as rectangles."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    parts = []
    if x0 < nx0:
        parts.append((x0, y0, nx0, y1))
    if y0 < ny0:
        parts.append((max(x0, nx0), y0, x1, ny0))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF with the L-shaped DIEAREA")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    nx0, ny0, width, height, points = notch_of(arguments.def_file)
    notch = (nx0, ny0, width, height)
    log(f"notch from ({nx0}, {ny0}) to ({width}, {height})")

    # Put the macro's origin at the die's west edge
    # Revision B's die starts east of the shared origin. Its shapes are moved west by that much, and FOREIGN
    # gives the layout's origin as lying that far west of the macro's.
    west = min(x for x, _ in points)
    if west:
        log(f"die starts at x = {west}, shapes moved west by it")

    # Say what the block fills and what is left to the chip, ahead of the macro
    note = fill_of(arguments.def_file, notch, west)
    for line in note:
        log(line[2:])

    # Clip every obstruction to the L and add its outline on the overlap layer
    lines = open(arguments.lef).read().splitlines()
    output = []
    in_obs = False
    removed = 0
    clipped = 0
    for line in lines:
        if re.match(r"\s*OBS\b", line):
            in_obs = True
            output.append(line)
            outline = " ".join(f"{x - west:.3f} {y:.3f}" for x, y in points)
            output.append("    LAYER OVERLAP ;")
            output.append(f"      POLYGON {outline} ;")
            continue
        if in_obs and re.match(r"\s*END\b", line):
            in_obs = False
        match = re.match(r"(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
        if match:
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = subtract(rect, notch) if in_obs else [rect]
            if parts != [rect]:
                clipped += 1
                removed += not parts
            for part in parts:
                output.append(f"{match.group(1)}RECT {part[0] - west:.3f} {part[1]:.3f} {part[2] - west:.3f} {part[3]:.3f} ;")
            continue
        if re.match(r"MACRO\b", line):
            output.extend(note)
        if re.match(r"\s*(RECT|POLYGON|PATH)\b", line):
            sys.exit(f"lef_notch: FAIL: cannot move the shape '{line.strip()}'")
        size = re.match(r"(\s*)SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if size:
            if abs(float(size.group(2)) - width) > 0.001 or abs(float(size.group(3)) - height) > 0.001:
                sys.exit(f"lef_notch: FAIL: SIZE {size.group(2)} BY {size.group(3)} is not the die's box from the origin")
            output.append(f"{size.group(1)}SIZE {width - west:.3f} BY {height:.3f} ;")
            continue
        foreign = re.match(r"(\s*)FOREIGN\s+(\S+)\s+0\s+0\s*;", line)
        if foreign:
            output.append(f"{foreign.group(1)}FOREIGN {foreign.group(2)} {0.0 - west + 0.0:.3f} 0 ;")
            continue
        if re.match(r"\s*(FOREIGN|ORIGIN)\b", line) and not re.match(r"\s*ORIGIN\s+0\s+0\s*;", line):
            sys.exit(f"lef_notch: FAIL: unexpected '{line.strip()}'")
        output.append(line)
    if not any("OVERLAP" in line for line in output):
        sys.exit("lef_notch: FAIL: the abstract has no OBS section")
    open(arguments.output, "w").write("\n".join(output) + "\n")
    log(f"{clipped} obstructions clipped to the L, {removed} of them dropped; wrote {arguments.output}")


if __name__ == "__main__":
    main()
