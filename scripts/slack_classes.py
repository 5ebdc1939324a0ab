#!/usr/bin/env python3
"""Groups the endpoints of a placed timing table by unit and by path class.

The table is flow/placed_timing.tcl's: slack, start point, end point and group, one endpoint a
row. A path class is the pair of register names at its two ends, with bit indices and cell
suffixes taken off; a unit is the first level of the instance name.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BIT = re.compile(r"\[\d+\]")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_")
PIN = re.compile(r"/[A-Z_0-9]+$")


def register(point):
    name = PIN.sub("", point)
    name = CELL_SUFFIX.sub("", name)
    name = BIT.sub("[*]", name)
    return name


def unit(point):
    name = PIN.sub("", point)
    return name.split(".")[0] if "." in name else "(port)"


def read(table):
    rows = []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "start", "end", "group"]:
        raise SystemExit(f"slack_classes: FAIL: {table} lacks the header 'slack start end group'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"slack_classes: FAIL: {table}:{number} has {len(fields)} fields, not 4")
        try:
            slack = float(fields[0])
        except ValueError:
            raise SystemExit(f"slack_classes: FAIL: {table}:{number}: '{fields[0]}' is no slack")
        rows.append((slack, fields[1], fields[2], fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", type=Path)
    parser.add_argument("--margin", type=float, default=0.0, help="endpoints under this slack count as failing")
    parser.add_argument("--classes", type=int, default=40, help="how many classes to list")
    parser.add_argument("--ends", type=Path, help="write the worst end point of each class to this file")
    args = parser.parse_args()

    rows = read(args.table)
    failing = [row for row in rows if row[0] < args.margin]
    print(f"{len(rows)} endpoints in the table, {len(failing)} under {args.margin:+.3f} ns; "
          f"worst {min(row[0] for row in rows):+.3f} ns" if rows else "no endpoint in the table")

    by_unit = defaultdict(list)
    for slack, start, end, _ in failing:
        by_unit[unit(end)].append(slack)
    print("\nfailing endpoints by the unit of their end point")
    print(f"{'unit':24} {'endpoints':>9} {'worst':>8}")
    for name, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{name:24} {len(slacks):9d} {min(slacks):+8.3f}")

    by_class = defaultdict(list)
    for slack, start, end, _ in failing:
        by_class[(register(start), register(end))].append(slack)
    print(f"\nfailing endpoints by path class (start register -> end register), worst {args.classes}")
    print(f"{'worst':>8} {'ends':>5}  class")
    for (start, end), slacks in sorted(by_class.items(), key=lambda item: min(item[1]))[:args.classes]:
        print(f"{min(slacks):+8.3f} {len(slacks):5d}  {start} -> {end}")
    print(f"\n{len(by_class)} classes in all")

    if args.ends:
        worst = {}
        for slack, start, end, _ in sorted(rows):
            worst.setdefault((register(start), register(end)), end)
        args.ends.write_text("".join(end + "\n" for end in worst.values()))


if __name__ == "__main__":
    sys.exit(main())
