#!/usr/bin/env python3
"""Write a run-time copy of the project's fill rules that holds only the given layers

The layout tool's fill command fills every layer that its rules file names. The copy keeps each layer's
fill settings and drops the notes on the kit rules that they come from. Each layer's spacing to other
metal is printed as 'layer value' pairs, for the fill stage's keep-away boxes.
"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("rules")
parser.add_argument("output")
parser.add_argument("layers", nargs="+")
arguments = parser.parse_args()

rules = json.load(open(arguments.rules))
copy = {"layers": {}}
spacing = []
for layer in arguments.layers:
    if layer not in rules.get("layers", {}):
        sys.exit(f"fill-rules: {arguments.rules} has no rules for {layer}")
    settings = {key: value for key, value in rules["layers"][layer].items() if key != "kit_rules"}
    fill = settings.get("non-opc", {})
    for key in ("width", "height", "space_to_fill", "space_to_non_fill"):
        if key not in fill:
            sys.exit(f"fill-rules: {arguments.rules}: {layer} has no {key}")
    if len(fill["width"]) != len(fill["height"]):
        sys.exit(f"fill-rules: {arguments.rules}: {layer} has {len(fill['width'])} widths and {len(fill['height'])} heights")
    copy["layers"][layer] = settings
    spacing += [layer, str(fill["space_to_non_fill"])]
json.dump(copy, open(arguments.output, "w"), indent=2)
print(" ".join(spacing))
