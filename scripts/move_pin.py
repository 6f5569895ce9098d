#!/usr/bin/env python3
# Reduced DEF with one pin moved

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--pin", default="clk")
parser.add_argument("--dx", type=int, default=0, help="shift east in database units")
parser.add_argument("--dy", type=int, default=0, help="shift north in database units")
arguments = parser.parse_args()

text = open(arguments.def_in).read()

# Keep the header, the die and the pins
header = re.search(r"^(.*?)^(?:ROW|TRACKS|GCELLGRID|VIAS|COMPONENTS|PINS)\b", text, re.MULTILINE | re.DOTALL)
pins = re.search(r"^PINS\s+\d+\s*;.*?^END PINS\s*$", text, re.MULTILINE | re.DOTALL)
if header is None or pins is None:
    print(f"move_pin: cannot find the header or the PINS section of {arguments.def_in}")
    sys.exit(1)
section = pins.group(0)

# Move the pin
if arguments.dx or arguments.dy:
    pattern = re.compile(r"(- " + re.escape(arguments.pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                         re.DOTALL)
    section, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + arguments.dx} "
                                  f"{int(match.group(3)) + arguments.dy}{match.group(4)}", section, count=1)
    if count != 1:
        print(f"move_pin: no placed pin {arguments.pin} in {arguments.def_in}")
        sys.exit(1)

open(arguments.def_out, "w").write(header.group(1) + section + "\n\nEND DESIGN\n")
print(f"move_pin: {arguments.def_out} holds the pins of {arguments.def_in}, {arguments.pin} moved by "
      f"({arguments.dx}, {arguments.dy})")
