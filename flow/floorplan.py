#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import Counter

# Each flop is counted at the area of the scan flop that replaces it after the floorplan.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = words[1]
                elif line.startswith("SITE ") and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro is not None:
                    classes[macro] = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return sizes, classes, sites


def count_masters(netlist, known):
    counts = Counter()
    with open(netlist) as verilog:
        for line in verilog:
            match = INSTANCE.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] += 1
    return counts


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description="Size the block outline from the netlist and the macro views.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    parser.add_argument("--margin", type=float, default=10.08, help="die edge to core edge, um")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen outline, um, in place of one sized from the netlist")
    parser.add_argument("--mk", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--json", required=True, help="the figures used, for the checks")
    args = parser.parse_args()

    sizes, classes, sites = read_lef_sizes(args.lef)
    if args.site not in sites:
        sys.exit(f"floorplan: site {args.site} not found in the LEF files")
    site_width, row_height = sites[args.site]

    counts = count_masters(args.netlist, sizes)
    if not counts:
        sys.exit(f"floorplan: no instances of LEF masters in {args.netlist}")
    missing = [twin for twin in SCAN_TWIN.values() if twin not in sizes]
    if missing:
        sys.exit(f"floorplan: scan flops {missing} not found in the LEF files")

    # AREAS
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    macros = {}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += count * width * height
            macros[master] = count
            continue
        cells += count
        cell_area += count * width * height
        if master in SCAN_TWIN:
            flops += count
            twin_width, twin_height = sizes[SCAN_TWIN[master]]
            scan_area += count * (twin_width * twin_height - width * height)

    # OUTLINE
    placed_area = cell_area + scan_area + macro_area
    # The rows start on whole row heights from the die corner, so the margin is rounded up
    # to sites across and to rows upward.
    margin_x = math.ceil(args.margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(args.margin / row_height - 1e-9) * row_height
    if args.die:
        die_width, die_height = args.die
        core_width = die_width - 2 * margin_x
        core_height = die_height - 2 * margin_y
        if abs(core_width - snap(core_width, site_width)) > 1e-6 or abs(core_height - snap(core_height, row_height)) > 1e-6:
            sys.exit(f"floorplan: the outline {die_width} x {die_height} um leaves a core off the site grid")
    else:
        core_target = placed_area / args.utilization
        core_width = snap(math.sqrt(core_target * args.aspect), site_width)
        core_height = snap(core_width / args.aspect, row_height)
        die_width = core_width + 2 * margin_x
        die_height = core_height + 2 * margin_y
    utilization = placed_area / (core_width * core_height)
    # A frozen outline takes small netlist changes, but not a netlist that no longer fits the plan.
    if utilization > args.utilization + 0.01:
        sys.exit(f"floorplan: {100 * utilization:.2f}% of the core is over the planned "
                 f"{100 * args.utilization:.0f}% by more than one point")

    figures = {
        "netlist": args.netlist,
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "utilization_target": args.utilization,
        "utilization": round(utilization, 4),
        "aspect_target": args.aspect,
        "site_um": [site_width, row_height],
        "margin_um": [round(margin_x, 3), round(margin_y, 3)],
        "core_um": [round(margin_x, 3), round(margin_y, 3),
                    round(margin_x + core_width, 3), round(margin_y + core_height, 3)],
        "die_um": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
    }
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    with open(args.mk, "w") as out:
        out.write("export DIE_AREA = {} {} {} {}\n".format(*figures["die_um"]))
        out.write("export CORE_AREA = {} {} {} {}\n".format(*figures["core_um"]))

    print(f"floorplan: {cells} cells ({flops} flops) of {cell_area:.0f} um2, "
          f"{scan_area:.0f} um2 more with scan flops, macros {macro_area:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um at "
          f"{100 * utilization:.2f}% utilization, die {die_width:.2f} x {die_height:.2f} um")


if __name__ == "__main__":
    main()
