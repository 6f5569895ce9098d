#!/usr/bin/env python3
"""Layer density of a block's GDS over each arm of the L and over the bounding box"""

import argparse
import fnmatch
import json
import os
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

# Layers of the check over the L, and the kit's rule keys that limit them
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GLOBAL_KEYS = {
    "Metal1": ("M1_j", "M1_k"),
    "Metal2": ("Mn_j", "Mn_k"),
    "Metal3": ("Mn_j", "Mn_k"),
    "Metal4": ("Mn_j", "Mn_k"),
    "Metal5": ("Mn_j", "Mn_k"),
    "TopMetal1": ("TM1_c", "TM1_d"),
}
WINDOW_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WINDOW_KEYS = ("MFil_h", "MFil_k", "MFil_h_w")
NEAR = 0.02
PENDING_PREFIX = "density-l/"
PENDING_RULES = ("global", "window")


def log(message):
    print(f"fill-density: {message}", flush=True)


def fail(message):
    print(f"FAIL fill-density: {message}", flush=True)
    sys.exit(1)


def read_outline(path):
    if not os.path.isfile(path):
        fail(f"no outline file {path}")
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+([-\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("outline_width", "outline_height", "corner_x", "corner_y", "strip"):
        if name not in values:
            sys.exit(f"FAIL fill-density: {path} has no {name}")
    return values


# Read the kit's density limits the way its deck merges its two tables
def read_kit_rules():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
    tables = [
        os.path.join(kit, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
        os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
    ]
    rules = {}
    for path in tables:
        try:
            rules.update(json.load(open(path))["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the kit's rule table {path}: {error}")
    keys = [key for pair in GLOBAL_KEYS.values() for key in pair] + list(WINDOW_KEYS)
    missing = [key for key in keys if key not in rules]
    if missing:
        fail(f"the kit's rule tables have no {', '.join(missing)}")
    return {key: float(rules[key]) for key in keys}


# Place the windows exactly as the kit's deck does
# The deck lays a regular grid from the lower-left corner of the die's bounding box, adds a row
# along the top and a column along the right edge ending on the box where the grid falls short,
# adds the top-right corner windows, and drops every window that leaves the box.
def deck_windows(box, size, step):
    width, height = box.width(), box.height()
    origin_x = box.left + ((size - step) / 2 if width >= size else 0)
    origin_y = box.bottom + ((size - step) / 2 if height >= size else 0)
    count_x = max(1 + int((width - size) // step), 1)
    count_y = max(1 + int((height - size) // step), 1)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)

    grids = [(origin_x, origin_y, count_x, count_y)]
    if need_top:
        grids.append((origin_x, top_y, max(2, count_x), 1))
    if need_right:
        grids.append((right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        grids.append((right_x, top_y, 1, 2))

    # Each tile of one step carries a window of the full size centred on it
    windows = []
    seen = set()
    for start_x, start_y, columns, rows in grids:
        for column in range(columns):
            for row in range(rows):
                left = start_x + column * step + step / 2 - size / 2
                bottom = start_y + row * step + step / 2 - size / 2
                key = tuple(round(value, 3) for value in (left, bottom, left + size, bottom + size))
                window = db.DBox(*key)
                if key in seen or not window.inside(box.enlarged(0.0005, 0.0005)):
                    continue
                seen.add(key)
                windows.append(window)
    return sorted(windows, key=lambda window: (window.bottom, window.left))


def window_name(window):
    return f"({window.left:.3f},{window.bottom:.3f}) - ({window.right:.3f},{window.top:.3f})"


# Merge a layer as the deck counts it, drawn and filler less slits, and its fill alone
def load_layer(layout, top, store, drawn, slits):
    region = db.Region()
    fill = db.Region()
    found = False
    for layer, datatype in drawn:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        found = True
        shapes = db.Region(top.begin_shapes_rec(index), store)
        region += shapes
        if datatype == 22:
            fill += shapes
    for layer, datatype in slits:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    fill.merge()
    return region, fill, found


def box_area(region, box, dbu):
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        return 0.0
    return region.area(box.to_itype(dbu)) * dbu * dbu


def print_arm_table(layout, top, store, areas):
    dbu = layout.dbu
    rows = []
    for name, (drawn, slits) in LAYERS.items():
        region, fill, _ = load_layer(layout, top, store, drawn, slits)
        figures = {}
        for area_name, box in areas.items():
            total = box.area()
            figures[area_name] = box_area(region, box, dbu) / total
            figures[f"{area_name} fill"] = box_area(fill, box, dbu) / total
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


def judge(value, low, high):
    if value < low or value > high:
        return "fail"
    if value < low + NEAR or value > high - NEAR:
        return "near"
    return "pass"


# Measure the metals over the L, the box and the deck's windows
def measure_l(layout, top, store, areas, bbox, rules):
    dbu = layout.dbu
    arms = [areas["south"], areas["west"]]
    l_area = sum(arm.area() for arm in arms)
    windows = deck_windows(bbox, rules["MFil_h_w"], rules["MFil_h_w"] / 2)
    log(f"{len(windows)} windows of {rules['MFil_h_w']:.0f} um over {bbox}, the deck's own grid")

    layers = {}
    window_rows = []
    for name in METALS:
        drawn, slits = LAYERS[name]
        region, fill, found = load_layer(layout, top, store, drawn, slits)
        metal_l = sum(box_area(region, arm, dbu) for arm in arms)
        if name != "TopMetal2" and (not found or metal_l == 0):
            fail(f"{name} is missing from the layout or empty over the L")
        figures = {
            "l": metal_l / l_area,
            "bbox": box_area(region, bbox, dbu) / bbox.area(),
            "fill": sum(box_area(fill, arm, dbu) for arm in arms) / l_area,
        }
        if name in GLOBAL_KEYS:
            low, high = (rules[key] for key in GLOBAL_KEYS[name])
            figures["limits"] = (low, high)
            figures["status"] = judge(figures["l"], low, high)
        else:
            figures["limits"] = None
            figures["status"] = "not judged"
        layers[name] = figures
        log(
            f"{name:<9} over the L {100 * figures['l']:5.1f} %, bounding box {100 * figures['bbox']:5.1f} %, "
            f"fill {100 * figures['fill']:4.1f} % of the L, {figures['status']}"
        )

        if name not in WINDOW_LAYERS:
            continue
        low, high = rules["MFil_h"], rules["MFil_k"]
        for window in windows:
            parts = [window & arm for arm in arms]
            part_area = sum(part.area() for part in parts if not part.empty())
            whole = box_area(region, window, dbu) / window.area()
            row = {"layer": name, "window": window, "part": part_area / window.area(), "whole": whole}
            if part_area <= 0:
                row["l"] = None
                row["status"] = "in the notch"
            else:
                row["l"] = sum(box_area(region, part, dbu) for part in parts if not part.empty()) / part_area
                row["status"] = judge(row["l"], low, high)
            window_rows.append(row)
        judged = [row for row in window_rows if row["layer"] == name and row["l"] is not None]
        if judged:
            worst = min(judged, key=lambda row: row["l"])
            log(f"{name:<9} lowest window {window_name(worst['window'])} at {100 * worst['l']:5.1f} % over its part in the L")
    return layers, windows, window_rows


def print_l_tables(layers, window_rows, rules):
    print()
    print(f"{'Layer':<10} {'Over the L':>11} {'Bounding box':>13} {'Fill over the L':>16} {'Limits over the L':>18}  Verdict")
    for name, figures in layers.items():
        limits = figures["limits"]
        limit_text = f"{100 * limits[0]:.0f} to {100 * limits[1]:.0f} %" if limits else "the chip's"
        print(
            f"{name:<10} {100 * figures['l']:10.2f}% {100 * figures['bbox']:12.2f}% {100 * figures['fill']:15.2f}% "
            f"{limit_text:>18}  {figures['status']}"
        )

    low, high = rules["MFil_h"], rules["MFil_k"]
    listed = [row for row in window_rows if row["status"] in ("fail", "near")]
    print()
    print(f"Windows that fail or come within {100 * NEAR:.0f} points of {100 * low:.0f} % or {100 * high:.0f} % over their part in the L")
    if not listed:
        print("  none")
    else:
        print(f"{'Layer':<8} {'Window, lower-left and upper-right (um)':<44} {'In the L':>9} {'Over the L':>11} {'Whole':>7}  Verdict")
        for row in listed:
            print(
                f"{row['layer']:<8} {window_name(row['window']):<44} {100 * row['part']:8.1f}% {100 * row['l']:10.2f}% "
                f"{100 * row['whole']:6.2f}%  {row['status']}"
            )
    notch = sorted({window_name(row["window"]) for row in window_rows if row["l"] is None})
    for name in notch:
        print(f"Not judged, wholly in the notch: {name}")


def print_whole_table(window_rows, rules):
    low, high = rules["MFil_h"], rules["MFil_k"]
    print()
    print("Every window over its whole area, notch included, as the deck's report gives it")
    print(f"{'Layer':<8} {'Window, lower-left and upper-right (um)':<44} {'Whole':>8} {'Deck rule':>10} {'Over the L':>11}")
    for row in window_rows:
        deck = "pass" if low <= row["whole"] <= high else "fail"
        part = "-" if row["l"] is None else f"{100 * row['l']:.3f}%"
        print(f"{row['layer']:<8} {window_name(row['window']):<44} {100 * row['whole']:7.3f}% {deck:>10} {part:>11}")


def write_windows(path, config, window_rows):
    with open(path, "w") as output:
        output.write("config\tlayer\tx1\ty1\tx2\ty2\tshare_in_l\tdensity_l\tdensity_whole\tverdict\n")
        for row in window_rows:
            window = row["window"]
            density = "" if row["l"] is None else f"{row['l']:.5f}"
            output.write(
                f"{config}\t{row['layer']}\t{window.left:.3f}\t{window.bottom:.3f}\t{window.right:.3f}\t{window.top:.3f}\t"
                f"{row['part']:.5f}\t{density}\t{row['whole']:.5f}\t{row['status']}\n"
            )
    log(f"wrote {path}")


def report_field(texts, name):
    for text in texts:
        match = re.match(rf"{name}\s*:\s*(.*)$", text)
        if match:
            return match.group(1)
    return None


# Set the deck's own figures beside this script's figures over whole windows and the box
def compare_deck(path, layers, window_rows, rules):
    import klayout.rdb as rdb

    if not os.path.isfile(path):
        fail(f"no deck report {path}")
    report = rdb.ReportDatabase("deck")
    report.load(path)
    ours = {(row["layer"], window_name(row["window"])): row for row in window_rows}
    problems = []
    reported = set()
    checked = 0
    print()
    print(f"{'Deck rule':<10} {'Window (um)':<44} {'Deck':>8} {'Here':>8} {'Difference':>11}")
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        window_rule = re.match(r"M(\d)Fil\.[hk]$", category)
        global_rule = re.match(r"(M\d|TM1)\.[jkcd]$", category)
        if not window_rule and not global_rule:
            continue
        texts = [value.string() for value in item.each_value() if value.is_string()]
        ratio = report_field(texts, "ratio_percent")
        if ratio is None:
            problems.append(f"{category} item without a ratio")
            continue
        ratio = float(ratio)

        # Find the same window or layer here
        if window_rule:
            layer = f"Metal{window_rule.group(1)}"
            bounds = re.match(r"\(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)", report_field(texts, "window_bbox_um") or "")
            if bounds is None:
                problems.append(f"{category} item without a window")
                continue
            name = window_name(db.DBox(*(float(value) for value in bounds.groups())))
            reported.add((layer, name))
            if (layer, name) not in ours:
                problems.append(f"{category} window {name} is not in this script's grid")
                continue
            here = 100 * ours[(layer, name)]["whole"]
        else:
            layer = "TopMetal1" if global_rule.group(1) == "TM1" else f"Metal{global_rule.group(1)[1]}"
            name = "bounding box"
            here = 100 * layers[layer]["bbox"]
        difference = round(here - ratio, 3) + 0.0
        checked += 1
        print(f"{category:<10} {name:<44} {ratio:7.3f}% {here:7.3f}% {difference:10.3f}")
        if abs(difference) > 0.005:
            problems.append(f"{category} {name}: the deck gives {ratio:.3f} %, this script {here:.3f} %")

    # Check that every window missing over its whole area stands in the deck's report too
    low, high = rules["MFil_h"], rules["MFil_k"]
    for row in window_rows:
        name = window_name(row["window"])
        if not low <= row["whole"] <= high and (row["layer"], name) not in reported:
            problems.append(f"{row['layer']} window {name} misses at {100 * row['whole']:.3f} % here but not in the deck's report")
    if checked == 0:
        problems.append("the deck's report holds no metal density item")
    for problem in problems:
        log(f"deck disagrees: {problem}")
    return checked, problems


# Read this script's own rows from a pending file, keyed density-l/CONFIG/LAYER/RULE
def read_pending(path, config):
    if not os.path.isfile(path):
        fail(f"no pending file {path}")
    rows = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith(PENDING_PREFIX):
            continue
        key, separator, reason = line.rstrip("\n").partition("  ")
        parts = key.split("/")
        if not separator or not reason.strip() or len(parts) != 4:
            fail(f"{path} line {number}: expected 'density-l/CONFIG/LAYER/RULE  reason'")
        _, pattern, layer, rule = parts
        if layer not in GLOBAL_KEYS or rule not in PENDING_RULES or (rule == "window" and layer not in WINDOW_LAYERS):
            fail(f"{path} line {number}: no rule {rule} on {layer} in this check")
        if fnmatch.fnmatchcase(config, pattern):
            rows[(layer, rule)] = (key, reason.strip())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--outline", required=True, help="outline.tcl of the floorplan")
    parser.add_argument("--revision", choices=["a", "b"], required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="judge the metals over the L and in the deck's windows")
    parser.add_argument("--config", help="configuration name of the pending rows")
    parser.add_argument("--pending", help="file with density-l/CONFIG/LAYER/RULE rows")
    parser.add_argument("--whole-windows", action="store_true", help="also list every window over its whole area, notch included")
    parser.add_argument("--deck-report", help="the deck's report database, to set its figures beside these")
    parser.add_argument("--windows", help="write every window's figures to this TSV file")
    arguments = parser.parse_args()
    l_mode = arguments.check or arguments.whole_windows or arguments.deck_report or arguments.windows
    if (arguments.check or arguments.pending) and not arguments.config:
        fail("--check and --pending need --config")

    outline = read_outline(arguments.outline)
    west = 0.0 if arguments.revision == "a" else outline["strip"]
    width, height = outline["outline_width"], outline["outline_height"]
    corner_x, corner_y = outline["corner_x"], outline["corner_y"]
    if not west < corner_x < width or not 0 < corner_y < height:
        fail(f"{arguments.outline} gives no L for revision {arguments.revision}")
    rules = read_kit_rules() if l_mode else None
    pending = read_pending(arguments.pending, arguments.config) if arguments.pending else {}

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS file {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    log(f"read {arguments.gds}, top cell {top.name}")

    # Measure over the arms of the die and over its bounding box
    # The south arm takes the full width below the notch, the west arm the rest above it.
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
    if not l_mode:
        print_arm_table(layout, top, store, areas)
        return

    layers, windows, window_rows = measure_l(layout, top, store, areas, areas["bbox"], rules)
    print_l_tables(layers, window_rows, rules)
    if arguments.whole_windows:
        print_whole_table(window_rows, rules)
    if arguments.windows:
        write_windows(arguments.windows, arguments.config or "-", window_rows)
    deck_problems = []
    if arguments.deck_report:
        checked, deck_problems = compare_deck(arguments.deck_report, layers, window_rows, rules)
        if not deck_problems:
            log(f"the deck's report agrees on all {checked} figures within 0.005 points")

    if not arguments.check:
        if deck_problems:
            fail(f"the deck's report disagrees on {len(deck_problems)} figures")
        return

    # Judge each miss against the pending rows
    config = arguments.config
    misses = {}
    for name, figures in layers.items():
        if figures["status"] == "fail":
            low, high = figures["limits"]
            misses.setdefault((name, "global"), []).append(
                f"{100 * figures['l']:.2f} % over the L, limits {100 * low:.0f} to {100 * high:.0f} %"
            )
    for row in window_rows:
        if row["status"] == "fail":
            misses.setdefault((row["layer"], "window"), []).append(
                f"window {window_name(row['window'])} at {100 * row['l']:.2f} % over its part in the L"
            )
    print()
    failed = open_rows = stale = 0
    for (layer, rule), texts in misses.items():
        key = f"{PENDING_PREFIX}{config}/{layer}/{rule}"
        row = pending.get((layer, rule))
        for text in texts:
            if row:
                print(f"OPEN {key}: {text} (pending)")
            else:
                print(f"FAIL {key}: {text}")
        if row:
            open_rows += 1
        else:
            failed += 1
    for (layer, rule), (key, _) in pending.items():
        if (layer, rule) not in misses:
            print(f"FAIL {key}: pending, but {layer} does not miss its {rule} rule")
            stale += 1

    summary = f"{config}, {arguments.gds}"
    if failed or stale or deck_problems:
        counts = f"{failed} rule misses without a pending row, {stale} stale rows"
        if arguments.deck_report:
            counts += f", {len(deck_problems)} disagreements with the deck's report"
        print(f"FAIL density-l: {summary}, {counts}")
        sys.exit(1)
    if open_rows:
        print(f"OPEN density-l: {summary}, {open_rows} rule misses, each with its pending row")
        return
    print(f"PASS density-l: {summary}, every metal within its limits over the L and in every judged window")


if __name__ == "__main__":
    main()
