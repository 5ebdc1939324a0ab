#!/usr/bin/env python3
"""Standard-cell area of a layout's DEF by unit (the first two levels of the instance name), with the
flops apart, from the cells' LEF sizes. Macros are left out, and cells that the flow adds outside the
units (taps, ties, port buffers, fill) count under "(top)". With two DEFs the units are set side by
side, the first as the earlier one."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?dfr")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                if len(words) < 4 or words[2] != "BY":
                    raise ValueError(f"{lef}: cannot parse the size of {macro}: {line.strip()}")
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    if not sizes:
        raise ValueError("no MACRO with a SIZE in " + " ".join(lefs))
    return sizes


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else (parts[0] if len(parts) > 1 else "(top)")


def read_def(path, sizes):
    units = defaultdict(lambda: {"logic": 0.0, "flops": 0.0, "flop_count": 0})
    inside = False
    count = 0
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.groups()
        if master.startswith("RM_"):
            continue
        if master not in sizes:
            raise ValueError(f"{path}: {name} is a {master}, which no LEF sizes")
        count += 1
        entry = units[unit_of(name)]
        if FLOP.match(master):
            entry["flops"] += sizes[master]
            entry["flop_count"] += 1
        else:
            entry["logic"] += sizes[master]
    if count == 0:
        raise ValueError(f"{path}: no standard cell in COMPONENTS")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", type=Path, help="one or two DEF files")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF files")
    parser.add_argument("--min", type=float, default=2000.0, help="units smaller than this in every DEF go under (rest)")
    args = parser.parse_args()
    if len(args.defs) > 2:
        sys.exit("unit_area: one or two DEF files")
    try:
        sizes = read_sizes(args.lef)
        tables = [read_def(path, sizes) for path in args.defs]
    except (OSError, ValueError) as error:
        sys.exit(f"unit_area: {error}")

    def total(entry):
        return entry["logic"] + entry["flops"]

    names = sorted(set().union(*tables), key=lambda unit: -max(total(table[unit]) for table in tables))
    header = "unit".ljust(28) + "".join(f"{'um2':>11}{'flops um2':>11}{'flops':>7}" for _ in tables)
    if len(tables) == 2:
        header += f"{'change':>10}"
    print(header)
    rest = [defaultdict(float) for _ in tables]
    for unit in names:
        entries = [table[unit] for table in tables]
        if all(total(entry) < args.min for entry in entries):
            for index, entry in enumerate(entries):
                for key in ("logic", "flops", "flop_count"):
                    rest[index][key] += entry[key]
            continue
        row = unit.ljust(28) + "".join(f"{total(e):11.0f}{e['flops']:11.0f}{e['flop_count']:7d}" for e in entries)
        if len(tables) == 2:
            row += f"{total(entries[1]) - total(entries[0]):10.0f}"
        print(row)
    row = "(rest)".ljust(28) + "".join(f"{total(e):11.0f}{e['flops']:11.0f}{int(e['flop_count']):7d}" for e in rest)
    print(row)
    sums = [{key: sum(entry[key] for entry in table.values()) for key in ("logic", "flops", "flop_count")}
            for table in tables]
    row = "total".ljust(28) + "".join(f"{total(e):11.0f}{e['flops']:11.0f}{int(e['flop_count']):7d}" for e in sums)
    if len(tables) == 2:
        row += f"{total(sums[1]) - total(sums[0]):10.0f}"
    print(row)


if __name__ == "__main__":
    main()
