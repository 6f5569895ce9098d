#!/usr/bin/env python3
"""Setup, hold and clock skew of a routed block with the capacitance that its metal fill adds"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SKEW_LIMIT = 0.300
SIGNAL_LAYERS = range(1, 6)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--revision", required=True)
parser.add_argument("--layout", required=True, help="the routed database with its fill")
parser.add_argument("--signoff", required=True, help="a sign-off run of the layout, for its parasitics")
parser.add_argument("--corner", action="append", required=True, metavar="NAME:SPEF=LIB,LIB",
                    help="a corner, the name of its SPEF in the sign-off's parasitics, and its Liberty files")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
parser.add_argument("--rcx-rules", required=True)
parser.add_argument("--fill-rules", required=True)
parser.add_argument("--run", required=True, help="command that runs a layout Tcl script")
parser.add_argument("--out-dir", required=True)
parser.add_argument("--config", help="configuration name of the layout, for the pending rows")
parser.add_argument("--pending", help="pending list whose fill-bound/CONFIG/FIGURE rows may hold a miss open")
arguments = parser.parse_args()
if arguments.pending and not arguments.config:
    parser.error("--pending needs --config")


def log(message):
    print(f"fill-timing: {message}", flush=True)


def fail(message):
    print(f"FAIL fill-timing {arguments.revision}: {message}", flush=True)
    sys.exit(1)


for path in (arguments.layout, arguments.rcx_rules, arguments.fill_rules):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(arguments.out_dir, exist_ok=True)

# Find the closest spacing that fill keeps to a signal wire
fill_rules = json.load(open(arguments.fill_rules))
spacing = min(rules["non-opc"]["space_to_non_fill"] for name, rules in fill_rules["layers"].items()
              if re.fullmatch(r"Metal\d", name) and "non-opc" in rules)
log(f"fill keeps {spacing} um from other shapes on Metal1 to Metal5 ({os.path.basename(arguments.fill_rules)})")

# Read the extraction rules' tables of capacitance against the spacing to a wire on the same layer
# Each row gives the spacing, the coupling to each neighbour and the rest of the wire's capacitance, per um.
tables = {}
table = None
for line in open(arguments.rcx_rules):
    heading = re.match(r"Metal (\d+) (OVER|UNDER) (\d+)(?: UNDER (\d+))?\s*$", line)
    if heading:
        table = (int(heading.group(1)), line.strip())
        tables[table] = []
        continue
    if line.startswith("END DIST"):
        table = None
        continue
    fields = line.split()
    if table and len(fields) == 4 and re.fullmatch(r"[\d.]+", fields[0]):
        distance, coupling, rest, _ = map(float, fields)
        tables[table].append((distance, 2 * coupling + rest))

# Find the most that a neighbour at the fill's spacing adds to a wire whose nearest neighbour lies as far as
# the tables reach, in any context above and below, as a check on the extraction below
rules_ratio = 0.0
for layer in SIGNAL_LAYERS:
    worst = (0.0, "")
    for (number, heading), rows in tables.items():
        capacitances = [capacitance for distance, capacitance in rows if number == layer and distance >= spacing]
        if len(capacitances) >= 2:
            worst = max(worst, (max(capacitances) / min(capacitances), heading))
    if not worst[1]:
        fail(f"the extraction rules have no table for Metal{layer} at {spacing} um or more")
    log(f"Metal{layer}: a neighbour at the fill's spacing adds up to {100 * (worst[0] - 1):.1f} % ({worst[1]})")
    rules_ratio = max(rules_ratio, worst[0])


def read_spef(path):
    """Each net's name and total capacitance."""
    names = {}
    totals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
        elif fields and fields[0] == "*D_NET":
            totals[names.get(fields[1], fields[1])] = float(fields[2])
    if not totals:
        fail(f"no nets in {path}")
    return totals


# Extract the layout with its fill and without it, and take each net's ratio
# The layout tool's extraction takes fill as grounded metal beside, above and below each wire, which
# counts more capacitance than the floating fill that is made.
prefix = os.path.join(arguments.out_dir, arguments.revision)
environment = dict(os.environ, LAYOUT=arguments.layout, RCX_RULES=arguments.rcx_rules, OUT=prefix)
log_file = f"{prefix}_extract.log"
log(f"extracting {arguments.layout} with and without its fill")
with open(log_file, "w") as handle:
    status = subprocess.call(shlex.split(arguments.run) + ["scripts/fill_extract.tcl"], env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)
