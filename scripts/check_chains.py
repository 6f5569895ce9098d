#!/usr/bin/env python3
"""Scan chain rules of a stitched netlist"""

import argparse
import re
import sys

CHAINS = 8
RING_CHAIN = 7
RING_PREFIX = "u_config_ring."
FIRST_STAGES = ("sync_stage1", "reset_sync_stage1")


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


def read_flops(path):
    """{register: {pin: net}} of every scan flip-flop, and {output port: net} of the assigns."""
    flops = {}
    assigns = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict((pin, unescape(net.strip())) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        flops[unescape(match.group(2))] = pins
    for port, net in re.findall(r"assign\s+(scan_out\[\d+\])\s*=\s*(\S+)\s*;", text):
        assigns[port] = unescape(net)
    return flops, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list: chain, position, register")
    parser.add_argument("--netlist", required=True, help="netlist written right after stitching")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    flops, assigns = read_flops(arguments.netlist)
    log(f"{sum(len(c) for c in chains.values())} registers in {len(chains)} chains, {len(flops)} scan flip-flops in the netlist")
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
        for register in registers:
            clock = flops.get(register, {}).get("CLK", "")
            if register.startswith(RING_PREFIX) != ring or (ring and clock != "ring_clk"):
                failures.append(f"chain {chain}: {register} on {clock or 'no clock'} crosses a clock domain")
                break

        # Check the links from scan_in through every register to scan_out
        expected = f"scan_in[{chain}]"
        for register in registers:
            pins = flops.get(register)
            if pins is None:
                break
            if pins.get("SCD") != expected:
                failures.append(f"chain {chain}: {register} shifts from {pins.get('SCD')}, expected {expected}")
                break
            expected = pins.get("Q")
        port = f"scan_out[{chain}]"
        if assigns.get(port, port) != expected and port not in flops.get(registers[-1], {}).values():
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
