#!/usr/bin/env python3
"""Setup, hold and clock skew of a routed block with a bound on coupling"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import traceback

SKEW_LIMIT = 0.300
PREFIX = "crosstalk-bound"
ECO_NETS = ["u_state_unit.memory_enable", "eco_memory_enable_inverted", "eco_memory_enable_buffered",
            "eco_state_gate_enable"]
ECO_PIN = "u_state_unit.u_clock_gate.u_cell/GATE"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", required=True, help="the configuration that names the pending rows")
parser.add_argument("--layout", required=True, help="the routed database with its fill")
parser.add_argument("--signoff", required=True, help="a sign-off run of the layout, for its parasitics")
parser.add_argument("--corner", action="append", required=True, metavar="NAME:SPEF=LIB,LIB",
                    help="a corner, the name of its SPEF in the sign-off's parasitics, and its Liberty files")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
parser.add_argument("--rcx-rules", required=True)
parser.add_argument("--run", required=True, help="command that runs a layout Tcl script")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--out-dir", required=True)
arguments = parser.parse_args()
config = arguments.config


def log(message):
    print(f"{PREFIX}: {message}", flush=True)


def fail(message):
    print(f"FAIL {PREFIX} {config}: {message}", flush=True)
    sys.exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL {PREFIX} {config}: the check stopped on {kind.__name__}: {value}", flush=True)


sys.excepthook = crashed


def plain(name):
    return name.replace("\\", "")


for path in (arguments.layout, arguments.rcx_rules, arguments.pending):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(arguments.out_dir, exist_ok=True)

# Read the pending rows of this check
# Every row must be a key, two spaces and a reason. Rows of other checks are left to them, but a row of this
# check must be colon-free, since the sign-off's own keys use colons.
pending = {}
for number, line in enumerate(open(arguments.pending), 1):
    if not line.strip() or line.startswith("#"):
        continue
    row = re.fullmatch(r"(\S+)  (\S.*)", line.rstrip("\n"))
    if not row:
        fail(f"{arguments.pending}:{number}: cannot parse '{line.strip()}'")
    key = row.group(1)
    if not key.startswith(PREFIX + "/"):
        continue
    if ":" in key or not re.fullmatch(rf"{PREFIX}/[\w.-]+/(setup|hold|skew)/[\w-]+/[\w-]+", key):
        fail(f"{arguments.pending}:{number}: '{key}' is not a key of the form {PREFIX}/CONFIG/FIGURE/CORNER/MODE")
    if key.split("/")[1] == config:
        pending[key] = row.group(2)
log(f"{len(pending)} pending rows of {config} in {arguments.pending}")


def run_layout(script, environment, log_file):
    with open(log_file, "w") as handle:
        return subprocess.call(shlex.split(arguments.run) + [script], env=dict(os.environ, **environment),
                               stdout=handle, stderr=subprocess.STDOUT)


# Extract the layout with its fill and without it, and take each net's ratio as the fill bound does
prefix = os.path.join(arguments.out_dir, config)
log_file = f"{prefix}_extract.log"
log(f"extracting {arguments.layout} with and without its fill")
status = run_layout("scripts/fill_extract.tcl", {"LAYOUT": arguments.layout, "RCX_RULES": arguments.rcx_rules,
                                                 "OUT": prefix}, log_file)
if status != 0:
    fail(f"the extraction ended with {status}; log {log_file}")


def net_totals(path):
    names = {}
    totals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = plain(fields[1])
        elif fields and fields[0] == "*D_NET":
            totals[names.get(fields[1], plain(fields[1]))] = float(fields[2])
    if not totals:
        fail(f"no nets in {path}")
    return totals


with_fill = net_totals(f"{prefix}_with_fill.spef")
without_fill = net_totals(f"{prefix}_without_fill.spef")
if set(with_fill) != set(without_fill):
    fail("the two extractions hold different nets")
ratios = {net: with_fill[net] / without_fill[net] for net in with_fill if without_fill[net] > 0}
ordered = sorted(ratios.values())
log(f"{len(ratios)} nets, fill share per net median +{100 * (ordered[len(ordered) // 2] - 1):.2f} %, "
    f"most +{100 * (ordered[-1] - 1):.1f} %")
os.remove(f"{prefix}_with_fill.spef")
os.remove(f"{prefix}_without_fill.spef")


# Read a sign-off SPEF's names, the owner of each pin and port node, and each net's couplings
# The extraction lists every coupling capacitor in the sections of both its nets, with the same value, and
# the timer counts a capacitor only in the section that lists it, as ground on that section's net. Each net
# therefore sees each of its couplings once, and a coupling is scaled for its victim in the victim's section.
class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.owners = {}
        self.couplings = {}
        self.unit = None
        net = None
        section = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                self.unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif len(fields) == 2 and section is None and fields[0].startswith("*") and fields[0][1:].isdigit():
                self.names[fields[0]] = plain(fields[1])
            elif fields[0] == "*D_NET":
                net = fields[1]
                section = fields[0]
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*CONN" and fields[0] in ("*P", "*I"):
                self.owners[fields[1]] = net
        if self.unit is None:
            fail(f"{path} has no C_UNIT")

    def owner(self, node):
        return self.owners.get(node, node.split(":")[0])

    def name(self, net):
        return self.names.get(net, plain(net))


def overlap(victim, aggressor, periods):
    """Whether an aggressor's window can meet one of the victim's edges, modulo the clock's period."""
    if not victim or aggressor is None:
        return True
    for clock, _, low, high in victim:
        for other, _, start, end in aggressor:
            if other != clock or clock not in periods:
                return True
            period = periods[clock]
            if high - low >= period or end - start >= period:
                return True
            turns = math.floor((start - low) / period)
            start -= turns * period
            end -= turns * period
            if start <= high or end - period >= low:
                return True
    return False


