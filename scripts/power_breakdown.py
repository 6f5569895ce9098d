#!/usr/bin/env python3
"""Power by unit and by kind"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_state_unit", "u_hidden_transfer", "u_hidden_memory",
         "u_weight_loader", "u_sequencer", "u_result_output", "u_gather_crossbar", "u_vector_file",
         "u_config_receiver", "u_config_ring", "u_feature_input", "u_reset_sync"]
CLOCK_TREE = "clock tree"
FILL = "fill"
ANTENNA = "antenna"
GLUE = "top-level glue"
OTHER_UNITS = [CLOCK_TREE, GLUE, ANTENNA, FILL]

KINDS = ["registers", "clock tree buffers", "memories", "clock gates", "other logic", "antenna diodes", "fill"]
MEMORY_CELL = re.compile(r"RM_IHPSG13_\w+$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER_CELL = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dllrq?|dlhq|dlhrq?)_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
ANTENNA_CELL = re.compile(r"sg13g2_antennanp$")
LOGIC_CELL = re.compile(r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|buf|dlygate4sd[123]|ebufn|einvn|inv|mux[24]"
                        r"|nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2)_\d+$|sg13g2_tie(lo|hi)$")

# Instances that the layout tool added or that synthesis left without a hierarchical name
CLOCK_NAME = re.compile(r"clkbuf_\w+$|\w+_clock_lead_buffer$")
FILL_NAME = re.compile(r"FILLER_\w+$")
ANTENNA_NAME = re.compile(r"ANTENNA_\d+$|memory_diode_\d+$")
FLAT_NAME = re.compile(r"_\d+_$|(rebuffer|hold|fanout|load_slew|max_cap|input|output)\d+$")

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class BreakdownError(Exception):
    pass


def read_instances(path):
    """Rows of instances.tsv as (instance, cell, total watts)."""
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise BreakdownError(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = float(fields[total_column])
                if not math.isfinite(watts):
                    raise ValueError
                rows.append((fields[0], fields[1], watts))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse line: {line.rstrip()!r}") from None
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


def cell_kind(instance, cell):
    """Kind of an instance, from its cell and, for the clock tree, its name."""
    if MEMORY_CELL.match(cell):
        return "memories"
    if GATE_CELL.match(cell):
        return "clock gates"
    if REGISTER_CELL.match(cell):
        return "registers"
    if FILL_CELL.match(cell):
        return "fill"
    if ANTENNA_CELL.match(cell):
        return "antenna diodes"
    if CLOCK_NAME.match(instance):
        if not BUFFER_CELL.match(cell):
            raise BreakdownError(f"clock tree instance {instance} is a {cell}, not a buffer or inverter")
        return "clock tree buffers"
    if LOGIC_CELL.match(cell):
        return "other logic"
    raise BreakdownError(f"unknown cell kind {cell} (instance {instance})")


def named_unit(instance):
    """Unit given by the name alone, or None for a flat name that needs the netlist."""
    if CLOCK_NAME.match(instance):
        return CLOCK_TREE
    if FILL_NAME.match(instance):
        return FILL
    if ANTENNA_NAME.match(instance):
        return ANTENNA
    if FLAT_NAME.match(instance):
        return None
    top = instance.split(".")[0]
    if top in UNITS and "." in instance:
        return top
    raise BreakdownError(f"cannot tell the unit of instance {instance}")


def read_lef_outputs(paths):
    """Output pins of every cell in the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        if not Path(path).is_file():
            raise BreakdownError(f"{path} is missing")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


DEF_CACHE = {}


def read_def(path):
    """Cells and nets of a DEF: {instance: cell} and a list of [(instance or None for a port, pin)]."""
    if not Path(path).is_file():
        raise BreakdownError(f"{path} is missing")
    cells = {}
    nets = []
    section = None
    statement = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            else:
                continue
            if ";" not in line:
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                parts = text.split()
                cells[parts[1].replace("\\", "")] = parts[2]
            else:
                head = text.split("+", 1)[0]
                nets.append([(None if name == "PIN" else name.replace("\\", ""), pin)
                             for name, pin in connection.findall(head)])
    if not cells or not nets:
        raise BreakdownError(f"{path}: no COMPONENTS or NETS read")
    return cells, nets


