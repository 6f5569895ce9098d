#!/usr/bin/env python3
# Stitched netlist with a spare flip-flop

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=400)
parser.add_argument("--splice", action="store_true", help="put the spare into the chain ahead of the position")
arguments = parser.parse_args()


def fail(message):
    print(f"add_spare: {message}")
    sys.exit(1)


# Find the flip-flop at the position
register = None
for line in open(arguments.chains):
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(arguments.chain) and fields[1] == str(arguments.position):
        register = fields[2]
if register is None:
    fail(f"chain {arguments.chain} has no position {arguments.position}")
text = open(arguments.netlist).read()
start = text.find("\\" + register + " ")
if start < 0:
    start = text.find(" " + register + " ")
if start < 0:
    fail(f"no instance {register} in {arguments.netlist}")
end = text.index(";", start)
scan_input = re.findall(r"\.SCD\(([^)]*)\)", text[start:end])
if len(scan_input) != 1:
    fail(f"{register} has {len(scan_input)} SCD pins")

# Tie the spare as the spare step does, with its output open
source = scan_input[0] if arguments.splice else "1'b0"
spare = (
    f" sg13g2_sdfrbpq_1 spare_0_flop (.Q(spare_0_q),\n"
    f"    .CLK(1'b0),\n"
    f"    .RESET_B(1'b1),\n"
    f"    .SCD({source}),\n"
    f"    .D(1'b0),\n"
    f"    .SCE(1'b0));\n"
)

# Feed the register from the spare when spliced
instance = text[start:end]
if arguments.splice:
    instance = instance.replace(f".SCD({scan_input[0]})", ".SCD(spare_0_q)")
text = text[:start] + instance + text[end:]
if text.count("\nendmodule") != 1:
    fail(f"expected one module in {arguments.netlist}")
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire spare_0_q;" + text[first_wire:]
text = text.replace("\nendmodule", "\n" + spare + "endmodule")
open(arguments.output, "w").write(text)
where = f"ahead of chain {arguments.chain} position {arguments.position} ({register})" if arguments.splice else "on no chain"
print(f"add_spare: spare_0_flop {where} in {arguments.output}")