def bound_spef(spef, windows, constants, clock_nets, periods, early_path, late_path):
    """Write the early and late copies of a sign-off SPEF, and count the couplings changed."""
    counts = {"data": 0, "clock doubled": 0, "clock kept": 0, "quiet": 0}
    doubled = set()
    section = None
    victim = None

    def flush(header, body, early_total, late_total, early, late):
        if header is None:
            return
        early.write(f"*D_NET {header} {early_total:.6g}\n")
        late.write(f"*D_NET {header} {late_total:.6g}\n")
        for text_early, text_late in body:
            early.write(text_early)
            late.write(text_late)

    spef.couplings = {}
    with open(spef.path) as read, open(early_path, "w") as early, open(late_path, "w") as late:
        header = None
        body = []
        totals = [0.0, 0.0]
        for number, line in enumerate(read, 1):
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                flush(header, body, *totals, early, late)
                header = fields[1]
                body = []
                totals = [0.0, 0.0]
                victim = spef.name(fields[1])
                if victim not in ratios and float(fields[2]) > 0:
                    fail(f"{spef.path}:{number}: net {victim} is not in the layout's extraction")
                ratio = ratios.get(victim, 1.0)
                is_clock = victim in clock_nets
                section = "*D_NET"
                continue
            if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields and fields[0] == "*END":
                section = None
            elif section == "*CAP" and fields:
                value = float(fields[-1])
                if len(fields) == 3:
                    scale_early, scale_late = 1.0, ratio
                elif len(fields) == 4:
                    own = spef.owner(fields[1]) == header
                    if not own and spef.owner(fields[2]) != header:
                        fail(f"{spef.path}:{number}: neither node of '{line.strip()}' is on its net")
                    aggressor = spef.name(spef.owner(fields[2] if own else fields[1]))
                    if value > 0:
                        found = spef.couplings.setdefault(victim, {})
                        found[aggressor] = found.get(aggressor, 0.0) + value * spef.unit
                    if aggressor in constants:
                        factor = 1.0
                        counts["quiet"] += value > 0
                    elif not is_clock:
                        factor = 2.0
                        counts["data"] += value > 0
                    elif overlap(windows.get(victim), windows.get(aggressor), periods):
                        factor = 2.0
                        counts["clock doubled"] += value > 0
                        doubled.add((victim, aggressor))
                    else:
                        factor = 1.0
                        counts["clock kept"] += value > 0
                    scale_early, scale_late = (0.0 if factor == 2.0 else 1.0), factor * ratio
                else:
                    fail(f"{spef.path}:{number}: cannot parse the capacitor '{line.strip()}'")
                totals[0] += value * scale_early
                totals[1] += value * scale_late
                stem = " ".join(fields[:-1])
                body.append((f"{stem} {value * scale_early:.6g}\n", f"{stem} {value * scale_late:.6g}\n"))
                continue
            if header is None:
                early.write(line)
                late.write(line)
            else:
                body.append((line, line))
        flush(header, body, *totals, early, late)
    return counts, doubled


