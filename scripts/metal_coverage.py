#!/usr/bin/env python3
"""Drawn coverage of the block's GDS by layer, over the die and in 800 um windows.

The block carries no metal fill, so the chip's fill must bring each layer into the kit's density
windows. This gives, for each layer, how much the block has drawn: over the whole die, and the
lowest and highest share of any 800 x 800 um window stepped by 400 um inside the die. It also lists
any layer of the kit's filler or no-fill datatypes in the GDS. It is a figure for the integration notes and judges
nothing.
"""
import argparse
import sys
from pathlib import Path

LAYERS = [("Activ", 1, 0), ("GatPoly", 5, 0), ("Metal1", 8, 0), ("Metal2", 10, 0), ("Metal3", 30, 0),
          ("Metal4", 50, 0), ("Metal5", 67, 0), ("TopMetal1", 126, 0), ("TopMetal2", 134, 0)]
FILL_DATATYPES = {22: "filler", 23: "no-fill"}
WINDOW_UM = 800.0
STEP_UM = 400.0


def windows(width, height):
    """Lower-left corners of the windows that lie inside the die, in um."""
    xs = [STEP_UM * i for i in range(int((width - WINDOW_UM) // STEP_UM) + 1)]
    ys = [STEP_UM * i for i in range(int((height - WINDOW_UM) // STEP_UM) + 1)]
    return [(x, y) for x in xs for y in ys]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        print("metal coverage: ERROR: the klayout Python module is missing", file=sys.stderr)
        return 2
    if not Path(args.gds).is_file():
        print(f"metal coverage: ERROR: no GDS at {args.gds}", file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"metal coverage: ERROR: {len(top)} top cells in {args.gds}", file=sys.stderr)
        return 2
    top = top[0]
    die = top.dbbox()
    if die.left != 0 or die.bottom != 0:
        print(f"metal coverage: ERROR: the die does not start at the origin ({die})", file=sys.stderr)
        return 2
    tiles = windows(die.width(), die.height())
    if not tiles:
        print("metal coverage: ERROR: the die holds no 800 um window", file=sys.stderr)
        return 2

    store = db.DeepShapeStore()
    store.threads = args.threads
    scale = layout.dbu ** 2
    lines = [f"Drawn coverage of {top.name}, die {die.width():.2f} x {die.height():.2f} um, "
             f"{len(tiles)} windows of {WINDOW_UM:.0f} um stepped by {STEP_UM:.0f} um",
             f"{'layer':<11}{'die %':>8}{'window min %':>14}{'window max %':>14}"]
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            lines.append(f"{name:<11}{'none':>8}{'none':>14}{'none':>14}")
            continue
        region = db.Region(top.begin_shapes_rec(index), store).merged()
        shares = []
        for x, y in tiles:
            box = db.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM).to_itype(layout.dbu)
            shares.append(100.0 * region.area(box) * scale / (WINDOW_UM * WINDOW_UM))
        share = 100.0 * region.area() * scale / die.area()
        lines.append(f"{name:<11}{share:>8.2f}{min(shares):>14.2f}{max(shares):>14.2f}")
    for datatype, kind in FILL_DATATYPES.items():
        layers = sorted(str(layout.get_info(i)) for i in layout.layer_indexes()
                        if layout.get_info(i).datatype == datatype)
        lines.append(f"{kind} layers: " + (", ".join(layers) if layers else "none"))

    text = "\n".join(lines)
    print(text)
    Path(args.record).parent.mkdir(parents=True, exist_ok=True)
    Path(args.record).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
