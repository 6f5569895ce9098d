#!/usr/bin/env python3
"""Supply segment currents against the kit's average current limits"""

import argparse
import collections
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("ir_dir", help="folder with NET.current.csv files from the IR-drop analysis")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--net", action="append", required=True)
parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                    help="supply wire width on a layer; other layers take the LEF's minimum width")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL supply-currents: {message}")
    sys.exit(1)


# Read each layer's minimum width and average current limit
# Metal limits are in mA per um of width, cut limits in mA per cut.
limits = {}
widths = {}
kinds = {}
layer = None
for line in open(arguments.tech_lef):
    fields = line.split()
    if len(fields) >= 2 and fields[0] == "LAYER" and not line.startswith(" "):
        layer = fields[1]
    elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == layer:
        layer = None
    elif layer and fields[:1] == ["TYPE"]:
        kinds[layer] = fields[1].rstrip(";")
    elif layer and fields[:1] == ["WIDTH"] and layer not in widths:
        widths[layer] = float(fields[1].rstrip(";"))
    elif layer and fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(fields[2].rstrip(";"))
for width in arguments.width:
    name, _, value = width.partition("=")
    if name not in limits:
        fail(f"no current limit for {name} in {arguments.tech_lef}")
    widths[name] = float(value)

# Find the cut layer between two metal layers, in the LEF's order
order = [name for name in kinds]


def cut_between(lower, upper):
    start, end = order.index(lower), order.index(upper)
    cuts = [name for name in order[min(start, end) + 1:max(start, end)] if kinds.get(name) == "CUT"]
    if len(cuts) != 1:
        fail(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# Take the worst segment of each layer and each via level
worst_share = 0.0
print(f"{'net':<6}{'layer':<12}{'segments':>10}{'worst mA':>12}{'limit mA':>12}{'share':>8}")
for net in arguments.net:
    path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    worst = collections.defaultdict(float)
    count = collections.Counter()
    with open(path) as source:
        reader = csv.DictReader(source)
        for number, row in enumerate(reader, 2):
            try:
                lower, upper, current = row["Node0 Layer"], row["Node1 Layer"], abs(float(row["Current"]))
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse the row")
            for name in (lower, upper):
                if name not in kinds:
                    fail(f"{path}:{number}: unknown layer {name}")
            key = lower if lower == upper else cut_between(lower, upper)
            count[key] += 1
            worst[key] = max(worst[key], current * 1e3)
    if not count:
        fail(f"{path} has no segments")
    for key in sorted(worst, key=order.index):
        if key not in limits:
            fail(f"no current limit for {key}")
        limit = limits[key] if kinds[key] == "CUT" else limits[key] * widths[key]
        share = worst[key] / limit
        worst_share = max(worst_share, share)
        print(f"{net:<6}{key:<12}{count[key]:>10}{worst[key]:>12.4f}{limit:>12.3f}{share:>8.1%}")

# Judge the worst share
if worst_share > 1.0:
    fail(f"a supply segment carries {worst_share:.0%} of its limit")
print(f"PASS supply-currents: the worst segment carries {worst_share:.1%} of its limit")
