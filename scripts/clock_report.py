#!/usr/bin/env python3
# Clock insertion delay and skew of a built tree

import argparse
import os
import shlex
import statistics
import subprocess
import sys

# Skew limits among the registers of one clock, in ns
# clk: the sign-off holds port registers within 300 ps of the mean arrival, and a wider spread inside the
# core eats into the 0.25 ns setup uncertainty of the 8.5 ns period.
# ring_clk: 2 % of its 50 ns period, the share that the sign-off allows port registers, well inside its
# 1.0 ns uncertainty.
SKEW_LIMITS = {"clk": 0.300, "ring_clk": 1.000}

# The kit's extraction rules are nominal. The sign-off times the slow corner with 1.12 times their
# capacitance and the fast corner with 0.88 times it.
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="database or DEF with a built clock tree")
parser.add_argument("--revision", required=True)
parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB",
                    help="a corner and its Liberty files")
parser.add_argument("--run", required=True, help="command that runs an OpenROAD Tcl script")
parser.add_argument("--sdc", required=True)
parser.add_argument("--rc", required=True)
parser.add_argument("--parasitics", choices=["extracted", "placement"], required=True,
                    help="extract the routed wires or estimate them from placement")
parser.add_argument("--rcx-rules", help="extraction rules, needed for extracted parasitics")
parser.add_argument("--out-dir", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"clock-report: {message}")
    print(f"FAIL clock-report {arguments.revision}")
    sys.exit(1)


if not os.path.exists(arguments.layout):
    fail(f"{arguments.layout} is missing")
if arguments.parasitics == "extracted" and not (arguments.rcx_rules and os.path.exists(arguments.rcx_rules)):
    fail(f"extraction rules {arguments.rcx_rules} are missing")
os.makedirs(arguments.out_dir, exist_ok=True)

