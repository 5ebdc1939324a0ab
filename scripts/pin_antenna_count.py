#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist

TOLERANCE = 0.0001                   # um2, the LEF's last written digit


def cell_antenna(paths):
    gate, diff = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate[macro, pin] = max(gate.get((macro, pin), 0.0), float(words[1]))
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diff[macro, pin] = max(diff.get((macro, pin), 0.0), float(words[1]))
    return gate, diff


def view_antenna(text):
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", body))
        diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", body))
        found[name] = (direction, gate, diff)
    return found


def count(netlist, gate, diff, pin):
    rows = []
    for instance in netlist.instances.values():
        for cell_pin, net in instance.pins.items():
            if net != pin:
                continue
            key = (instance.cell, cell_pin)
            rows.append((instance.name, f"{instance.cell}/{cell_pin}", gate.get(key, 0.0), diff.get(key, 0.0)))
    return rows


def judge(view, netlist, gate, diff, pins):
    failures = []
    for pin in pins:
        if pin not in view:
            failures.append(f"{pin}: no such pin in the LEF view")
            continue
        direction, view_gate, view_diff = view[pin]
        rows = count(netlist, gate, diff, pin)
        for instance, cell_pin, gate_area, diff_area in rows:
            print(f"  {pin:14s} {instance:24s} {cell_pin:24s} gate {gate_area:.4f} diff {diff_area:.4f}")
        # Diodes on an input are left out of the view, so only the outputs' drivers count as diffusion.
        counted_gate = sum(row[2] for row in rows)
        counted_diff = sum(row[3] for row in rows if direction == "OUTPUT")
        print(f"{pin}: counted gate {counted_gate:.4f} diff {counted_diff:.4f}, "
              f"view gate {view_gate:.4f} diff {view_diff:.4f}")
        if not rows:
            failures.append(f"{pin}: reaches no cell in the netlist")
        if abs(counted_gate - view_gate) > TOLERANCE or abs(counted_diff - view_diff) > TOLERANCE:
            failures.append(f"{pin}: the view disagrees with the count from the cell LEF")
    return failures


def selftest(args, text, netlist, gate, diff):
    pin = args.pins[0]
    planted = re.sub(rf"(  PIN {re.escape(pin)}\n.*?ANTENNA(?:GATE|DIFF)AREA )(\S+)",
                     lambda match: f"{match.group(1)}{float(match.group(2)) + 0.01:.4f}", text, count=1, flags=re.S)
    failures = judge(view_antenna(planted), netlist, gate, diff, [pin])
    if not any(failure.startswith(f"{pin}:") for failure in failures):
        print(f"pin_antenna_count: selftest FAIL: a view with {pin} off by 0.01 um2 passed")
        sys.exit(1)
    print(f"pin_antenna_count: selftest passed, a view with {pin} off by 0.01 um2 fails")


def main():
    parser = argparse.ArgumentParser(description="Counts the antenna areas of named pins from the netlist "
                                     "and the cell LEFs, and compares them with the block's LEF view.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    netlist = Netlist(args.netlist)
    gate, diff = cell_antenna(args.cell_lef)
    if args.selftest:
        selftest(args, text, netlist, gate, diff)
        return

    failures = judge(view_antenna(text), netlist, gate, diff, args.pins)
    for failure in failures:
        print(f"pin_antenna_count: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"pin_antenna_count: PASS, {len(args.pins)} pins")


if __name__ == "__main__":
    main()
