#!/usr/bin/env python3
"""Power of the clock network by kind of cell, from sign-off's per-instance power table.

Reads power/instances.tsv of a sign-off run (the workload window, typical corner) and sums the
internal and switching power of the clock cells by kind, with the names that the clock tree
scripts give them (see scripts/clock_tree_survey.tcl), and of the flops. A missing table or
column, or a table with no clock cell, is an error.

usage: clock_power.py INSTANCES_TSV
"""
import csv
import re
import sys
from collections import defaultdict

KINDS = ["trunk", "leaf", "match", "tree", "gate", "root_gate", "cluster", "pad"]


def kind(name, cell):
    name = name.replace("\\", "")
    if "lgcp" in cell:
        return "root_gate" if re.fullmatch(r"u_gate_\w+\.u_cell", name) else "gate"
    if "_pad" in name:
        return "pad"
    if re.match(r"clock_.*_leaf", name):
        return "leaf"
    if re.match(r"clock_.*_(match|local)", name):
        return "match"
    if name.startswith("clock_"):
        return "trunk"
    if name.startswith(("gate_buffer", "gate_driver")):
        return "cluster"
    if name.startswith(("clkbuf", "clkload")) or "_clkbuf_" in name:
        return "tree"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flop"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1], newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"clock_power: {sys.argv[1]} lacks the columns {sorted(needed)}")
        totals = defaultdict(lambda: [0, 0.0, 0.0])
        for row in reader:
            found = kind(row["instance"], row["cell"])
            if found is not None:
                total = totals[found]
                total[0] += 1
                total[1] += float(row["internal_w"])
                total[2] += float(row["switching_w"])
    network = [k for k in KINDS if k in totals]
    if not network:
        sys.exit(f"clock_power: {sys.argv[1]} has no clock cell")
    print("kind | cells | internal mW | switching mW | total mW")
    for name in network + (["flop"] if "flop" in totals else []):
        count, internal, switching = totals[name]
        print(f"{name} | {count} | {internal * 1e3:.2f} | {switching * 1e3:.2f} | {(internal + switching) * 1e3:.2f}")
    cells = sum(totals[k][0] for k in network)
    power = sum(totals[k][1] + totals[k][2] for k in network)
    print(f"clock network without the flops | {cells} | | | {power * 1e3:.2f}")


if __name__ == "__main__":
    main()