def read_timing(path):
    """The figures, windows and clock nets of one timing run."""
    found = {"windows": {}, "constants": set(), "clock_nets": {}, "registers": {}, "periods": {},
             "misses": [], "eco_end": [], "eco_branch": [], "clock_paths": [], "tree_pins": {}}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind in ("setup", "hold") and len(fields) == 3:
                found[kind] = float(fields[2])
            elif kind == "crpr" and len(fields) == 4:
                found["crpr"] = fields[2] == "1" and fields[3] == "on_chip_variation"
            elif kind == "clock" and len(fields) == 3:
                found["periods"][fields[1]] = float(fields[2])
            elif kind in ("eco_end", "eco_branch") and len(fields) == 3:
                found[f"{kind}_slack"] = float(fields[2])
            elif kind in ("eco_end_pin", "eco_branch_pin") and len(fields) == 3:
                found[kind[:-4]].append((fields[1], plain(fields[2])))
            elif kind in ("miss_max", "miss_min") and len(fields) >= 3:
                found["misses"].append(("setup" if kind == "miss_max" else "hold", fields[1], float(fields[2]),
                                        [plain(net) for net in fields[3:]]))
            elif kind == "window" and len(fields) == 7:
                low, high, slew = map(float, fields[4:])
                found["windows"].setdefault(plain(fields[1]), []).append((fields[2], fields[3], low, high, slew))
            elif kind == "constant" and len(fields) == 2:
                found["constants"].add(plain(fields[1]))
            elif kind == "clock_net" and len(fields) == 3:
                found["clock_nets"][plain(fields[1])] = float(fields[2])
            elif kind == "clock_path" and len(fields) >= 3:
                found["clock_paths"].append(fields[1:])
            elif kind == "tree_pin" and len(fields) == 4:
                found["tree_pins"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "register" and len(fields) == 5:
                found["registers"][fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    for key in ("setup", "hold", "crpr", "eco_end_slack"):
        if key not in found:
            fail(f"{path} has no {key.replace('_', ' ')}")
    if not found["crpr"]:
        fail(f"{path}: the timer ran without common path pessimism removal")
    clk_registers = sum(kind == "clk" for kind, _, _ in found["registers"].values())
    if clk_registers == 0:
        fail(f"{path} has no clk registers")
    if len(found["clock_paths"]) != clk_registers:
        fail(f"{path} has {len(found['clock_paths'])} clock paths for {clk_registers} clk registers")
    return found


def time_run(name, environment):
    out = os.path.join(arguments.out_dir, f"{name}.txt")
    log_file = os.path.join(arguments.out_dir, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    status = run_layout("scripts/crosstalk_timing.tcl", dict(environment, OUT=out), log_file)
    if status != 0 or not os.path.isfile(out):
        fail(f"the timing run ended with {status}; log {log_file}")
    return read_timing(out)


def common_skew(found):
    """The largest clk register pair's late against early arrival, less their common path's own difference."""
    children = {}
    for points in found["clock_paths"]:
        for parent, child in zip(points, points[1:]):
            children.setdefault(parent, set()).add(child)
    roots = {points[0] for points in found["clock_paths"]}
    if len(roots) != 1:
        fail(f"the clk registers' clock paths start at {len(roots)} pins")
    arrivals = found["tree_pins"]
    extremes = {}
    worst = 0.0
    order = []
    stack = list(roots)
    while stack:
        point = stack.pop()
        order.append(point)
        stack.extend(children.get(point, ()))
    for point in reversed(order):
        below = [extremes[child] for child in children.get(point, ())]
        if not below:
            extremes[point] = arrivals[point]
            continue
        extremes[point] = (max(late for late, _ in below), min(early for _, early in below))
        common = arrivals[point][0] - arrivals[point][1]
        for index, (late, _) in enumerate(below):
            for other, (_, early) in enumerate(below):
                if index != other:
                    worst = max(worst, late - early - common)
    return worst


def widen(entries, extra=0.0, before=()):
    """Each clock edge's window widened by the transition, joined with the window it had before."""
    hulls = {}
    for clock, edge, low, high in before:
        hulls[(clock, edge)] = (low, high)
    for clock, edge, low, high, slew in entries:
        low, high = low - max(slew, extra), high + max(slew, extra)
        if (clock, edge) in hulls:
            low, high = min(low, hulls[(clock, edge)][0]), max(high, hulls[(clock, edge)][1])
        hulls[(clock, edge)] = (low, high)
    return [(clock, edge, low, high) for (clock, edge), (low, high) in hulls.items()]


# Time each corner and mode on the sign-off's parasitics, then on the early and late copies
# The bound moves the arrivals, so each bounded run's windows are added to those before, and the copies are
# written again until no further clock coupling meets its edge.
results = {}
for corner_spec in arguments.corner:
    name_spef, _, libraries = corner_spec.partition("=")
    corner, _, spef_name = name_spef.partition(":")
    spef_path = os.path.join(arguments.signoff, "parasitics", f"{spef_name}.spef")
    if not os.path.isfile(spef_path):
        fail(f"{spef_path} is missing; run the sign-off's timing on this layout first")
    spef = Spef(spef_path)
    log(f"{spef_path}: {len(spef.names)} names, capacitance unit {spef.unit:g} fF")
    for mode_spec in arguments.mode:
        mode, _, sdc = mode_spec.partition("=")
        environment = {"LAYOUT": arguments.layout, "CORNER_LIBS": " ".join(libraries.split(",")), "SDC": sdc,
                       "CORNER": corner, "MODE": mode}
        name = f"{config}_{corner}_{mode}"
        log(f"timing {config} at {corner} in {mode} mode on the sign-off's parasitics, with switching windows")
        base = time_run(f"{name}_signoff", dict(environment, SPEF=spef_path, WINDOWS="1"))
        clock_nets = base["clock_nets"]
        windows = {net: widen(entries, clock_nets.get(net, 0.0)) for net, entries in base["windows"].items()}
        missing = [net for net in ECO_NETS if net not in windows]
        if missing:
            fail(f"the ECO's nets {', '.join(missing)} have no switching window at {corner} in {mode} mode")
        early_path = os.path.join(arguments.out_dir, f"{name}_early.spef")
        late_path = os.path.join(arguments.out_dir, f"{name}_late.spef")
        settled = None
        for attempt in range(1, 7):
            counts, doubled = bound_spef(spef, windows, base["constants"], clock_nets, base["periods"], early_path,
                                         late_path)
            log(f"couplings: {counts['data']} on data nets at 2 late and 0 early, {counts['clock doubled']} on "
                f"clock nets within their edges likewise, {counts['clock kept']} on clock nets kept, "
                f"{counts['quiet']} to quiet nets kept; {len(clock_nets)} clock nets, {len(base['constants'])} "
                "quiet nets")
            if doubled == settled:
                break
            if attempt == 6:
                fail(f"the clock nets' couplings within their edges still grow after five bounded runs at {corner} "
                     f"in {mode} mode")
            log(f"timing {config} at {corner} in {mode} mode on the bounded parasitics, run {attempt}")
            bound = time_run(f"{name}_bound", dict(environment, SPEF_EARLY=early_path, SPEF_LATE=late_path,
                                                   WINDOWS="1"))
            settled = doubled
            for net, entries in bound["windows"].items():
                windows[net] = widen(entries, bound["clock_nets"].get(net, 0.0), windows.get(net, ()))
        log(f"the windows settled after {attempt - 1} bounded runs")
        os.remove(early_path)
        os.remove(late_path)
        results[(corner, mode)] = (base, bound, windows, spef)

# Bound each figure
# Setup and hold come from the bounded run as they stand. The skew runs from the earliest clk register on
# the early parasitics to the latest on the late ones, without derates, and is judged so. The same spread
# with each pair's common clock path taken off is shown beside it, since one edge on a shared net cannot be
# both late and early.
rows = []
misses = {}
for (corner, mode), (base, bound, windows, spef) in results.items():
    base_clk = [late for kind, late, _ in base["registers"].values() if kind == "clk"]
    skew_base = max(base_clk) - min(base_clk)
    late_clk = {pin: late for pin, (kind, late, _) in bound["registers"].items() if kind == "clk"}
    early_clk = {pin: early for pin, (kind, _, early) in bound["registers"].items() if kind == "clk"}
    latest = max(late_clk, key=late_clk.get)
    earliest = min(early_clk, key=early_clk.get)
    skew_bound = late_clk[latest] - early_clk[earliest]
    rows.append((corner, mode, base["setup"], bound["setup"], base["hold"], bound["hold"], skew_base, skew_bound,
                 common_skew(bound),
                 base["eco_end_slack"], bound["eco_end_slack"], base.get("eco_branch_slack", math.nan),
                 bound.get("eco_branch_slack", math.nan)))
    if bound["setup"] < 0:
        misses[f"setup/{corner}/{mode}"] = (f"setup {bound['setup']:.3f} ns", "setup", corner, mode)
    if bound["hold"] < 0:
        misses[f"hold/{corner}/{mode}"] = (f"hold {bound['hold']:.3f} ns", "hold", corner, mode)
    if skew_bound > SKEW_LIMIT:
        misses[f"skew/{corner}/{mode}"] = (f"clk skew {skew_bound:.3f} ns over {SKEW_LIMIT:.3f} ns, from {earliest} "
                                           f"to {latest}", "skew", corner, mode)

lines = [
    f"Timing of {arguments.layout} on the sign-off's parasitics and under the crosstalk bound (ns)",
    "",
    f"{'corner':<8}{'mode':<7}{'setup':>8}{'bound':>8}{'hold':>8}{'bound':>8}{'skew':>8}{'bound':>8}{'common':>8}"
    f"{'gate':>8}{'bound':>8}{'branch':>8}{'bound':>8}",
]
for row in rows:
    lines.append(f"{row[0]:<8}{row[1]:<7}" + "".join(f"{value:>8.3f}" for value in row[2:]))
lines.append("")
lines.append("setup and hold: worst slack; skew: spread of the clk registers' clock arrival "
             f"(limit {SKEW_LIMIT:.3f} ns); common: the bound less each pair's common path;")
lines.append(f"gate: worst setup slack at {ECO_PIN}; branch: the same through the ECO's branch "
             f"({' -> '.join(ECO_NETS)})")
lines.append("Every run is timed with on-chip variation and with the timer's common path pessimism removal on. "
             "Data nets' couplings count twice late and not at all early, clock nets' couplings so only where "
             "the aggressor's switching window meets the clock's edge on the net, and every net carries its fill "
             "share late.")
base = next(iter(results.values()))[0]
branch_nets = [net for _, net in base["eco_branch"]]
absent = [net for net in ECO_NETS if net not in branch_nets]
if absent:
    fail(f"the path through the ECO's branch misses {', '.join(absent)}")
gate_nets = []
for _, net in reversed(base["eco_end"]):
    if net not in gate_nets and net not in base["clock_nets"]:
        gate_nets.append(net)
lines.append(f"worst path to the gate: {' -> '.join(gate_nets)}")
report = "\n".join(lines) + "\n"
report_file = os.path.join(arguments.out_dir, f"crosstalk_{config}.txt")
open(report_file, "w").write(report)
print(report, end="")
log(f"table written to {report_file}")


# List each miss on a signal path with the couplings of its nets
def show(net, windows, quiet):
    if net in quiet:
        return "quiet"
    if net not in windows:
        return "none"
    return ", ".join(f"{clock} {edge} {low:.2f}..{high:.2f}" for clock, edge, low, high in windows[net])


# List each miss on a signal path with the couplings of its nets
# The log shows the three worst paths of each miss and the five most coupled nets of each, and the file
# lists every failing path that the timer gave, with every coupled net.
miss_file = os.path.join(arguments.out_dir, f"crosstalk_{config}_misses.txt")
with open(miss_file, "w") as listing:
    listing.write(f"Failing paths of {config} under the crosstalk bound, with each net's three largest couplings\n")
    for key, (text, figure, corner, mode) in sorted(misses.items()):
        log(f"miss {key}: {text}")
        listing.write(f"\n{key}: {text}\n")
        if figure == "skew":
            continue
        base, bound, windows, spef = results[(corner, mode)]
        paths = [miss for miss in bound["misses"] if miss[0] == figure]
        if figure == "setup" and bound["eco_end_slack"] < 0:
            eco_nets = []
            for _, net in reversed(bound["eco_end"]):
                if net not in eco_nets:
                    eco_nets.append(net)
            paths.insert(0, (figure, ECO_PIN, bound["eco_end_slack"], eco_nets))
        for count, (_, endpoint, slack, nets) in enumerate(paths):
            if count < 3:
                log(f"  path to {endpoint}, slack {slack:.3f} ns")
            listing.write(f"  path to {endpoint}, slack {slack:.3f} ns\n")
            victims = []
            for victim in nets:
                found = spef.couplings.get(victim, {})
                worst = sorted(((value, aggressor) for aggressor, value in found.items() if value > 0), reverse=True)
                if worst:
                    victims.append((sum(value for value, _ in worst), victim, worst[:3]))
            for rank, (total, victim, worst) in enumerate(sorted(victims, reverse=True)):
                text = (f"victim {victim} ({total:.2f} fF coupled, window {show(victim, windows, base['constants'])}): "
                        + "; ".join(f"aggressor {aggressor} {value:.2f} fF, window "
                                    f"{show(aggressor, windows, base['constants'])}" for value, aggressor in worst))
                if count < 3 and rank < 5:
                    log(f"    {text}")
                listing.write(f"    {text}\n")
log(f"failing paths written to {miss_file}")

# Judge the misses against the pending rows of this configuration
unlisted = [key for key in misses if f"{PREFIX}/{config}/{key}" not in pending]
stale = [key for key in pending if key.split("/", 2)[2] not in misses]
for key in stale:
    log(f"pending row {key} stands, but nothing misses under it")
if unlisted or stale:
    parts = []
    if unlisted:
        parts.append(f"{len(unlisted)} figures miss without a pending row ({', '.join(sorted(unlisted))})")
    if stale:
        parts.append(f"{len(stale)} pending rows have no miss")
    fail("; ".join(parts))
if misses:
    print(f"OPEN {PREFIX} {config}: {len(misses)} figures miss, each with its pending row")
else:
    print(f"PASS {PREFIX} {config}: setup, hold and clk skew hold under the crosstalk bound at every corner and mode")
