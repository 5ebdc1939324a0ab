#!/usr/bin/env python3
"""Summary of the clock tree survey (scripts/clock_tree_survey.tcl), one table a corner.

For each branch of core_clk: sinks, levels from the port to the gates of synthesis and from
there to the registers, clock cells by kind, clock wire above and below the gates, and the
clock arrival at the gates and at the sinks. The port registers of the west and east edges
get rows of their own. A missing table or column is an error.

usage: clock_tree_survey.py FOLDER CORNER [CORNER ...]
"""
import csv
import statistics
import sys
from collections import defaultdict

KINDS = ["trunk", "root_gate", "tree", "leaf", "match", "gate_cells", "cluster", "pad", "other"]
BRANCHES = ["compressor", "channel", "manager", "ack", "ungated", "local_gates",
            "macro_compressor_head", "macro_compressor_history", "macro_replay_even",
            "macro_replay_odd", "macro_descriptors", "ring_clk"]


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_tree_survey: {path} has no rows")
    return rows


def span(values, digits=2):
    if not values:
        return "-"
    low, mean, high = min(values), statistics.mean(values), max(values)
    return f"{low:.{digits}f} / {mean:.{digits}f} / {high:.{digits}f}"


def summary(folder, corner):
    sinks = read(f"{folder}/sinks_{corner}.tsv")
    nets = read(f"{folder}/nets_{corner}.tsv")
    cells = read(f"{folder}/cells_{corner}.tsv")
    needed = {"branch", "tap", "kind", "port", "gate", "levels_above", "levels_below", "wire_above_um",
              "wire_below_um", "gate_arrival_ns", "arrival_ns"}
    if not needed <= set(sinks[0]):
        sys.exit(f"clock_tree_survey: sinks_{corner}.tsv lacks {sorted(needed - set(sinks[0]))}")

    net_branch = {row["net"]: row["branch"] for row in nets}
    wire = defaultdict(lambda: [0.0, 0.0])
    for row in nets:
        wire[row["branch"]][1 if row["below_gate"] == "1" else 0] += float(row["wire_um"])
    # A cell belongs to the branch of the net that it drives; cells.tsv lists only those.
    kinds = defaultdict(lambda: defaultdict(int))
    masters = defaultdict(int)
    instance_branch = {}
    groups = defaultdict(list)
    for row in sinks:
        groups[row["branch"]].append(row)
    for row in cells:
        masters[(row["kind"], row["master"])] += 1

    out = []
    out.append(f"corner {corner}")
    out.append("branch | sinks | levels to gate min/mean/max | levels below gate | "
               "wire above / below gates (um) | gate arrival ns | sink arrival ns min/mean/max")
    for branch in BRANCHES + sorted(set(groups) - set(BRANCHES)):
        rows = groups.get(branch)
        if not rows:
            continue
        above = [int(r["levels_above"]) for r in rows]
        below = [int(r["levels_below"]) for r in rows]
        gate_arrivals = [float(r["gate_arrival_ns"]) for r in rows if r["gate_arrival_ns"] != "-"]
        arrivals = [float(r["arrival_ns"]) for r in rows]
        gated = [r for r in rows if r["gate"] != "-"]
        out.append(f"{branch} | {len(rows)} ({len(gated)} behind gates) | {span(above, 1)} | "
                   f"{span(below, 1)} | {wire[branch][0]:.0f} / {wire[branch][1]:.0f} | "
                   f"{span(gate_arrivals)} | {span(arrivals)}")
    out.append("")
    out.append("path cells by kind, mean per sink (" + ", ".join(KINDS) + ")")
    for branch in BRANCHES + sorted(set(groups) - set(BRANCHES)):
        rows = groups.get(branch)
        if not rows:
            continue
        means = [statistics.mean(int(r[k]) for r in rows) for k in KINDS]
        out.append(f"{branch} | " + " | ".join(f"{m:.1f}" for m in means))
    out.append("")
    out.append("taps: last trunk cell | sinks | levels min/mean/max | sink arrival ns min/mean/max")
    taps = defaultdict(list)
    for row in sinks:
        taps[row["tap"]].append(row)
    for tap, rows in sorted(taps.items()):
        levels = [int(r["levels_above"]) + int(r["levels_below"]) for r in rows]
        out.append(f"{tap} | {len(rows)} | {span(levels, 1)} | "
                   f"{span([float(r['arrival_ns']) for r in rows])}")
    out.append("")
    out.append("port registers")
    for edge in ["west", "east"]:
        rows = [r for r in sinks if r["port"] == edge]
        if not rows:
            sys.exit(f"clock_tree_survey: no {edge} port registers in sinks_{corner}.tsv")
        arrivals = [float(r["arrival_ns"]) for r in rows]
        out.append(f"{edge} | {len(rows)} | {span(arrivals, 3)} | branches "
                   + ", ".join(sorted({r['branch'] for r in rows})))
    both = [float(r["arrival_ns"]) for r in sinks if r["port"] in ("west", "east")]
    out.append(f"all | {len(both)} | {span(both, 3)} | spread {max(both) - min(both):.3f}")
    out.append("")
    out.append("clock cells by kind and master")
    for (kind, master), count in sorted(masters.items()):
        out.append(f"{kind} | {master} | {count}")
    total_wire = sum(a + b for a, b in wire.values())
    out.append(f"clock wire {total_wire:.0f} um over {len(nets)} nets, {len(cells)} cells")
    return "\n".join(out)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = sys.argv[1]
    for corner in sys.argv[2:]:
        print(summary(folder, corner))
        print()


if __name__ == "__main__":
    main()
