#!/usr/bin/env python3
"""Macro input reset check"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECKED_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
MACRO_PATTERN = re.compile(r"RM_IHPSG13_\w+")
KIT_CELL_PATTERN = re.compile(r"sg13g2_\w+")

SYNC_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$mem", "$mem_v2"}
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def log(message):
    print(f"check_macro_resets: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def read_file_list(path):
    files = []
    base = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        for line in handle:
            entry = line.split("//")[0].split("#")[0].strip()
            if not entry:
                continue
            if entry.startswith("-") or entry.startswith("+"):
                fail(f"{path}: option lines are not supported: {entry}")
            if not os.path.exists(entry) and os.path.exists(os.path.join(base, entry)):
                entry = os.path.join(base, entry)
            files.append(entry)
    return files


def kit_libraries(sources):
    """Liberty views of the kit macros and cells named in the sources."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    text = ""
    for path in sources:
        with open(path, errors="replace") as handle:
            text += handle.read()
    libraries = []
    for macro in sorted(set(MACRO_PATTERN.findall(text))):
        found = glob.glob(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_*.lib"))
        if not found:
            fail(f"no liberty view of {macro} in the kit")
        libraries.append(sorted(found)[0])
    if KIT_CELL_PATTERN.search(text):
        cell_library = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
        if not os.path.exists(cell_library):
            fail(f"missing {cell_library}")
        libraries.append(cell_library)
    return libraries


def elaborate(sources, top, parameters, netlist, work):
    """Flatten the design with Yosys and return its JSON netlist."""
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys not found")
    json_path = os.path.join(work, "design.json")
    commands = [f"read_liberty -lib {library}" for library in kit_libraries(sources)]
    if netlist:
        commands += [f"read_verilog {path}" for path in sources]
    else:
        options = " ".join(f"-G {parameter}" for parameter in parameters)
        commands.append(f"read_slang --ignore-assertions --top {top} {options} " + " ".join(sources))
    commands += [f"hierarchy -top {top}", "proc", "flatten", "opt_clean", f"write_json {json_path}"]
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log_path = os.path.join(work, "yosys.log")
    with open(log_path, "w") as handle:
        result = subprocess.run([yosys, "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.exists(json_path):
        with open(log_path) as handle:
            sys.stdout.write(handle.read()[-3000:])
        fail(f"elaboration failed (exit {result.returncode})")
    with open(json_path) as handle:
        return json.load(handle)


def bit_names(module):
    """Readable net name for each bit, preferring names without a '$'."""
    names = {}
    for name, net in module.get("netnames", {}).items():
        hidden = name.startswith("$") or net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    return {bit: label for bit, (hidden, label) in names.items()}


def classify(cell_type, cell):
    """Return 'async', 'sync', 'latch', 'macro' or 'logic'."""
    if cell_type in ASYNC_REGISTERS:
        return "async"
    if cell_type in SYNC_REGISTERS:
        return "sync"
    if cell_type in LATCHES:
        return "latch"
    if MACRO_PATTERN.fullmatch(cell_type):
        return "macro"
    if KIT_CELL_PATTERN.fullmatch(cell_type):
        pins = cell["connections"]
        for pin in ("RESET_B", "SET_B"):
            if pin in pins and any(bit != "1" for bit in pins[pin]):
                return "async"
        if re.match(r"sg13g2_(s?dl|dllr)", cell_type):
            return "latch"
        if "CLK" in pins and not re.match(r"sg13g2_(slgcp|lgcp)", cell_type):
            return "sync"
        return "logic"
    if cell_type.startswith("$"):
        return "logic"
    return "unknown"


def main():
    parser = argparse.ArgumentParser(
        description="Fail if a register with an asynchronous clear or set drives a macro's A_MEN, A_WEN, A_REN, "
        "A_ADDR, A_DIN or A_BM, where a reset edge inside the setup and hold window can corrupt the stored word, "
        "or if any register clocked from the given clock has an asynchronous clear or set, which would move "
        "those registers' inputs between clock edges.")
    parser.add_argument("--top", default="illiniza")
    parser.add_argument("--clock", default="clk", help="clock input whose registers must all reset synchronously")
    parser.add_argument("-f", dest="file_list", help="file list, one path a line (default rtl/files.f)")
    parser.add_argument("-G", dest="parameters", action="append", default=[], help="top parameter, NAME=VALUE")
    parser.add_argument("--netlist", action="store_true", help="read the sources as a gate netlist")
    parser.add_argument("--keep", help="folder to keep the elaborated netlist in")
    parser.add_argument("sources", nargs="*")
    arguments = parser.parse_args()

    sources = list(arguments.sources)
    if arguments.file_list or not sources:
        file_list = arguments.file_list or "rtl/files.f"
        if not os.path.exists(file_list):
            fail(f"missing file list {file_list}")
        sources = read_file_list(file_list) + sources
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail("missing sources: " + " ".join(missing))
    log(f"reading {len(sources)} files, top {arguments.top}")

    # Elaborate and flatten
    if arguments.keep:
        os.makedirs(arguments.keep, exist_ok=True)
        design = elaborate(sources, arguments.top, arguments.parameters, arguments.netlist, arguments.keep)
    else:
        with tempfile.TemporaryDirectory() as work:
            design = elaborate(sources, arguments.top, arguments.parameters, arguments.netlist, work)
    module = design["modules"].get(arguments.top)
    if module is None:
        fail(f"top {arguments.top} not in the elaborated design")
    cells = module.get("cells", {})
    names = bit_names(module)

    # Map each bit to the cell output that drives it
    drivers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = (cell_name, pin)
    top_inputs = set()
    for port in module.get("ports", {}).values():
        if port["direction"] == "input":
            top_inputs.update(bit for bit in port["bits"] if not isinstance(bit, str))

    macros = sorted(name for name, cell in cells.items() if classify(cell["type"], cell) == "macro")
    if not macros:
        fail("no macro instance found")
    log(f"{len(macros)} macros")

    violations = []
    problems = []
    for macro in macros:
        cell = cells[macro]
        registers = {}
        for pin in CHECKED_PINS:
            if pin not in cell["connections"]:
                problems.append(f"{macro}: pin {pin} not connected")
                continue

            # Walk the combinational fan-in back to registers
            pending = [bit for bit in cell["connections"][pin] if not isinstance(bit, str)]
            visited = set()
            while pending:
                bit = pending.pop()
                if bit in visited:
                    continue
                visited.add(bit)
                if bit in top_inputs:
                    continue
                if bit not in drivers:
                    problems.append(f"{macro}.{pin}: undriven net {names.get(bit, bit)}")
                    continue
                driver_name, _ = drivers[bit]
                driver = cells[driver_name]
                kind = classify(driver["type"], driver)
                if kind in ("sync", "async", "latch"):
                    label = names.get(bit, driver_name)
                    registers[label] = kind
                    if kind != "sync":
                        violations.append(f"{macro}.{pin} <- {label} ({driver['type']}, {'asynchronous clear or set' if kind == 'async' else 'latch'})")
                elif kind == "macro":
                    problems.append(f"{macro}.{pin}: driven straight from macro {driver_name}")
                elif kind == "unknown":
                    problems.append(f"{macro}.{pin}: cell {driver_name} of unknown type {driver['type']}")
                else:
                    directions = driver.get("port_directions", {})
                    for driver_pin, bits in driver["connections"].items():
                        if directions.get(driver_pin) == "input":
                            pending.extend(b for b in bits if not isinstance(b, str))
        synchronous = sum(1 for kind in registers.values() if kind == "sync")
        log(f"{macro}: {len(registers)} register bits in the fan-in, {synchronous} with synchronous or no reset")

    # Trace each register's clock back to a top input through clock gates and buffers
    clock_pins = ("CLK", "CLK_B", "GATE_N")

    def clock_sources(bits):
        sources = set()
        pending = [bit for bit in bits if not isinstance(bit, str)]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in top_inputs:
                sources.add(names.get(bit, str(bit)))
                continue
            if bit not in drivers:
                sources.add("undriven")
                continue
            driver = cells[drivers[bit][0]]
            directions = driver.get("port_directions", {})
            inputs = [pin for pin in driver["connections"] if directions.get(pin) == "input"]
            followed = [pin for pin in inputs if pin in clock_pins] or inputs
            for pin in followed:
                pending.extend(b for b in driver["connections"][pin] if not isinstance(b, str))
        return sources

    # Require a synchronous reset on every register of the clock
    clock_registers = 0
    for cell_name, cell in cells.items():
        kind = classify(cell["type"], cell)
        if kind not in ("sync", "async", "latch"):
            continue
        connections = cell["connections"]
        clock_bits = connections.get("CLK", connections.get("C", connections.get("EN", [])))
        sources = clock_sources(clock_bits)
        if arguments.clock not in sources:
            continue
        clock_registers += 1
        if kind != "sync":
            label = cell_name
            for pin in ("Q", "Q_N"):
                if pin in connections:
                    label = names.get(connections[pin][0], cell_name)
                    break
            violations.append(f"{arguments.clock} register {label} ({cell['type']}, "
                              f"{'asynchronous clear or set' if kind == 'async' else 'latch'})")
    if clock_registers == 0:
        problems.append(f"no register is clocked from {arguments.clock}")
    log(f"{clock_registers} registers clocked from {arguments.clock}")

    for problem in problems:
        log(f"cannot judge {problem}")
    for violation in violations:
        log(f"violation {violation}")
    if problems or violations:
        fail(f"{len(violations)} violations, {len(problems)} unjudged pins")
    log(f"PASS: no macro control, address or data pin is driven from an asynchronously reset register, "
        f"and every {arguments.clock} register resets synchronously")


if __name__ == "__main__":
    main()
