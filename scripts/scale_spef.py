#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file"""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("factor", type=float)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Scale the net totals and the capacitors, and keep every other line
nets = 0
capacitors = 0
section = None
with open(arguments.spef) as source, open(arguments.output, "w") as target:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            if len(fields) != 3:
                sys.exit(f"scale_spef: FAIL: cannot parse line {number}: {line.strip()}")
            line = f"*D_NET {fields[1]} {float(fields[2]) * arguments.factor:.6g}\n"
            nets += 1
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: FAIL: cannot parse capacitor on line {number}: {line.strip()}")
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * arguments.factor:.6g}"]) + "\n"
            capacitors += 1
        target.write(line)
if nets == 0:
    sys.exit(f"scale_spef: FAIL: no nets in {arguments.spef}")
print(f"scale_spef: {nets} nets and {capacitors} capacitors scaled by {arguments.factor}")
