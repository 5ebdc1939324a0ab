#!/usr/bin/env python3
"""Prints, for each named pin, the one cell that the pin's net reaches in a DEF, with its master,
place (um) and orientation, as rows of the table of port cells that the layout's port stage puts
back (PORT_PLACES). The rows of flow/port_places_3_0.tsv were read with it from release 3.0's DEF."""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)\s")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, pins):
    units = None
    components = {}
    cells = {}
    section = None
    text = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "NETS":
            text = line if NET.match(line) else text + line
            if not line.rstrip().endswith(";"):
                continue
            head = text.split("+")[0]
            terminals = TERMINAL.findall(head)
            named = [pin for kind, pin in terminals if kind == "PIN" and pin in pins]
            for pin in named:
                others = [cell for cell, _ in terminals if cell != "PIN"]
                if len(others) != 1:
                    raise ValueError(f"{path}: the net of pin {pin} reaches {len(others)} cells, not one")
                cells[pin] = others[0]
            text = ""
    missing = [pin for pin in pins if pin not in cells]
    if missing:
        raise ValueError(f"{path}: no net reaches the pins {' '.join(missing)}")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    rows = []
    for pin in pins:
        if cells[pin] not in components:
            raise ValueError(f"{path}: the cell {cells[pin]} of pin {pin} is not placed")
        master, x, y, orient = components[cells[pin]]
        rows.append((pin, cells[pin], master, f"{x / units:.3f}", f"{y / units:.3f}", orient))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    args = parser.parse_args()
    try:
        rows = read_def(args.def_path, args.pins)
    except (OSError, ValueError) as error:
        sys.exit(f"port_places: {error}")
    print(f"# read by scripts/port_places.py from {args.source}")
    print("# pin\tcell there\tmaster\tx (um)\ty (um)\torientation")
    for row in rows:
        print("\t".join(str(value) for value in row))


if __name__ == "__main__":
    main()