if status != 0:
    fail(f"the extraction ended with {status}; log {log_file}")
with_fill = read_spef(f"{prefix}_with_fill.spef")
without_fill = read_spef(f"{prefix}_without_fill.spef")
if set(with_fill) != set(without_fill):
    fail("the two extractions hold different nets")
ratios = {net: with_fill[net] / without_fill[net] for net in with_fill if without_fill[net] > 0}
ordered = sorted(ratios.values())
worst_net = max(ratios, key=ratios.get)
log(f"{len(ratios)} nets, capacitance with fill {sum(with_fill.values()):.1f} pF against "
    f"{sum(without_fill.values()):.1f} pF without; per net median +{100 * (ordered[len(ordered) // 2] - 1):.2f} %, "
    f"most +{100 * (ratios[worst_net] - 1):.1f} % ({worst_net})")
over = [net for net, ratio in ratios.items() if ratio > rules_ratio]
if over:
    log(f"note: {len(over)} nets gain more than a neighbour at the fill's spacing adds by the rules, first {over[0]}")
os.remove(f"{prefix}_with_fill.spef")
os.remove(f"{prefix}_without_fill.spef")


def scale_spef(source, target):
    """Scale each net's capacitances in the sign-off's SPEF by that net's ratio."""
    names = {}
    factor = 1.0
    section = None
    nets = 0
    with open(source) as read, open(target, "w") as write:
        for number, line in enumerate(read, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields and fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                if net not in ratios and float(fields[2]) > 0:
                    fail(f"{source}:{number}: net {net} is not in the layout's extraction")
                factor = ratios.get(net, 1.0)
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
            elif fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    fail(f"{source}:{number}: cannot parse the capacitor '{line.strip()}'")
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            write.write(line)
    return nets


# Time each corner and mode on the sign-off's parasitics, and on a copy with each net's fill share added
results = {}
for corner_spec in arguments.corner:
    name_spef, _, libraries = corner_spec.partition("=")
    corner, _, spef_name = name_spef.partition(":")
    spef = os.path.join(arguments.signoff, "parasitics", f"{spef_name}.spef")
    if not os.path.isfile(spef):
        fail(f"{spef} is missing; run the sign-off's timing on this layout first")
    scaled = os.path.join(arguments.out_dir, f"{arguments.revision}_{corner}_fill.spef")
    log(f"{scale_spef(spef, scaled)} nets of {spef} raised by their fill share")
    for mode_spec in arguments.mode:
        mode, _, sdc = mode_spec.partition("=")
        figures = {}
        for which, parasitics in (("1", spef), ("fill", scaled)):
            name = f"{arguments.revision}_{corner}_{mode}_{which}"
            out = os.path.join(arguments.out_dir, f"{name}.txt")
            log_file = os.path.join(arguments.out_dir, f"{name}.log")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ, LAYOUT=arguments.layout, CORNER_LIBS=" ".join(libraries.split(",")), SDC=sdc,
                               SPEF=parasitics, CORNER=corner, MODE=mode, OUT=out)
            log(f"timing {arguments.revision} at {corner} in {mode} mode on {os.path.basename(parasitics)}")
            with open(log_file, "w") as handle:
                status = subprocess.call(shlex.split(arguments.run) + ["scripts/fill_timing.tcl"],
                                         env=environment, stdout=handle, stderr=subprocess.STDOUT)
            if status != 0 or not os.path.isfile(out):
                fail(f"the timing run ended with {status}; log {log_file}")
            found = {"arrivals": {}}
            for number, line in enumerate(open(out), 1):
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{out}:{number}: cannot parse '{line.strip()}'")
                kind, pin, value = fields[0], fields[1], float(fields[2])
                if kind in ("setup", "hold"):
                    found[kind] = value
                else:
                    found["arrivals"][pin] = (kind, value)
            if "setup" not in found or "hold" not in found:
                fail(f"{out} has no slack")
            if not any(kind == "clk" for kind, _ in found["arrivals"].values()):
                fail(f"{out} has no clk registers")
            figures[which] = found
        results[(corner, mode)] = figures
    os.remove(scaled)

