#!/usr/bin/env python3
"""Splice the ECO's routes from the scratch layout into the patched DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco-splice: {message}")
    sys.exit(1)


def read_nets(text, path):
    """Return the NETS section's span and each net's statement, by name."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path}: no NETS section")
    nets = {}
    for statement in re.finditer(r"^\s*- (\S+) (.*?;)\s*$", match.group(2), re.S | re.M):
        nets[statement.group(1)] = statement
    if len(nets) != int(match.group(1)):
        fail(f"{path}: read {len(nets)} nets where the section declares {match.group(1)}")
    return match, nets


def split_routing(body):
    """Split a net statement into its connections and properties, and its routing."""
    index = body.find("+ ROUTED")
    if index < 0:
        return body.rstrip(" ;\n"), ""
    return body[:index].rstrip(), body[index:].rstrip(" ;\n")


def join_branch(name, old_routing, new_routing):
    """Join the branch to the old route at the tap by the old route's own via.

    The router drew the branch without the old wires, so its via onto the tapped pin can fall on the old via
    or beside it, which gives two cuts that overlap or stand too close. Each such via of the branch is dropped,
    and a Metal2 segment joins its point to the old via's.
    """
    via = re.compile(r"Metal1 \( (\d+) (\d+) \) (Via1\w*)")
    old_vias = [(int(x), int(y)) for x, y, _ in via.findall(old_routing)]
    items = re.split(r"\n\s*NEW ", new_routing[len("+ ROUTED "):])
    kept = []
    for item in items:
        match = via.fullmatch(item.strip())
        near = []
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            near = [(ox, oy) for ox, oy in old_vias if abs(ox - x) + abs(oy - y) < 500]
        if not near:
            kept.append(item.strip())
            continue
        ox, oy = near[0]
        if (ox, oy) == (x, y):
            print(f"eco-splice: branch net {name}: dropped its via at ({x}, {y}), which repeats the old route's")
        elif oy == y or ox == x:
            # Cover the via pads' full height along the join, or the gap beside the old pad is a notch
            kept.append(f"Metal2 ( {ox} {oy} ) ( {x if oy == y else '*'} {y if ox == x else '*'} )")
            if oy == y:
                kept.append(f"Metal2 ( {ox} {oy} ) RECT ( {min(x, ox) - ox - 100} -145 {max(x, ox) - ox + 100} 145 )")
            else:
                kept.append(f"Metal2 ( {ox} {oy} ) RECT ( -145 {min(y, oy) - oy - 100} 145 {max(y, oy) - oy + 100} )")
            print(f"eco-splice: branch net {name}: joined its via point ({x}, {y}) to the old via at ({ox}, {oy}) on Metal2")
        else:
            kept.append(f"Metal2 ( {ox} {oy} ) ( {x} * )")
            kept.append(f"Metal2 ( {x} {oy} ) ( * {y} )")
            print(f"eco-splice: branch net {name}: joined its via point ({x}, {y}) to the old via at ({ox}, {oy}) on Metal2")
    return "+ ROUTED " + "\n      NEW ".join(kept)


def read_vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    vias = {}
    if match:
        for via in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", match.group(1), re.S | re.M):
            vias[via.group(1)] = via.group(2).split()
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the edited netlist, before routing")
    parser.add_argument("routed", help="scratch DEF after routing")
    parser.add_argument("nets", help="the ECO's net list (eco_nets.txt)")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the ECO's nets
    roles = {}
    with open(args.nets) as record:
        for line in record:
            key, _, value = line.strip().partition(" ")
            if key in ("rerouted", "new", "branch"):
                roles[value] = key
    if not any(role == "new" for role in roles.values()):
        fail(f"{args.nets}: no new net listed")

    with open(args.patched) as handle:
        patched = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    section, patched_nets = read_nets(patched, args.patched)
    _, routed_nets = read_nets(routed, args.routed)

    # Take the routes of the rerouted and new nets, and add the branch to the old route
    replaced = {}
    for name, role in roles.items():
        escaped = name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_nets else escaped
        if key not in patched_nets or key not in routed_nets:
            fail(f"net {name} is missing from the patched or the routed DEF")
        head, old_routing = split_routing(patched_nets[key].group(0))
        _, new_routing = split_routing(routed_nets[key].group(0))
        if not new_routing:
            fail(f"the router left net {name} without a route")
        if role == "branch":
            if not old_routing:
                fail(f"net {name} lost its old route")
            new_routing = join_branch(name, old_routing, new_routing)
            routing = old_routing + "\n      NEW" + new_routing[len("+ ROUTED"):]
        else:
            if old_routing:
                fail(f"net {name} still holds its old route")
            routing = new_routing
        replaced[key] = f"{head}\n      {routing} ;"
        segments = new_routing.count("\n") + 1
        print(f"eco-splice: {role} net {name}: {segments} route items from the router")

    # Carry over any via that the router generated
    patched_vias = read_vias(patched)
    routed_vias = read_vias(routed)
    used = set()
    for key in replaced:
        used.update(re.findall(r"\) (\S+)(?: |$)", routed_nets[key].group(0), re.M))
    for via in sorted(used & set(routed_vias)):
        if via in patched_vias and patched_vias[via] != routed_vias[via]:
            fail(f"via {via} differs between the patched and the routed DEF")
        if via not in patched_vias:
            fail(f"the router made via {via}, which the patched DEF lacks")

    # Write the patched DEF with the new routes
    body = section.group(2)
    pieces = []
    position = 0
    for match in sorted((patched_nets[key] for key in replaced), key=lambda m: m.start()):
        pieces.append(body[position:match.start()])
        indent = re.match(r"\s*", match.group(0)).group(0)
        pieces.append(indent + replaced[match.group(1)].lstrip())
        position = match.end()
    pieces.append(body[position:])
    output = patched[:section.start(2)] + "".join(pieces) + patched[section.end(2):]
    with open(args.output, "w") as handle:
        handle.write(output)
    print(f"eco-splice: wrote {args.output} with {len(replaced)} nets spliced")


if __name__ == "__main__":
    main()
