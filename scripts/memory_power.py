#!/usr/bin/env python3
"""Memory power at the accesses"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.01
HEADER = ["window", "from_ns", "to_ns", "memory", "reads", "writes"]
READ_STATE = "A_MEN&!A_WEN&A_REN"
WRITE_STATE = "A_MEN&A_WEN&!A_REN"


class MemoryPowerError(Exception):
    pass


def say(message):
    print(f"memory-power: {message}", flush=True)


# Access table

def make_table(log_path):
    """Rows of the access table from the log of make idle-window."""
    text = Path(log_path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^FAIL", text, re.M):
        raise MemoryPowerError(f"{log_path}: the workload run did not pass")

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise MemoryPowerError(f"{log_path}: no line with {what}")
        return match

    run_end = float(find(r"^idle-window: period .* run ends at ([\d.]+) ns$", "the end of the run")[1])
    idle = find(r"^idle-window: idle window before the ring update from_ns = ([\d.]+), to_ns = ([\d.]+)", "the idle window")
    frame = find(r"^idle-window: frame window from_ns = ([\d.]+), to_ns = ([\d.]+) \(edges (\d+) to (\d+)\)",
                 "the frame window")
    last_access = int(find(r"^idle-window: last memory access at edge (\d+)$", "the last memory access")[1])

    # Read the counts of each phase
    counts = defaultdict(lambda: [0, 0])
    order = []
    for line in text.splitlines():
        if not line.startswith("idle-window: accesses "):
            continue
        match = re.fullmatch(r"idle-window: accesses (\w+) (\S+) reads (\d+) writes (\d+)", line)
        if not match:
            raise MemoryPowerError(f"{log_path}: cannot parse '{line}'")
        phase, memory = match[1], match[2]
        if memory not in order:
            order.append(memory)
        counts[phase, memory][0] += int(match[3])
        counts[phase, memory][1] += int(match[4])
    phases = sorted({phase for phase, _ in counts})
    if not order or not any(phase.startswith("frame") for phase in phases):
        raise MemoryPowerError(f"{log_path}: no memory accesses of the frames")

    # Frame phases run on to the end of the run, so every access of theirs must lie within the frame window.
    if last_access > int(frame[4]):
        raise MemoryPowerError(f"{log_path}: a memory access at edge {last_access} lies after the frame window")

    windows = [("workload", 0.0, run_end, phases),
               ("frame", float(frame[1]), float(frame[2]), [phase for phase in phases if phase.startswith("frame")]),
               ("idle", float(idle[1]), float(idle[2]), ["idle"])]
    rows = []
    for name, start, end, members in windows:
        for memory in order:
            reads = sum(counts[phase, memory][0] for phase in members)
            writes = sum(counts[phase, memory][1] for phase in members)
            rows.append([name, f"{start:.3f}", f"{end:.3f}", memory, str(reads), str(writes)])
    return rows


def read_table(path):
    """{window: (from_ns, to_ns, {memory: (reads, writes)})} from the committed access table."""
    windows = {}
    with open(path) as table:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(table, 1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != HEADER:
        raise MemoryPowerError(f"{path}: the header is not {' '.join(HEADER)}")
    for number, line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            window, start, end, memory, reads, writes = fields[0], float(fields[1]), float(fields[2]), fields[3], int(fields[4]), int(fields[5])
            if reads < 0 or writes < 0 or end <= start:
                raise ValueError
        except ValueError:
            raise MemoryPowerError(f"{path}:{number}: cannot parse line") from None
        entry = windows.setdefault(window, (start, end, {}))
        if (entry[0], entry[1]) != (start, end) or memory in entry[2]:
            raise MemoryPowerError(f"{path}:{number}: {window} has another span or {memory} twice")
        entry[2][memory] = (reads, writes)
    if not windows:
        raise MemoryPowerError(f"{path} has no rows")
    return windows


# Sign-off configuration and run

def read_configuration(path, seen=()):
    """The [power] settings of a configuration and its includes, with the file that sets macro_mw."""
    path = Path(path)
    if path in seen or not path.is_file():
        raise MemoryPowerError(f"{path} is missing or includes itself")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise MemoryPowerError(f"{path}: {error}") from None
    power = dict(config.get("power", {}))
    found = {"from_ns": power.get("from_ns"), "to_ns": power.get("to_ns"), "macro_mw": power.get("macro_mw", {}),
             "macro_file": path if "macro_mw" in power else None}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if "$" in other:
            raise MemoryPowerError(f"{path}: cannot follow the include {other}")
        inner = read_configuration(other, seen + (path,))
        for key in ("from_ns", "to_ns", "macro_file"):
            found[key] = found[key] if found[key] is not None else inner[key]
        found["macro_mw"] = inner["macro_mw"] | found["macro_mw"]
    return found


def read_run(folder):
    """Window length, corner, macro power and the memories' own rows of a sign-off run."""
    folder = Path(folder)
    report_path, table_path = folder / "report.json", folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            raise MemoryPowerError(f"{path} is missing")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power", {})
    if power.get("status") not in ("pass", "open"):
        raise MemoryPowerError(f"{report_path}: the power check did not pass")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    corner = re.search(r"\bcorner (\S+)", total)
    figures = report.get("figures", {})
    if not corner or "workload_ns" not in figures or "macro_power_mw" not in figures:
        raise MemoryPowerError(f"{report_path}: no corner, workload_ns or macro_power_mw")

    # Read the memories' rows, which hold the command's own figure without macro_mw
    memories = {}
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise MemoryPowerError(f"{table_path}: unexpected header")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise MemoryPowerError(f"{table_path}:{number}: cannot parse line")
            if fields[1].startswith("RM_IHPSG13_"):
                try:
                    milliwatts = float(fields[column]) * 1e3
                except ValueError:
                    raise MemoryPowerError(f"{table_path}:{number}: cannot parse line") from None
                memories[fields[0]] = (fields[1], milliwatts)
    if not memories:
        raise MemoryPowerError(f"{table_path} has no memory")
    return {"name": report.get("name", folder.name), "corner": corner[1], "length_ns": figures["workload_ns"],
            "macro_mw": figures["macro_power_mw"], "memories": memories}


