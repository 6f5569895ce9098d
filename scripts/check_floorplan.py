#!/usr/bin/env python3
"""Floorplan rules on a placed layout"""

import argparse
import re
import sys

WEIGHT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UNIT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
HIDDEN = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopMetal2", "TopVia2"}


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = float(words[1])
    if "cell_area_um2" not in counts:
        raise SystemExit(f"check_floorplan: no cell_area_um2 line in {path}")
    return counts


def def_sections(text):
    """Split a DEF into its statements, each a list of words ending at ';'."""
    words = re.sub(r"#[^\n]*", "", text).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    return statements


def numbers_in_parentheses(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            points.append(words[index + 1:end])
            index = end + 1
        else:
            index += 1
    return points


def read_def(path):
    with open(path) as handle:
        statements = def_sections(handle.read())
    layout = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {},
              "special_layers": set(), "signal_layers": {}}
    section = None
    sections = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "NONDEFAULTRULES")
    for words in statements:
        while len(words) >= 2 and words[0] == "END" and words[1] == section:
            section = None
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if section is None and head in sections:
            section = head
            continue
        if section is None:
            if head == "UNITS":
                layout["units"] = int(words[-1])
            elif head == "DIEAREA":
                layout["die"] = [(int(x), int(y)) for x, y in numbers_in_parentheses(words)]
            elif head == "ROW":
                layout["rows"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = {"master": master, "status": None, "at": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 4 < len(words):
                    entry["status"] = word
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    values = [w for w in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", w)]
                    entry["halo"] = [int(v) for v in values[:4]]
            layout["components"][name] = entry
        elif section == "PINS":
            name = words[1]
            entry = {"net": None, "use": "SIGNAL", "shapes": [], "at": None}
            layer = None
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    box = numbers_in_parentheses(words[index + 2:index + 10])[:2]
                    entry["shapes"].append((layer, [(int(x), int(y)) for x, y in box]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y = numbers_in_parentheses(words[index + 1:index + 5])[0]
                    entry["at"] = (int(x), int(y))
            layout["pins"][name] = entry
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    layout["special_layers"].add(words[index + 1])
                elif word == "RECT" or word == "POLYGON":
                    layout["special_layers"].add(words[index + 1])
        elif section == "NETS":
            name = words[1]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                    layout["signal_layers"].setdefault(words[index + 1], name)
                elif re.fullmatch(r"(Via\d|TopVia\d)\S*", word):
                    layout["signal_layers"].setdefault(word.split("_")[0], name)
    return layout


def polygon_area(points):
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


def outline_of(die):
    """Return west, east, height, corner_x and corner_y of an L with its notch at the north-east."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    west, corner_x, east = xs
    south, corner_y, north = ys
    for point in [(west, south), (east, south), (east, corner_y), (corner_x, corner_y), (corner_x, north), (west, north)]:
        if point not in die:
            return None
    return {"west": west, "east": east, "south": south, "north": north, "corner_x": corner_x, "corner_y": corner_y}


def placed_box(entry, sizes, units):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.settings)
    outline = read_settings(args.outline)
    sizes = read_lef_sizes([args.cell_lef] + args.macro_lef)
    counts = read_counts(args.counts)
    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    units = layout["units"]

    def um(value):
        return value / units

    # Outline
    shape = outline_of(layout["die"])
    if shape is None:
        failures.fail(f"die {layout['die']} is not an L with its notch at the north-east")
        return finish(failures)
    strip = round(outline["strip"] * units)
    west_expected = strip if args.revision == "b" else 0
    if shape["west"] != west_expected:
        failures.fail(f"west edge at {um(shape['west'])} um, expected {um(west_expected)} for revision {args.revision}")
    box_width = shape["east"] - 0
    box_height = shape["north"] - shape["south"]
    notch_width = shape["east"] - shape["corner_x"]
    notch_height = shape["north"] - shape["corner_y"]
    for label, share, expected in (("width", notch_width / box_width, settings["notch_width_share"]),
                                   ("height", notch_height / box_height, settings["notch_height_share"])):
        if abs(share - expected) > 0.005:
            failures.fail(f"notch {label} is {share:.3f} of the box, expected {expected}")
    print(f"check_floorplan: die {um(box_width - shape['west']):.2f} x {um(box_height):.2f} um, "
          f"notch corner ({um(shape['corner_x']):.2f}, {um(shape['corner_y']):.2f})")

    # Starting utilization
    macros = {name: entry for name, entry in layout["components"].items() if entry["master"] in (WEIGHT, UNIT, HIDDEN)}
    macro_area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] for entry in macros.values())
    margin_x = round(settings["core_margin_x"] * units)
    margin_y = round(settings["core_margin_y"] * units)
    core = {"west": shape["west"] + margin_x, "south": shape["south"] + margin_y, "east": shape["east"] - margin_x,
            "north": shape["north"] - margin_y, "corner_x": shape["corner_x"] - margin_x, "corner_y": shape["corner_y"] - margin_y}
    core_area = ((core["east"] - core["west"]) * (core["north"] - core["south"])
                 - (shape["east"] - shape["corner_x"]) * (shape["north"] - shape["corner_y"])) / units / units
    utilization = (counts["cell_area_um2"] + macro_area) / core_area
    target = settings[f"util_target({args.revision})"]
    print(f"check_floorplan: starting utilization {100 * utilization:.2f}% "
          f"({counts['cell_area_um2']:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)")
    if abs(utilization - target) > 0.01:
        failures.fail(f"starting utilization {100 * utilization:.2f}% is more than one point from {100 * target:.0f}%")

    # Macros: count, orientation, grid and halo
    planned = {}
    for lane in range(4):
        for layer in range(2):
            planned[(WEIGHT, rf"u_lane{lane}\W.*u_weights_layer{layer}\W")] = ("MX", "R0")[layer]
    planned[(UNIT, r"u_state_unit\W.*u_unit_memory\W")] = "MX"
    planned[(HIDDEN, r"u_hidden_memory\W")] = "MX"
    def_orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    found = {}
    for (master, pattern), orient in planned.items():
        matches = [name for name, entry in macros.items() if entry["master"] == master and re.search(pattern, name)]
        if len(matches) != 1:
            failures.fail(f"{len(matches)} macros of {master} match {pattern}, expected one")
            continue
        name = matches[0]
        found[name] = (master, pattern)
        entry = macros[name]
        actual = def_orient.get(entry["orient"], entry["orient"])
        if actual != orient:
            failures.fail(f"macro {name} is {actual}, planned {orient}")
        if entry["status"] not in ("FIXED", "FIRM", "PLACED"):
            failures.fail(f"macro {name} is not placed")
    if len(macros) != 10:
        failures.fail(f"{len(macros)} macros in the layout, expected 10")

    halo = round(settings["macro_halo"] * units)
    site = round(settings["site_width"] * units)
    row = round(settings["row_height"] * units)
    boxes = {name: placed_box(entry, sizes, units) for name, entry in macros.items() if entry["at"]}
    for name, box in boxes.items():
        entry = macros[name]
        if entry["halo"] is None or min(entry["halo"]) < halo:
            failures.fail(f"macro {name} has halo {entry['halo']}, needs {settings['macro_halo']} um on every side")
        if box[0] % 5 or box[1] % 5:
            failures.fail(f"macro {name} at ({um(box[0])}, {um(box[1])}) is off the manufacturing grid")
        if box[0] % site or box[1] % row:
            failures.fail(f"macro {name} at ({um(box[0])}, {um(box[1])}) is off the row grid")
        for other, other_box in boxes.items():
            if other < name and overlaps(grow(box, halo), other_box):
                failures.fail(f"macros {name} and {other} are closer than {settings['macro_halo']} um")

    # Rows outside the core or inside a halo
    for row_name, x, y, count, _, step in layout["rows"]:
        row_box = (x, y, x + count * step, y + row)
        inside_lower = core["west"] <= row_box[0] and row_box[2] <= core["east"] and core["south"] <= row_box[1] and row_box[3] <= core["corner_y"]
        inside_upper = core["west"] <= row_box[0] and row_box[2] <= core["corner_x"] and core["south"] <= row_box[1] and row_box[3] <= core["north"]
        if not (inside_lower or inside_upper):
            failures.fail(f"row {row_name} lies outside the core")
        for name, box in boxes.items():
            if overlaps(grow(box, halo - 1), row_box):
                failures.fail(f"row {row_name} enters the halo of {name}")
                break
    for name, entry in layout["components"].items():
        if name in macros or entry["at"] is None or entry["master"] not in sizes:
            continue
        cell_box = placed_box(entry, sizes, units)
        for macro, box in boxes.items():
            if overlaps(grow(box, halo - 1), cell_box):
                failures.fail(f"cell {name} lies in the halo of {macro}")
                break

    # Macro places
    strip_edge = margin_x + round((outline["strip"] + settings["strip_margin"]) * units)
    for name, box in boxes.items():
        master, pattern = found.get(name, (macros[name]["master"], ""))
        lane = re.search(r"u_lane(\d)", name)
        if lane and lane.group(1) in "01":
            if box[2] < core["east"] - site or box[0] < core["corner_x"] or box[3] > core["corner_y"]:
                failures.fail(f"macro {name} is not flush east under the notch")
        else:
            if box[0] < strip_edge:
                failures.fail(f"macro {name} west edge {um(box[0])} um is west of s + {settings['strip_margin']} = {um(strip_edge)} um")
            if box[2] > core["corner_x"]:
                failures.fail(f"macro {name} reaches east of the inside corner")
            if master == HIDDEN and box[1] != core["south"]:
                failures.fail(f"macro {name} is not flush with the south edge")

    # Pins: edge, window and layer
    west_stack_bottom = min((box[1] for name, box in boxes.items() if re.search(r"u_lane[23]\W", name)), default=shape["north"])
    small_east = max((box[2] for name, box in boxes.items() if macros[name]["master"] in (UNIT, HIDDEN)), default=0)
    south_stack_west = min((box[0] for name, box in boxes.items() if re.search(r"u_lane[01]\W", name)), default=shape["east"])
    reach = round(settings["feature_pin_reach"] * units)
    pin_edge = round((outline["strip"] + settings["strip_margin"]) * units)
    ring_order = ["ring_clk", "ring_rst_n", "ring_shift", "ring_update", "ring_in", "ring_out"]
    ring_heights = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_PIN_LAYER}:
                failures.fail(f"supply pin {name} is on {sorted(layers)}, expected {SUPPLY_PIN_LAYER}")
            continue
        if pin["at"] is None or not pin["shapes"]:
            failures.fail(f"pin {name} is not placed")
            continue
        layer, box = pin["shapes"][0]
        if layer not in PIN_LAYERS:
            failures.fail(f"pin {name} is on {layer}, expected one of {sorted(PIN_LAYERS)}")
        x0, y0 = pin["at"][0] + box[0][0], pin["at"][1] + box[0][1]
        x1, y1 = pin["at"][0] + box[1][0], pin["at"][1] + box[1][1]
        if y0 == shape["south"]:
            edge = "south"
        elif x0 == shape["west"]:
            edge = "west"
        elif y1 == shape["corner_y"] and x0 >= shape["corner_x"]:
            edge = "notch_south"
        elif x1 == shape["corner_x"] and y0 >= shape["corner_y"]:
            edge = "notch_west"
        else:
            edge = "other"
        port = re.sub(r"\\?\[.*", "", name)
        if port.startswith("feature_"):
            if edge == "notch_south" and x0 - shape["corner_x"] <= reach:
                continue
            if edge == "notch_west" and y0 - shape["corner_y"] <= reach:
                continue
            failures.fail(f"pin {name} is on the {edge} edge, not on a notch edge within {settings['feature_pin_reach']} um of the corner")
        elif port.startswith("ring_"):
            if edge != "west" or y1 > west_stack_bottom:
                failures.fail(f"pin {name} is on the {edge} edge, not on the west edge below the west stack")
            ring_heights[name] = y0
        else:
            if edge != "south":
                failures.fail(f"pin {name} is on the {edge} edge, expected south")
            elif x0 < pin_edge or x0 < small_east or x1 > south_stack_west:
                failures.fail(f"south pin {name} at x = {um(x0)} um lies outside the window from {um(max(pin_edge, small_east))} to {um(south_stack_west)} um")
    placed_ring = [name for name in ring_order if name in ring_heights]
    if placed_ring != sorted(placed_ring, key=lambda name: -ring_heights[name]):
        failures.fail(f"ring pins are out of order: {sorted(ring_heights, key=lambda name: -ring_heights[name])}")

    # Layers
    top_route = str(settings["route_layers"]).split("-")[-1]
    if top_route not in SIGNAL_LAYERS:
        failures.fail(f"routing reaches {top_route} in flow/settings.tcl, above Metal5")
    for layer, net in layout["signal_layers"].items():
        if layer not in SIGNAL_LAYERS and not re.fullmatch(r"Via[1-4]", layer):
            failures.fail(f"signal net {net} uses {layer}")
    used = layout["special_layers"] & CHIP_LAYERS
    if used:
        failures.fail(f"the supply grid uses {sorted(used)}, which belong to the chip")
    for name, pin in layout["pins"].items():
        for layer, _ in pin["shapes"]:
            if layer in CHIP_LAYERS:
                failures.fail(f"pin {name} uses {layer}")

    return finish(failures)


def finish(failures):
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failed")
        return 1
    print("check_floorplan: all rules hold")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        sys.exit(2)
