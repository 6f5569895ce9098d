#!/usr/bin/env python3
"""Floorplan check cases from a placed layout"""

import re
import sys

KEEP_SECTIONS = {"PINS", "SPECIALNETS"}


def reduce(text):
    """Keep the outline, a few rows, the macros, the pins and one strap of each supply net."""
    lines = text.splitlines()
    out = []
    section = None
    rows = 0
    straps = {}
    net = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS"):
            section = words[0]
            if section in KEEP_SECTIONS or section == "COMPONENTS":
                out.append(line if section != "COMPONENTS" else "COMPONENTS 10 ;")
            continue
        if section and words[0] == "END" and words[1] == section:
            if section in KEEP_SECTIONS or section == "COMPONENTS":
                out.append(line)
            section = None
            continue
        if section == "COMPONENTS":
            if "RM_IHPSG13" in line:
                out.append(line)
            continue
        if section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                straps[net] = 0
                out.append(line)
            elif words[0] in ("+", "NEW") and "ROUTED" not in words and "NEW" in words:
                if straps[net] < 1 and "TopMetal1" in line:
                    straps[net] += 1
                    out.append(line)
            elif "ROUTED" in words:
                out.append(line)
            if line.rstrip().endswith(";") and words[0] != "-":
                if not out[-1].rstrip().endswith(";"):
                    out[-1] = out[-1] + " ;"
            continue
        if section == "PINS":
            out.append(line)
            continue
        if section:
            continue
        if words[0] in ("TRACKS", "GCELLGRID"):
            continue
        if words[0] == "ROW":
            rows += 1
            if rows > 3:
                continue
        out.append(line)
    return "\n".join(out) + "\n"


def spoil(text):
    """Break one rule of each kind."""
    text = re.sub(r"(u_lane2\.u_weights_layer1\.u_macro \S+ \+ \w+ \( \d+ \d+ \)) N", r"\1 FS", text)
    text = re.sub(r"(u_hidden_memory\.u_macro \S+ \+ \w+ \( \d+ \d+ \) \S+ \+ HALO) 20000", r"\1 10000", text)
    text = re.sub(r"(- result_data\[0\] .*?\+ FIXED \( )\d+ \d+", r"\g<1>360 600000", text, flags=re.S)
    text = re.sub(r"(- scan_in\[0\] .*?\+ FIXED \( )\d+", r"\g<1>100320", text, flags=re.S)
    text = text.replace("+ LAYER Metal2 ( -100 -360 ) ( 100 360 )\n        + FIXED", "+ LAYER TopMetal2 ( -100 -360 ) ( 100 360 )\n        + FIXED", 1)
    text = text.replace("END SPECIALNETS", "END SPECIALNETS\nNETS 1 ;\n    - frame_done ( PIN frame_done )\n"
                        "      + ROUTED TopMetal1 ( 1300000 100000 ) ( 1300000 200000 ) ;\nEND NETS")
    notes = ("# Spoiled on purpose: lane 2's upper macro mirrored, a 10 um halo on the hidden memory,\n"
             "# result_data[0] on the west edge, scan_in[0] west of s + 20, clk on TopMetal2,\n"
             "# frame_done routed on TopMetal1. bad_counts.txt puts utilization off its target.\n")
    return notes + text


if __name__ == "__main__":
    source, good, bad = sys.argv[1:4]
    with open(source) as handle:
        reduced = reduce(handle.read())
    header = f"# Reduced from a placed layout by tests/cases/floorplan/reduce.py\n"
    with open(good, "w") as handle:
        handle.write(header + reduced)
    with open(bad, "w") as handle:
        handle.write(header + spoil(reduced))
