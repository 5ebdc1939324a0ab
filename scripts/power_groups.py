#!/usr/bin/env python3
"""Sign-off's per-instance power table, summed by group: each macro, flops by unit, clock cells by role,
logic and data buffers. With two tables the groups are set side by side."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?dfr")
CLOCK_ROLES = [
    ("clock: gates", lambda name, cell: "lgcp" in cell),
    ("clock: padding", lambda name, cell: name.startswith("clock_") and "_pad" in name),
    ("clock: buffers behind gates", lambda name, cell: name.startswith(("gate_buffer", "gate_driver"))),
    ("clock: trees of the tree builder", lambda name, cell: name.startswith("clkbuf_")),
    ("clock: macro trunks", lambda name, cell: name.startswith("clock_macro_")),
    ("clock: leaf chains of registers on no gate",
     lambda name, cell: name.startswith("clock_tile_") and re.search(r"_(match|local)\d+_driver$", name)),
    ("clock: tile leaves", lambda name, cell: name.startswith("clock_tile_") and re.search(r"_leaf\d+_driver$", name)),
    ("clock: nodes and taps", lambda name, cell: name.startswith("clock_tile_")),
    ("clock: root and trunks", lambda name, cell: name.startswith("clock_")),
]


def group(name, cell):
    if cell.startswith("RM_"):
        return "macro " + name.replace(".u_macro", "")
    if FLOP.match(cell):
        parts = name.split(".")
        if not name.startswith("u_"):
            return "flops, spare"
        return "flops " + (".".join(parts[:2]) if len(parts) > 2 and parts[1].startswith("u_") else parts[0])
    for role, test in CLOCK_ROLES:
        if test(name, cell):
            return role
    if re.match(r"^sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, antenna and tie cells"
    if re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
        return "data buffers and inverters"
    return "logic"


def read(path):
    sums = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power_groups: {path} is not a per-instance power table")
        for row in rows:
            try:
                power = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_groups: {path}: no power for {row['instance']}")
            entry = sums[group(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += power
            total += power
    if not sums:
        sys.exit(f"power_groups: {path} holds no instance")
    return sums, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="instances.tsv of sign-off's power step")
    parser.add_argument("--names", nargs="+", help="a column name for each table")
    args = parser.parse_args()
    names = args.names or [str(path) for path in args.tables]
    if len(names) != len(args.tables):
        sys.exit("power_groups: one name for each table")
    read_tables = [read(path) for path in args.tables]
    print("group\t" + "\t".join(f"cells\tmW {name}" for name in names))
    for name in sorted(set().union(*(sums.keys() for sums, _ in read_tables))):
        cells = [sums.get(name, [0, 0.0]) for sums, _ in read_tables]
        print(name + "\t" + "\t".join(f"{count}\t{power * 1e3:.3f}" for count, power in cells))
    print("total\t" + "\t".join(f"\t{total * 1e3:.3f}" for _, total in read_tables))


if __name__ == "__main__":
    main()