def cone_units(rows, def_path, lef_paths):
    """Unit of each flat instance, from the units of the named instances in its fan-out cone."""
    if def_path not in DEF_CACHE:
        DEF_CACHE[def_path] = read_def(def_path)
    cells, nets = DEF_CACHE[def_path]
    outputs = read_lef_outputs(lef_paths)
    for instance, cell, _ in rows:
        if cells.get(instance) != cell:
            raise BreakdownError(f"{instance} ({cell}) is not in {def_path} as that cell")

    # Follow each driver's net to the inputs it feeds
    loads = defaultdict(list)
    for net in nets:
        drivers = []
        for instance, pin in net:
            if instance is None:
                continue
            cell = cells.get(instance)
            if cell is None:
                raise BreakdownError(f"{def_path}: net pin on unknown instance {instance}")
            if re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, OUTPUT_PINS):
                drivers.append(instance)
        for driver in drivers:
            loads[driver].extend(instance if instance is not None else "PIN" for instance, _ in net
                                 if instance != driver)

    known = {instance: named_unit(instance) for instance, _, _ in rows}
    cones = {}

    # Collect the named instances that each flat instance reaches
    def reach(start):
        stack = [(start, iter(loads.get(start, ())))]
        visiting = {start}
        found = defaultdict(set)
        while stack:
            instance, pending = stack[-1]
            load = next(pending, None)
            if load is None:
                stack.pop()
                continue
            if load == "PIN":
                found[GLUE].add(instance)
            elif known.get(load) is not None:
                found[known[load]].add(load)
            elif load in cones:
                for unit, members in cones[load].items():
                    found[unit].update(members)
            elif load not in visiting and load in known:
                visiting.add(load)
                stack.append((load, iter(loads.get(load, ()))))
        return found

    units = {}
    several = 0
    for instance, unit in known.items():
        if unit is not None:
            continue
        found = reach(instance)
        cones[instance] = found
        design_units = [name for name in found if name in UNITS]
        if len(design_units) == 1 and GLUE not in found:
            units[instance] = design_units[0]
        elif not design_units and CLOCK_TREE in found:
            units[instance] = CLOCK_TREE
        else:
            units[instance] = GLUE
            several += len(design_units) > 1
    return units, several


def breakdown(tsv, def_path, lef_paths, tolerance_mw):
    rows = read_instances(tsv)
    report_path = tsv.parent.parent / "report.json"
    if not report_path.is_file():
        raise BreakdownError(f"{report_path} is missing")
    figures = json.load(open(report_path)).get("figures", {})
    if "power_mw" not in figures:
        raise BreakdownError(f"{report_path} has no power_mw")

    # Classify every row before the netlist is read
    kinds = [cell_kind(instance, cell) for instance, cell, _ in rows]
    for instance, _, _ in rows:
        named_unit(instance)
    print(f"power-breakdown: {tsv}: {len(rows)} instances, reading {def_path}")
    flat_units, several = cone_units(rows, def_path, lef_paths)

    by_unit = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    for (instance, cell, watts), kind in zip(rows, kinds):
        unit = named_unit(instance) or flat_units[instance]
        by_unit[unit][0] += 1
        by_unit[unit][1] += watts * 1e3
        by_kind[kind][0] += 1
        by_kind[kind][1] += watts * 1e3
    total_mw = sum(watts for _, _, watts in rows) * 1e3

    window = ""
    if "workload_ns" in figures:
        window = f", over {figures['workload_ns']:.1f} ns"
    print(f"power-breakdown: {tsv}: power_mw {figures['power_mw']:.3f} in the report{window}")
    print(f"power-breakdown: {several} flat instances reach several units and count as {GLUE}")
    for title, table, order in (("unit", by_unit, UNITS + OTHER_UNITS), ("kind", by_kind, KINDS)):
        print(f"  {title:<20} {'instances':>10} {'mW':>9} {'share':>7}")
        for name in order:
            count, power = table.get(name, (0, 0.0))
            print(f"  {name:<20} {count:>10} {power:>9.3f} {100 * power / total_mw:>6.1f}%")
        print(f"  {'total':<20} {len(rows):>10} {total_mw:>9.3f}")

    difference = total_mw - figures["power_mw"]
    if abs(difference) > tolerance_mw:
        raise BreakdownError(f"{tsv}: the instances sum to {total_mw:.3f} mW, the report gives "
                             f"{figures['power_mw']:.3f} mW")
    print(f"power-breakdown: {tsv}: the instances sum to {total_mw:.3f} mW, the report's {figures['power_mw']:.3f} mW "
          f"within {tolerance_mw} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the runs measured")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the output pins")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    arguments = parser.parse_args()
    failed = 0
    for table in arguments.tables:
        try:
            breakdown(table, arguments.def_path, arguments.lef, arguments.tolerance_mw)
        except BreakdownError as error:
            print(f"FAIL power-breakdown: {error}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS power-breakdown: {len(arguments.tables)} tables add up to their reports")


if __name__ == "__main__":
    main()