# Bound each figure
# Every delay grows with capacitance, so each clock pin arrives between its arrival without fill and its
# arrival with the grounded fill. Setup is taken with the fill and loses the most that a capture clock can
# have gained by it, hold is taken without fill and loses the same, and the skew runs from the earliest
# register without fill to the latest with it.
rows = []
failures = []
for (corner, mode), figures in results.items():
    plain, filled = figures["1"], figures["fill"]
    shift = max(filled["arrivals"][pin][1] - value for pin, (_, value) in plain["arrivals"].items())
    setup = filled["setup"] - shift
    hold = plain["hold"] - shift
    clk_plain = [value for kind, value in plain["arrivals"].values() if kind == "clk"]
    clk_filled = [value for kind, value in filled["arrivals"].values() if kind == "clk"]
    skew_plain = max(clk_plain) - min(clk_plain)
    skew_filled = max(clk_filled) - min(clk_filled)
    skew = max(clk_filled) - min(clk_plain)
    rows.append((corner, mode, plain["setup"], setup, plain["hold"], hold, shift, skew_plain, skew_filled, skew))
    if setup < 0:
        failures.append((f"setup/{corner}/{mode}", f"setup at {corner} in {mode} mode: {setup:.3f} ns"))
    if hold < 0:
        failures.append((f"hold/{corner}/{mode}", f"hold at {corner} in {mode} mode: {hold:.3f} ns"))
    if mode == arguments.mode[0].partition("=")[0] and skew > SKEW_LIMIT:
        failures.append((f"clk_skew/{corner}", f"clk skew at {corner}: {skew:.3f} ns over {SKEW_LIMIT:.3f} ns"))

lines = [
    f"Timing of {arguments.layout} on the sign-off's parasitics, without fill and with each net's fill share (ns)",
    "",
    f"{'corner':<8}{'mode':<7}{'setup':>8}{'bound':>8}{'hold':>8}{'bound':>8}{'clock':>8}"
    f"{'skew':>8}{'filled':>8}{'bound':>8}",
]
for row in rows:
    lines.append(f"{row[0]:<8}{row[1]:<7}" + "".join(f"{value:>8.3f}" for value in row[2:]))
lines.append("")
lines.append("setup and hold: without fill and bounded; clock: the most that any clock pin arrives later with fill;")
lines.append(f"skew: clk registers without fill, with fill, and bounded (limit {SKEW_LIMIT:.3f} ns)")
report = "\n".join(lines) + "\n"
report_file = os.path.join(arguments.out_dir, f"fill_timing_{arguments.revision}.txt")
open(report_file, "w").write(report)
print(report, end="")
log(f"table written to {report_file}")
for _, failure in failures:
    log(failure)

# Hold a miss open only on a pending row of its own
# A row of this layout under which nothing misses is stale and fails too.
if arguments.pending:
    prefix = f"fill-bound/{arguments.config}/"
    rows = set()
    if not os.path.isfile(arguments.pending):
        fail(f"{arguments.pending} is missing")
    for number, line in enumerate(open(arguments.pending), 1):
        key = line.split(None, 1)[0] if line.strip() else ""
        if key.startswith(prefix):
            if len(line.split(None, 1)) < 2:
                fail(f"{arguments.pending}:{number}: the row {key} gives no reason")
            rows.add(key[len(prefix):])
    missed = {key for key, _ in failures}
    unlisted = sorted(missed - rows)
    stale = sorted(rows - missed)
    for key in stale:
        log(f"pending row {prefix}{key} holds nothing open")
    if unlisted or stale:
        fail(f"{len(unlisted)} figures miss their limit without a pending row, {len(stale)} pending rows are stale")
    if missed:
        print(f"OPEN fill-timing {arguments.revision}: {len(missed)} figures miss their limit, each on its pending row: "
              + ", ".join(prefix + key for key in sorted(missed)))
        sys.exit(0)
elif failures:
    fail(f"{len(failures)} figures miss their limit with the fill bound")
print(f"PASS fill-timing {arguments.revision}: setup, hold and clk skew hold with the fill bound at every corner")
