#!/usr/bin/env python3
"""Copy of a SPEF with one net's largest coupling raised"""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--net", required=True)
parser.add_argument("--capacitance", type=float, required=True, help="the new coupling in pF")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL raise-coupling: {message}", flush=True)
    sys.exit(1)


# Find the net's number, the capacitance unit and the net's largest coupling
unit = None
number = None
largest = None
net = None
section = None
for line in open(arguments.source):
    fields = line.split()
    if fields[:1] == ["*C_UNIT"]:
        unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
    elif len(fields) == 2 and fields[1].replace("\\", "") == arguments.net and fields[0][1:].isdigit():
        number = fields[0]
    elif fields[:1] == ["*D_NET"]:
        net = fields[1]
    elif fields[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
        section = fields[0]
    elif net == number and section == "*CAP" and len(fields) == 4:
        if largest is None or float(fields[3]) > float(largest[3]):
            largest = fields
if unit is None or number is None or largest is None:
    fail(f"{arguments.source} has no coupling on {arguments.net}")

# Write the copy with that capacitor raised in the sections of both its nets
nodes = largest[1:3]
value = arguments.capacitance / unit
raised = 0
section = None
with open(arguments.source) as read, open(arguments.target, "w") as write:
    for line in read:
        fields = line.split()
        if fields[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
            section = fields[0]
        elif section == "*CAP" and len(fields) == 4 and fields[1:3] == nodes:
            line = f"{fields[0]} {fields[1]} {fields[2]} {value:.6g}\n"
            raised += 1
        write.write(line)
if raised != 2:
    fail(f"the capacitor between {nodes[0]} and {nodes[1]} is listed {raised} times, expected twice")
print(f"raise-coupling: {arguments.net} couples {arguments.capacitance} pF between {nodes[0]} and {nodes[1]} "
      f"in {arguments.target}")
