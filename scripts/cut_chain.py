#!/usr/bin/env python3
# Stitched netlist with one scan chain cut

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=400)
arguments = parser.parse_args()

# Find the flip-flop at the cut
register = None
for line in open(arguments.chains):
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(arguments.chain) and fields[1] == str(arguments.position):
        register = fields[2]
if register is None:
    print(f"cut_chain: chain {arguments.chain} has no position {arguments.position}")
    sys.exit(1)

# Tie its scan input low
text = open(arguments.netlist).read()
start = text.find("\\" + register + " ")
if start < 0:
    start = text.find(" " + register + " ")
if start < 0:
    print(f"cut_chain: no instance {register} in {arguments.netlist}")
    sys.exit(1)
end = text.index(";", start)
instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    print(f"cut_chain: {register} has {count} SCD pins")
    sys.exit(1)
open(arguments.output, "w").write(text[:start] + instance + text[end:])
print(f"cut_chain: chain {arguments.chain} cut at position {arguments.position} ({register}) in {arguments.output}")
