#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import collections
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain list: chain, position, register")
parser.add_argument("--simulator", required=True, help="simulator command that takes sources and plusargs")
parser.add_argument("--log", required=True)
parser.add_argument("sources", nargs="+", help="testbench and cell models")
arguments = parser.parse_args()


def fail(message):
    print(f"scan-sim: {message}")
    print("FAIL scan-sim")
    sys.exit(1)


# Read the chain list
chains = collections.defaultdict(dict)
try:
    lines = open(arguments.chains).read().splitlines()
except OSError as error:
    fail(f"cannot read the chain list: {error}")
registers = set()
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"{arguments.chains}:{number}: cannot parse '{line}'")
    chain, position, register = int(fields[0]), int(fields[1]), fields[2]
    if position in chains[chain]:
        fail(f"{arguments.chains}:{number}: chain {chain} position {position} listed twice")
    if register in registers:
        fail(f"{arguments.chains}:{number}: {register} listed twice")
    chains[chain][position] = register
    registers.add(register)

# Check that eight chains run from position 0 without gaps
if sorted(chains) != list(range(8)):
    fail(f"expected chains 0 to 7, the list has {sorted(chains)}")
lengths = {}
for chain, positions in sorted(chains.items()):
    if sorted(positions) != list(range(len(positions))):
        fail(f"chain {chain} has gaps in its positions")
    lengths[chain] = len(positions)
print("scan-sim: chain lengths " + ", ".join(f"{chain}: {length}" for chain, length in lengths.items()))

# Check that the list holds every scan flip-flop of the netlist
try:
    netlist = open(arguments.netlist).read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
instances = re.findall(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", netlist, re.MULTILINE)
names = {name.lstrip("\\") for _, name in instances}
if not instances:
    fail(f"no scan flip-flop in {arguments.netlist}")

# Leave out the spare flip-flops, which are on no chain
spares = {name for name in names if name.startswith("spare_")}
names -= spares
if spares:
    print(f"scan-sim: skipped {len(spares)} spare flip-flops named spare_*")
missing = registers - names
unlisted = names - registers
if missing:
    fail(f"{len(missing)} listed registers are not in the netlist, such as {sorted(missing)[0]}")
if unlisted:
    fail(f"{len(unlisted)} scan flip-flops of the netlist are in no chain, such as {sorted(unlisted)[0]}")
print(f"scan-sim: {len(names)} scan flip-flops in {arguments.netlist}, all in the chain list")

# Simulate
plusargs = [f"+length{chain}={length}" for chain, length in lengths.items()]
command = shlex.split(arguments.simulator) + arguments.sources + [arguments.netlist] + plusargs
print("scan-sim: " + " ".join(command))
verdict = None
with open(arguments.log, "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith("scan-sim:") or "error" in line.lower():
            print(line.rstrip())
        if line.startswith("PASS scan-sim") or line.startswith("FAIL scan-sim"):
            verdict = line.strip()
    status = process.wait()

if status != 0 or verdict is None or not verdict.startswith("PASS"):
    print(f"scan-sim: the simulation ended with {status}, verdict {verdict or 'missing'}; log {arguments.log}")
    print("FAIL scan-sim")
    sys.exit(1)
print(verdict)
