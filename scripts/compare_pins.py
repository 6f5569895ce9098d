#!/usr/bin/env python3
# Pin comparison of revisions A and B

import argparse
import re
import sys

RING_ORDER = ["ring_clk", "ring_rst_n", "ring_shift", "ring_update", "ring_in", "ring_out"]

parser = argparse.ArgumentParser()
parser.add_argument("def_a")
parser.add_argument("def_b")
arguments = parser.parse_args()
failures = []


def fail(message):
    print(f"compare-pins: {message}")
    print("FAIL compare-pins")
    sys.exit(1)


def read_def(path):
    """Return the die polygon and the signal pins as name: (layer, rectangle, point, orientation)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.MULTILINE)
    if die is None:
        fail(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        fail(f"{path} has no PINS section")
    pins = {}
    power = 0
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if name is None:
            fail(f"{path}: cannot parse the pin entry '{entry[:80]}'")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            power += 1
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                           r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(ports) != 1:
            fail(f"{path}: pin {name.group(1)} has {len(ports)} placed shapes, the check reads exactly one")
        layer, x0, y0, x1, y1, x, y, orientation = ports[0]
        pins[name.group(1)] = (layer, (int(x0), int(y0), int(x1), int(y1)), (int(x), int(y)), orientation)
    if len(pins) + power != int(section.group(1)):
        fail(f"{path}: PINS declares {section.group(1)} pins, {len(pins) + power} were read")
    print(f"compare-pins: {path}: {len(pins)} signal pins, {power} supply pins left out, die {points}")
    return points, pins


def edges(points):
    """Return the die's edges as (kind, fixed coordinate, low, high)."""
    result = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            result.append(("horizontal", y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            result.append(("vertical", x0, min(y0, y1), max(y0, y1)))
        else:
            fail("the die has an edge that is neither horizontal nor vertical")
    return result


def pin_edge(pin, die_edges):
    """Return the edge whose line the pin's shape touches."""
    _, (x0, y0, x1, y1), (x, y), _ = pin
    left, right = x + min(x0, x1), x + max(x0, x1)
    bottom, top = y + min(y0, y1), y + max(y0, y1)
    for edge in die_edges:
        kind, fixed, low, high = edge
        if kind == "horizontal" and bottom <= fixed <= top and low <= left and right <= high:
            return edge
        if kind == "vertical" and left <= fixed <= right and low <= bottom and top <= high:
            return edge
    return None


def name_edges(points):
    """Name the south, west and notch edges of an L with its notch in the north-east."""
    die_edges = edges(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    names = {}
    for edge in die_edges:
        kind, fixed, low, high = edge
        if kind == "horizontal" and fixed == min(ys):
            names[edge] = "south"
        elif kind == "vertical" and fixed == min(xs):
            names[edge] = "west"
        elif kind == "horizontal" and fixed == max(ys):
            names[edge] = "north"
        elif kind == "vertical" and fixed == max(xs):
            names[edge] = "east"
        elif kind == "horizontal":
            names[edge] = "notch south-facing"
        else:
            names[edge] = "notch west-facing"
    if len(points) != 6:
        fail(f"the die has {len(points)} vertices, an L has 6")
    return die_edges, names


# Read both revisions
die_a, pins_a = read_def(arguments.def_a)
die_b, pins_b = read_def(arguments.def_b)
edges_a, names_a = name_edges(die_a)
edges_b, names_b = name_edges(die_b)

if set(pins_a) != set(pins_b):
    only_a = sorted(set(pins_a) - set(pins_b))
    only_b = sorted(set(pins_b) - set(pins_a))
    failures.append(f"the pin sets differ: only in A {only_a[:5]}, only in B {only_b[:5]}")


def side(pins, die_edges, names, revision):
    result = {}
    for name, pin in pins.items():
        edge = pin_edge(pin, die_edges)
        if edge is None:
            failures.append(f"{name} of {revision} lies on no die edge")
            continue
        result[name] = names[edge]
    return result


sides_a = side(pins_a, edges_a, names_a, "A")
sides_b = side(pins_b, edges_b, names_b, "B")

# Compare the south and notch pins exactly
compared = 0
for name in sorted(pins_a):
    if sides_a.get(name) not in ("south", "notch south-facing", "notch west-facing"):
        continue
    compared += 1
    if name not in pins_b:
        continue
    if sides_b.get(name) != sides_a[name]:
        failures.append(f"{name} is on the {sides_a[name]} edge in A and on the {sides_b.get(name)} edge in B")
    elif pins_a[name] != pins_b[name]:
        layer_a, shape_a, point_a, orient_a = pins_a[name]
        layer_b, shape_b, point_b, orient_b = pins_b[name]
        failures.append(f"{name} ({sides_a[name]}) differs: A {layer_a} {shape_a} at {point_a} {orient_a}, "
                        f"B {layer_b} {shape_b} at {point_b} {orient_b}")
for name in pins_b:
    if sides_b.get(name) in ("south", "notch south-facing", "notch west-facing") and \
            sides_a.get(name) not in ("south", "notch south-facing", "notch west-facing"):
        failures.append(f"{name} is on the {sides_b[name]} edge in B only")
print(f"compare-pins: {compared} south and notch pins compared for position, layer and shape")

# Check the ring pins' order down the west edge
for revision, pins, sides in (("A", pins_a, sides_a), ("B", pins_b, sides_b)):
    west = sorted((name for name in pins if sides.get(name) == "west"), key=lambda name: -pins[name][2][1])
    ring = [name for name in west if name in RING_ORDER]
    if ring != RING_ORDER:
        failures.append(f"the ring pins of {revision} run {ring} down the west edge, expected {RING_ORDER}")
    else:
        print(f"compare-pins: {revision} west edge from the top: {', '.join(west)}")

for failure in failures:
    print(f"compare-pins: {failure}")
if failures:
    print(f"FAIL compare-pins: {len(failures)} differences")
    sys.exit(1)
print("PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges")
