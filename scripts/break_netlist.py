#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--into", default="sg13g2_nor2_1")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Swap the first instance of the cell
# Both cells have pins A, B and Y, so the netlist still reads and only the function changes.
pattern = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(\s+)(\S+)", re.MULTILINE)
match = pattern.search(text)
if match is None:
    print(f"break_netlist: no {arguments.cell} in {arguments.netlist}")
    sys.exit(1)
start, end = match.span()
replacement = f"{match.group(1)}{arguments.into}{match.group(2)}{match.group(3)}"
open(arguments.output, "w").write(text[:start] + replacement + text[end:])
print(f"break_netlist: {match.group(3)} changed from {arguments.cell} to {arguments.into} in {arguments.output}")
