#!/usr/bin/env python3
import argparse
import os
import resource
import shutil
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_xor: FAIL: klayout's Python module cannot be imported (run with $PYTHON_EXE)")

KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
BACK_END = ({f"Metal{number}" for number in range(1, 6)} | {f"Via{number}" for number in range(1, 5)}
            | {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"})
LABEL_PURPOSES = {"text", "label"}
SELFTEST_SHIFT = 5.0                 # um, not a whole number of 0.48 um sites

POLYGON_SCRIPT = "_output(polygons, old ^ new)"

# Polygon booleans ignore texts. Each label becomes a 2 dbu box that carries its string, so a
# label renamed in place differs as well as one that moved.
LABEL_SCRIPT = ("var old_boxes = old_texts.polygons(1, 'text'); var new_boxes = new_texts.polygons(1, 'text'); "
                "_output(labels, old_boxes.not(new_boxes, PropertyConstraint.SamePropertiesConstraint) "
                "+ new_boxes.not(old_boxes, PropertyConstraint.SamePropertiesConstraint))")


class CheckError(Exception):
    pass


# KIT LAYER NAMES
def read_layer_names(path):
    if path is None:
        raise CheckError("PDK_ROOT is not set and --layer-properties is not given, so layers cannot be named")
    if not path.is_file():
        raise CheckError(f"the kit's layer properties {path} are missing, so layers cannot be named")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"the kit's layer properties {path} cannot be read ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"{path} names no GDS layer")
    return names


def is_base(name):
    # A layer the kit does not name counts as base, so that it is held rather than passed over.
    return name.split(".")[0] not in BACK_END


def held_rows(rows, held, names):
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for word in held:
        if word != "base" and word not in known:
            raise CheckError(f"held layer {word} is not in the kit's layer properties")
    selected = []
    for row in rows:
        name = row["name"]
        if ("base" in held and is_base(name)) or name in held or name.split(".")[0] in held:
            selected.append(row)
    return selected


# LAYOUT
def read_top(path, top_name):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read ({error})")
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, layout.cell(top_name)


def flat_shape_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.size()
    totals = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        totals[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * count
                                                  for index, count in placements.items())
    return totals


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# XOR
def xor_layer(old, new, key, threads, tile, store):
    old_layout, old_top = old
    new_layout, new_top = new
    old_layer = layer_index(old_layout, key)
    new_layer = layer_index(new_layout, key)
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("old", old_top.begin_shapes_rec(old_layer))
    processor.input("new", new_top.begin_shapes_rec(new_layer))
    polygons = db.Region()
    processor.output("polygons", polygons)
    processor.queue(POLYGON_SCRIPT)

    # labels with their strings
    old_texts = db.Texts(old_top.begin_shapes_rec(old_layer), store)
    new_texts = db.Texts(new_top.begin_shapes_rec(new_layer), store)
    labels = db.Region()
    if not (old_texts.is_empty() and new_texts.is_empty()):
        processor.input("old_texts", old_texts)
        processor.input("new_texts", new_texts)
        processor.output("labels", labels)
        processor.queue(LABEL_SCRIPT)

    processor.execute(f"XOR {key[0]}/{key[1]}")
    return polygons.merged(), labels.merged()


def compare(old_path, new_path, top_name, names, held, threads, tile):
    started = time.time()
    old = read_top(old_path, top_name)
    new = read_top(new_path, top_name)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise CheckError(f"the database units differ ({old[0].dbu} and {new[0].dbu} um)")
    dbu = old[0].dbu
    old_counts = flat_shape_counts(*old)
    new_counts = flat_shape_counts(*new)
    read_seconds = time.time() - started

    rows = []
    store = db.DeepShapeStore()
    for key in sorted(set(old_counts) | set(new_counts)):
        name = names.get(key, "")
        layer_started = time.time()
        try:
            polygons, labels = xor_layer(old, new, key, threads, tile, store)
        except RuntimeError as error:
            raise CheckError(f"layer {key[0]}/{key[1]} {name} cannot be compared ({error})")
        rows.append({
            "key": key, "name": name,
            "old": old_counts.get(key, 0), "new": new_counts.get(key, 0),
            "area": polygons.area() * dbu * dbu, "polygons": polygons.count(), "labels": labels.count(),
            "where": polygons.bbox() + labels.bbox(), "seconds": time.time() - layer_started,
        })

    held_keys = {row["key"] for row in held_rows(rows, held, names)} if held else set()
    for row in rows:
        row["held"] = row["key"] in held_keys
        row["changed"] = bool(row["polygons"] or row["labels"])
    return {
        "rows": rows, "dbu": dbu, "read": read_seconds, "total": time.time() - started,
        "memory": resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6,
    }


# REPORT
def layer_label(row):
    return f"{row['key'][0]}/{row['key'][1]} {row['name'] or '(not in the kit)'}"


def report(result, old_path, new_path, top_name, held, threads, tile):
    rows = result["rows"]
    lines = [f"Layer XOR of {top_name}", f"old: {old_path}", f"new: {new_path}", "",
             f"{'layer':8s} {'name':18s} {'old shapes':>11s} {'new shapes':>11s} {'xor um2':>12s} "
             f"{'xor polys':>9s} {'labels':>7s} {'seconds':>7s}  verdict  held"]
    for row in rows:
        lines.append(f"{row['key'][0]:>3d}/{row['key'][1]:<4d} {row['name'] or '-':18s} {row['old']:11d} "
                     f"{row['new']:11d} {row['area']:12.6f} {row['polygons']:9d} {row['labels']:7d} "
                     f"{row['seconds']:7.1f}  {'changed' if row['changed'] else 'same   '}  "
                     f"{'yes' if row['held'] else ''}".rstrip())
    lines.append("")

    failures = []
    for row in rows:
        if not row["changed"]:
            continue
        where = row["where"].to_dtype(result["dbu"])
        text = f"{layer_label(row)} differs within {where} um"
        if not row["polygons"]:
            purpose = row["name"].partition(".")[2]
            kind = "a label layer, not a mask" if purpose in LABEL_PURPOSES or row["name"] == "TEXT.drawing" \
                else "no polygon differs"
            text += f", labels only ({kind})"
        lines.append(text)
        if row["held"]:
            failures.append(f"held layer {layer_label(row)} differs ({row['area']:.6f} um2 in "
                            f"{row['polygons']} polygons, {row['labels']} label places)")
    changed = [layer_label(row) for row in rows if row["changed"]]
    lines.append(f"{len(rows)} layers compared, {len(changed)} changed")
    lines.append(f"time {result['total']:.1f} s (reading and counting {result['read']:.1f} s), {threads} threads, "
                 f"tiles of {tile:g} um, peak memory {result['memory']:.2f} GB")
    if held:
        count = sum(row["held"] for row in rows)
        lines.append(f"held: {' '.join(held)} ({count} layers present)")
        for word in held:
            if word != "base" and not any(word in (row["name"], row["name"].split(".")[0]) for row in rows):
                lines.append(f"held {word} has no shapes in either file")
        lines += failures
        lines.append(f"verdict: {'FAIL' if failures else 'PASS'}")
    return lines, failures


def write_record(path, lines):
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")


def run(args, names):
    result = compare(args.old, args.new, args.top, names, args.held, args.threads, args.tile)
    return report(result, args.old, args.new, args.top, args.held, args.threads, args.tile)


# SELFTEST
def plant_moved_cell(source, top_name, names, scratch):
    layout, top = read_top(source, top_name)
    device_layers = []
    for wanted in ("Activ.drawing", "GatPoly.drawing"):
        key = next(key for key, name in names.items() if name == wanted)
        if layout.find_layer(*key) is None:
            raise CheckError(f"{source} has no {key[0]}/{key[1]} {wanted} shapes")
        device_layers.append(layout.find_layer(*key))

    # first placed kit cell on both layers
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and not any(cell.bbox_per_layer(layer).empty() for layer in device_layers):
            break
    else:
        raise CheckError(f"{top_name} in {source} places no sg13g2_ cell with Activ and GatPoly shapes")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(db.DVector(SELFTEST_SHIFT, 0)))
    moved = scratch / "moved_cell.gds"
    layout.write(str(moved))
    print(f"gds_xor: selftest: moved the first {cell.name} of {top_name} from {before.disp} to "
          f"{instance.dcplx_trans.disp} um, written to {moved}")
    return moved


def selftest(args, names):
    scratch = args.scratch or Path(tempfile.mkdtemp(prefix="gds_xor_"))
    scratch.mkdir(parents=True, exist_ok=True)
    if not args.old.is_file():
        raise CheckError(f"{args.old} is missing")

    # A layout run can rewrite the input while the test runs, so every comparison reads a snapshot.
    original = scratch / "original.gds"
    same = scratch / "same.gds"
    shutil.copyfile(args.old, original)
    shutil.copyfile(original, same)
    print(f"gds_xor: selftest: copied {args.old} to {original} and {same}")
    moved = plant_moved_cell(original, args.top, names, scratch)
    args.old = original
    problems = []

    # identical copy
    args.new, args.held, args.record = same, [], scratch / "same.txt"
    lines, _ = run(args, names)
    write_record(args.record, lines)
    changed = [line for line in lines if " differs within " in line]
    print(f"gds_xor: selftest: identical copy, {lines[-2]}, {lines[-1]}")
    if changed:
        problems.append(f"the identical copy compares as changed: {changed[0]}")

    # moved cell under held base
    args.new, args.held, args.record = moved, ["base"], scratch / "moved_cell.txt"
    lines, failures = run(args, names)
    write_record(args.record, lines)
    print(f"gds_xor: selftest: moved cell with --held base, {len(failures)} held layers differ:")
    for failure in failures:
        print(f"  {failure}")
    if not any(" Activ." in failure or " GatPoly." in failure for failure in failures):
        problems.append("the moved cell did not fail the held base layers on Activ or GatPoly")

    for problem in problems:
        print(f"gds_xor: selftest FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"gds_xor: selftest passed, records in {scratch}")


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files of the block layer by layer.")
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path)
    parser.add_argument("--top", default="cumbres_cmp")
    parser.add_argument("--record", type=Path)
    parser.add_argument("--held", nargs="+", default=[],
                        help="layers that must be unchanged: base, a kit layer (Metal5) or layer.purpose")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--layer-properties", type=Path)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--scratch", type=Path, help="folder for the selftest's planted copies")
    args = parser.parse_args()
    args.held = [word for item in args.held for word in item.replace(",", " ").split()]
    if args.layer_properties is None and os.environ.get("PDK_ROOT"):
        args.layer_properties = Path(os.environ["PDK_ROOT"]) / KIT_PROPERTIES

    try:
        names = read_layer_names(args.layer_properties)
        if args.selftest:
            selftest(args, names)
            return
        if args.new is None:
            raise CheckError("--new is missing")
        lines, failures = run(args, names)
    except CheckError as error:
        write_record(None if args.selftest else args.record, [f"gds_xor: FAIL: {error}"])
        sys.exit(f"gds_xor: FAIL: {error}")
    write_record(args.record, lines)
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