# Liberty energies

def energies(liberty_dir, cell, corner):
    """Read and write energy in pJ of a clock edge of A_CLK, from the cell's Liberty at the corner."""
    path = Path(liberty_dir) / f"{cell}_{corner}.lib"
    if not path.is_file():
        raise MemoryPowerError(f"{path} is missing")
    text = path.read_text()

    # Take the energy unit from the capacitance and voltage units
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(m?V)"', text)
    if not capacitance or not voltage:
        raise MemoryPowerError(f"{path}: no capacitance or voltage unit")
    farads = float(capacitance[1]) * (1e-12 if capacitance[2].lower() == "pf" else 1e-15)
    volts = float(voltage[1]) * (1e-3 if voltage[2] == "mV" else 1.0)
    picojoules = farads * volts ** 2 / 1e-12

    # Find the A_CLK pin group and its internal power states
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise MemoryPowerError(f"{path}: no pin A_CLK")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    states = {}
    for match in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?\w*"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)',
                             text[start.end():end]):
        states[match[1].replace(" ", "")] = float(match[2]) * picojoules
    if READ_STATE not in states or WRITE_STATE not in states:
        raise MemoryPowerError(f"{path}: no A_CLK energy for a read or a write")
    return states[READ_STATE], states[WRITE_STATE]


# Sum check

