#!/usr/bin/env python3
"""Scan chain rules of a stitched netlist"""

import argparse
import re
import sys

CHAINS = 8
RING_CHAIN = 7
RING_PREFIX = "u_config_ring."
FIRST_STAGES = ("sync_stage1", "reset_sync_stage1")
SPARE_PREFIX = "spare_"
CLOCKS = {"core": "clk", "ring": "ring_clk"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Cells that repair, hold fixing and the clock tree put into a link or a clock: master prefix, output, input, inverting
PASS_CELLS = (
    ("sg13g2_buf_", "X", "A", False),
    ("sg13g2_dlygate", "X", "A", False),
    ("sg13g2_inv_", "Y", "A", True),
    ("sg13g2_slgcp_", "GCLK", "CLK", False),
    ("sg13g2_lgcp_", "GCLK", "CLK", False),
)
MAX_HOPS = 1000


def log(message):
    print(f"check_chains: {message}", flush=True)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    """{chain: [register, ...]} in shift order from the chain list."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"check_chains: FAIL: {path}:{number}: cannot read '{line}'")
            chain, position, register = int(fields[0]), int(fields[1]), fields[2]
            chains.setdefault(chain, []).append((position, register))
    return {chain: [register for _, register in sorted(entries)] for chain, entries in chains.items()}


def read_netlist(path):
    """{instance: (master, {pin: net})} of every cell and {net: source} of the assigns."""
    cells = {}
    assigns = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict((pin, unescape(net.strip())) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[unescape(match.group(2))] = (match.group(1), pins)
    for target, source in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        assigns[unescape(target)] = unescape(source)

    # Every cell and assign must have been read
    cell_lines = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", text, re.M))
    assign_lines = len(re.findall(r"^\s*assign\b", text, re.M))
    if cell_lines != len(cells) or assign_lines != len(assigns):
        sys.exit(f"check_chains: FAIL: {path}: read {len(cells)} of {cell_lines} cells and {len(assigns)} of {assign_lines} assigns")
    return cells, assigns


class Netlist:
    """Drivers of the nets, to follow a link or a clock back through buffers, inverters and clock gates."""

    def __init__(self, cells, assigns):
        self.cells = cells
        self.assigns = assigns
        self.drivers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """The net and polarity that reach net through assigns and pass cells."""
        inverted = False
        for _ in range(MAX_HOPS):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return net, inverted
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            step = [cell for cell in PASS_CELLS if master.startswith(cell[0]) and pin == cell[1]]
            if not step or pins.get(step[0][2]) is None:
                return net, inverted
            net = pins[step[0][2]]
            inverted ^= step[0][3]
        sys.exit(f"check_chains: FAIL: no source within {MAX_HOPS} cells behind {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list: chain, position, register")
    parser.add_argument("--netlist", required=True, help="netlist written after stitching, or a final netlist")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    cells, assigns = read_netlist(arguments.netlist)
    netlist = Netlist(cells, assigns)
    flops = {name: pins for name, (master, pins) in cells.items() if master.startswith("sg13g2_sdf")}
    log(f"{sum(len(c) for c in chains.values())} registers in {len(chains)} chains, {len(flops)} scan flip-flops in the netlist")

    # Leave the spare flip-flops out, since they belong to no chain
    spares = sorted(name for name in flops if name.startswith(SPARE_PREFIX))
    for name in spares:
        del flops[name]
    log(f"skipped {len(spares)} spare flip-flops named {SPARE_PREFIX}*")
    failures = []

    # Check the chain count and that every flip-flop is in one chain
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    listed = [register for registers in chains.values() for register in registers]
    if len(listed) != len(set(listed)):
        failures.append("a register stands in more than one place")
    missing = set(flops) - set(listed)
    unknown = set(listed) - set(flops)
    if missing:
        failures.append(f"{len(missing)} scan flip-flops in no chain, first {sorted(missing)[0]}")
    if unknown:
        failures.append(f"{len(unknown)} listed registers not in the netlist, first {sorted(unknown)[0]}")

    for chain, registers in sorted(chains.items()):
        # Check the clock domain of every register
        ring = chain == RING_CHAIN
        domain_clock = CLOCKS["ring" if ring else "core"]
        for register in registers:
            pin = flops.get(register, {}).get("CLK")
            clock = netlist.source(pin)[0] if pin else ""
            if register.startswith(RING_PREFIX) != ring or clock != domain_clock:
                failures.append(f"chain {chain}: {register} on {clock or 'no clock'} crosses a clock domain")
                break

        # Check the links from scan_in through every register to scan_out
        expected = f"scan_in[{chain}]"
        for register in registers:
            pins = flops.get(register)
            if pins is None:
                break
            source, inverted = netlist.source(pins["SCD"]) if "SCD" in pins else (None, False)
            if source != expected or inverted:
                failures.append(f"chain {chain}: {register} shifts from {source}{' inverted' if inverted else ''}, "
                                f"expected {expected}")
                break
            expected = pins.get("Q")
        port = f"scan_out[{chain}]"
        if netlist.source(port) != (expected, False):
            failures.append(f"chain {chain}: {port} is not driven by its last register {registers[-1]}")

        # Check that no chain ends on a synchronizer's first stage
        if any(stage in registers[-1] for stage in FIRST_STAGES):
            failures.append(f"chain {chain} ends on a synchronizer's first stage, {registers[-1]}")
        log(f"chain {chain}: {len(registers)} registers, {registers[0]} to {registers[-1]}")

    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    log("PASS: eight chains, each in one clock domain, linked from scan_in to scan_out")


if __name__ == "__main__":
    main()