# Collect arrivals at each corner
corners = {}
parasitics = set()
for corner_spec in arguments.corner:
    corner, _, libs = corner_spec.partition("=")
    if corner not in CAPACITANCE_SCALE:
        fail(f"corner {corner} has no capacitance scale")
    arrivals_file = os.path.join(arguments.out_dir, f"arrivals_{arguments.revision}_{corner}.txt")
    log_file = os.path.join(arguments.out_dir, f"arrivals_{arguments.revision}_{corner}.log")
    environment = dict(os.environ, LAYOUT=arguments.layout, CORNER=corner, CORNER_LIBS=" ".join(libs.split(",")),
                       SDC=arguments.sdc, RC_TCL=arguments.rc, OUT=arrivals_file,
                       PARASITICS=arguments.parasitics, RCX_RULES=arguments.rcx_rules or "",
                       CAPACITANCE_SCALE=str(CAPACITANCE_SCALE.get(corner, "")))
    if os.path.exists(arrivals_file):
        os.remove(arrivals_file)
    print(f"clock-report: timing {arguments.layout} at the {corner} corner")
    with open(log_file, "w") as log:
        status = subprocess.call(shlex.split(arguments.run) + ["scripts/clock_arrivals.tcl"], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(arrivals_file):
        fail(f"the timing run at {corner} ended with {status}; log {log_file}")
    registers = {}
    drivers = {}
    memories = {}
    gates = []
    corner_parasitics = None
    for number, line in enumerate(open(arrivals_file), 1):
        if line.startswith("# parasitics "):
            corner_parasitics = line[len("# parasitics "):].strip()
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        expected = {"register": 5, "gate": 6}.get(fields[0] if fields else "", 4)
        if len(fields) != expected:
            fail(f"{arrivals_file}:{number}: cannot parse '{line.strip()}'")
        kind, clock, name, arrival = fields[0], fields[1], fields[2], float(fields[3])
        if kind == "register":
            registers.setdefault(clock, []).append(arrival)
            drivers.setdefault(clock, []).append((arrival, name, fields[4]))
        elif kind == "gate":
            below = None if fields[5] == "none" else float(fields[5])
            gates.append((arrival, name, int(fields[4]), below))
        elif kind in ("memory", "launch", "capture"):
            memories.setdefault(name, {}).setdefault(kind, []).append(arrival)
        else:
            fail(f"{arrivals_file}:{number}: unknown kind {kind}")
    if corner_parasitics is None:
        fail(f"{arrivals_file} does not say which parasitics it used")
    if arguments.parasitics == "extracted" and not corner_parasitics.startswith("extracted"):
        fail(f"{arrivals_file} was timed with parasitics {corner_parasitics}")
    parasitics.add(f"{corner}: {corner_parasitics}")
    for clock in SKEW_LIMITS:
        if not registers.get(clock):
            fail(f"no register clock pins of {clock} at {corner}")
    corners[corner] = (registers, memories, drivers, gates)

# Tabulate the registers of each clock
lines = []
failures = []
lines.append(f"Clock arrivals of {arguments.layout} (ns), late, with the SDC's derates")
lines.append("Parasitics: " + "; ".join(sorted(parasitics)))
lines.append("")
lines.append(f"{'clock':<10}{'corner':<8}{'registers':>10}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}{'limit':>8}  result")
for clock in SKEW_LIMITS:
    for corner, (registers, *_) in corners.items():
        values = registers[clock]
        skew = max(values) - min(values)
        result = "ok" if skew <= SKEW_LIMITS[clock] else "OVER"
        if result != "ok":
            failures.append(f"{clock} at {corner}: skew {skew:.3f} ns over {SKEW_LIMITS[clock]:.3f} ns")
        lines.append(f"{clock:<10}{corner:<8}{len(values):>10}{min(values):>8.3f}{statistics.mean(values):>8.3f}"
                     f"{max(values):>8.3f}{skew:>8.3f}{SKEW_LIMITS[clock]:>8.3f}  {result}")

# Tabulate each memory against its registers
# A positive lead means that the memory's clock pin fires before its registers' mean.
lines.append("")
lines.append(f"{'memory':<40}{'corner':<8}{'A_CLK':>8}{'launch':>8}{'lead':>8}{'capture':>8}{'lead':>8}")
for corner, (_, memories, *_) in corners.items():
    for name, arrivals in sorted(memories.items()):
        if "memory" not in arrivals or "launch" not in arrivals or "capture" not in arrivals:
            fail(f"{name} at {corner} lacks its clock pin, launch or capture registers")
        clock_pin = arrivals["memory"][0]
        launch = statistics.mean(arrivals["launch"])
        capture = statistics.mean(arrivals["capture"])
        lines.append(f"{name:<40}{corner:<8}{clock_pin:>8.3f}{launch:>8.3f}{launch - clock_pin:>8.3f}"
                     f"{capture:>8.3f}{capture - clock_pin:>8.3f}")

# Tabulate the clock gates apart from the registers
# A root gate drives registers or buffers to them; a bank gate of the vector file hangs below a root gate.
lines.append("")
lines.append(f"{'clock gates':<14}{'corner':<8}{'gates':>6}{'min':>8}{'mean':>8}{'max':>8}")
for corner, (_, _, _, gates) in corners.items():
    if gates:
        arrivals = [gate[0] for gate in gates]
        lines.append(f"{'clk':<14}{corner:<8}{len(gates):>6}{min(arrivals):>8.3f}{statistics.mean(arrivals):>8.3f}"
                     f"{max(arrivals):>8.3f}")
for corner, (_, _, _, gates) in corners.items():
    roots = [gate for gate in gates if "_group[" not in gate[1]]
    if not roots:
        continue
    lines.append("")
    lines.append(f"root clock gates at {corner}: the gate's clock pin and the registers below it")
    lines.append(f"{'CLK':>8}{'registers':>10}{'mean':>8}  gate")
    for arrival, name, count, below in sorted(roots, key=lambda gate: gate[1]):
        mean = f"{below:>8.3f}" if below is not None else f"{'-':>8}"
        lines.append(f"{arrival:>8.3f}{count:>10}{mean}  {name}")

# List the earliest and latest registers of each clock at its widest corner, with their leaf drivers
for clock in SKEW_LIMITS:
    corner = max(corners, key=lambda name: max(corners[name][0][clock]) - min(corners[name][0][clock]))
    ordered = sorted(corners[corner][2][clock])
    lines.append("")
    lines.append(f"{clock} at {corner}: earliest and latest registers")
    lines.append(f"{'arrival':>8}  {'register clock pin':<56}leaf driver")
    shown = ordered if len(ordered) <= 10 else ordered[:5] + ordered[-5:]
    for arrival, name, driver in shown:
        lines.append(f"{arrival:>8.3f}  {name:<56}{driver}")
    leaves = {}
    for arrival, _, driver in ordered:
        leaves.setdefault(driver, []).append(arrival)
    by_mean = sorted(leaves.items(), key=lambda item: statistics.mean(item[1]))
    lines.append(f"{clock} at {corner}: {len(leaves)} leaf drivers, earliest and latest by mean arrival")
    lines.append(f"{'mean':>8}{'min':>8}{'max':>8}{'sinks':>7}  leaf driver")
    shown = by_mean if len(by_mean) <= 6 else by_mean[:3] + by_mean[-3:]
    for driver, values in shown:
        lines.append(f"{statistics.mean(values):>8.3f}{min(values):>8.3f}{max(values):>8.3f}{len(values):>7}  {driver}")

report = "\n".join(lines) + "\n"
report_file = os.path.join(arguments.out_dir, f"clock_{arguments.revision}.txt")
open(report_file, "w").write(report)
print(report, end="")
print(f"clock-report: table written to {report_file}")
for failure in failures:
    print(f"clock-report: {failure}")
if failures:
    print(f"FAIL clock-report {arguments.revision}: {len(failures)} clock and corner pairs over their skew limit")
    sys.exit(1)
print(f"PASS clock-report {arguments.revision}: every clock within its skew limit at every corner")