def check(arguments):
    windows = read_table(arguments.accesses)
    config = read_configuration(arguments.configuration)
    run = read_run(arguments.run)

    # Find the window of the configuration
    if config["from_ns"] is None and config["to_ns"] is None:
        name = "workload"
    else:
        name = next((window for window, (start, end, _) in windows.items()
                     if abs(start - (config["from_ns"] or 0.0)) < 0.05 and config["to_ns"] is not None
                     and abs(end - config["to_ns"]) < 0.05), None)
    if name not in windows:
        raise MemoryPowerError(f"{arguments.configuration}: its window is not in {arguments.accesses}")
    start, end, accesses = windows[name]
    if abs(run["length_ns"] - (end - start)) > 0.5:
        raise MemoryPowerError(f"{arguments.run} counts {run['length_ns']} ns, and the window {name} is {end - start:.1f} ns")
    say(f"{run['name']}: window {name}, {start:.1f} to {end:.1f} ns, corner {run['corner']}, configuration {arguments.configuration}")

    # Match every memory of the layout to a row of the table
    rows = []
    for instance, (cell, own) in sorted(run["memories"].items()):
        memory = [memory for memory in accesses if instance.startswith(memory + ".")]
        if len(memory) != 1:
            raise MemoryPowerError(f"{instance} has no row of its own in the window {name} of {arguments.accesses}")
        rows.append((memory[0], instance, cell, own, *accesses[memory[0]]))
    if len(rows) != len(accesses):
        raise MemoryPowerError(f"{arguments.run} has {len(rows)} memories, and the table {len(accesses)}")
    for cell in config["macro_mw"]:
        if cell not in {row[2] for row in rows}:
            raise MemoryPowerError(f"{arguments.configuration}: macro_mw names {cell}, which is no memory of the layout")

    # The configuration must hold the values that the run added to its memories.
    added = sum(config["macro_mw"].get(cell, 0.0) for _, _, cell, *_ in rows)
    if abs(sum(row[3] for row in rows) + added - run["macro_mw"]) > 1e-3:
        raise MemoryPowerError(f"{arguments.run}: macro_power_mw is {run['macro_mw']:.4f}, and its memories with the "
                               f"macro_mw of {arguments.configuration} add up to {sum(row[3] for row in rows) + added:.4f}")

    # Count each memory at its accesses
    cells = defaultdict(list)
    print(f"{'memory':<32}{'reads':>7}{'writes':>7}{'accesses mW':>13}{'own mW':>9}{'added mW':>10}{'counted mW':>12}")
    for memory, instance, cell, own, reads, writes in rows:
        read_pj, write_pj = energies(arguments.liberty_dir, cell, run["corner"])
        access = (reads * read_pj + writes * write_pj) / (end - start)
        counted = own + config["macro_mw"].get(cell, 0.0)
        cells[cell].append((access, own, counted))
        print(f"{memory:<32}{reads:>7}{writes:>7}{access:>13.4f}{own:>9.4f}{counted - own:>10.4f}{counted:>12.4f}")

    # Judge each kind of memory and the sum of all
    failed = []
    judged = [(f"{len(entries)} x {cell}", entries) for cell, entries in sorted(cells.items())]
    judged.append((f"all {len(rows)} memories", [entry for entries in cells.values() for entry in entries]))
    for label, entries in judged:
        access, counted = sum(entry[0] for entry in entries), sum(entry[2] for entry in entries)
        if access <= 0:
            raise MemoryPowerError(f"no memory access in the window {name}, so there is no sum to check")
        share = counted / access - 1
        say(f"{label}: counted {counted:.3f} mW, accesses {access:.3f} mW ({share:+.2%})")
        if not math.isfinite(share) or abs(share) > TOLERANCE:
            failed.append(f"{label} counted {counted:.3f} mW against {access:.3f} mW at the accesses ({share:+.1%})")

    # Print the values to set for this run
    where = config["macro_file"] or arguments.configuration
    say(f"values for [power] of {where}, the accesses less the command's own figure in this run:")
    for cell, entries in sorted(cells.items()):
        value = sum(entry[0] - entry[1] for entry in entries) / len(entries)
        print(f"macro_mw.{cell} = {value:.4f}" if value > 0 else f"# {cell}: own figure at or above its accesses, set none")

    if failed:
        print(f"FAIL memory-power: {run['name']}: " + "; ".join(failed))
        return 1
    access, counted = (sum(entry[index] for entries in cells.values() for entry in entries) for index in (0, 2))
    print(f"PASS memory-power: {run['name']}: the {len(rows)} memories count {counted:.3f} mW, their accesses "
          f"{access:.3f} mW, each kind within {TOLERANCE:.0%}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--accesses", default="signoff/memory_accesses.tsv", help="committed access table")
    parser.add_argument("--liberty-dir", help="folder of the kit's memory Liberty files")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the access table from the log of make idle-window")
    table.add_argument("log")
    summed = commands.add_parser("check", help="hold a run's memory power to the access table")
    summed.add_argument("configuration")
    summed.add_argument("run", help="folder of signoff run --out")
    arguments = parser.parse_args()

    try:
        if arguments.command == "table":
            rows = make_table(arguments.log)
            print("# Generated by scripts/memory_power.py from the log of make idle-window; do not edit.")
            print("# Clock edges with each memory's enable high in the testbench's workload run, by its write input,")
            print("# in each power window of the sign-off configurations.")
            print("\t".join(HEADER))
            for row in rows:
                print("\t".join(row))
            return 0
        if not arguments.liberty_dir:
            raise MemoryPowerError("check needs --liberty-dir")
        return check(arguments)
    except (MemoryPowerError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL memory-power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
