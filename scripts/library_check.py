#!/usr/bin/env python3
"""One chip library for two cells.

The chip reads the hand-off views of several cells into one library: the netlists into one design,
the GDS files into one layout, the LEFs and the Libertys into one session per corner. A name that
two views define must then mean the same thing in both. This check reads two sets of views, lists
every name that each defines (modules, GDS cells, LEF macros, vias, sites and layers, Liberty
libraries and cells) and fails on any name that both define with different content.

Each set of views is given as DIR/TOP, which names DIR/TOP.v, DIR/TOP.gds, DIR/TOP.lef and
DIR/TOP_{slow,typ,fast}.lib. A missing file, an unreadable view or a view with no name in it is an
error, never a pass.

--selftest plants a clash in a scratch copy of the second set of views for each kind of view and
requires the check to fail on each, naming the planted name.
"""
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


class CheckError(Exception):
    pass


# READING
def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def normal(text):
    """Text with runs of white space made one space, so that layout of the file does not count."""
    return " ".join(text.split())


def netlist_names(path):
    """Modules of a Verilog netlist: name -> text of the module."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        if name in modules:
            raise CheckError(f"{path}: module {name} is declared twice")
        modules[name] = normal(match.group(0))
    opened = len(re.findall(r"\bmodule\b", text))
    if opened != len(modules):
        raise CheckError(f"{path}: {opened} module keywords but {len(modules)} complete modules")
    if not modules:
        raise CheckError(f"{path}: no module")
    return {("module", name): body for name, body in modules.items()}


LEF_BLOCKS = ("MACRO", "VIA", "VIARULE", "SITE", "LAYER", "NONDEFAULTRULE")


def lef_names(path):
    """Named blocks of a LEF file: (kind, name) -> text of the block."""
    lines = read_text(path).splitlines()
    names = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in LEF_BLOCKS and len(words) >= 2:
            kind, name = words[0], words[1]
            end = index + 1
            while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise CheckError(f"{path}: {kind} {name} at line {index + 1} has no END {name}")
            key = (kind.lower(), name)
            if key in names:
                raise CheckError(f"{path}: {kind} {name} is defined twice")
            names[key] = normal("\n".join(lines[index:end + 1]))
            index = end + 1
        else:
            index += 1
    if not any(kind == "macro" for kind, _ in names):
        raise CheckError(f"{path}: no MACRO")
    return names


def liberty_groups(text, path):
    """Top-level library name and the cell groups of a Liberty file."""
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, flags=re.M)
    if not library:
        raise CheckError(f"{path}: no library group")
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, flags=re.M):
        depth, position = 1, match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        if depth:
            raise CheckError(f"{path}: cell {match.group(1)} is not closed")
        if match.group(1) in cells:
            raise CheckError(f"{path}: cell {match.group(1)} is defined twice")
        cells[match.group(1)] = normal(text[match.start():position])
    if not cells:
        raise CheckError(f"{path}: no cell group")
    return library.group(1), cells


def liberty_names(prefix):
    """Liberty libraries and cells of the three corners. A library name is one name per corner,
    since the chip reads the two cells' views of one corner into one session."""
    names = {}
    for corner in CORNERS:
        path = f"{prefix}_{corner}.lib"
        library, cells = liberty_groups(read_text(path), path)
        names[("library", f"{corner}: {library}")] = f"the {corner} Liberty of {Path(prefix).name}"
        for cell, body in cells.items():
            names[("cell", f"{corner}: {cell}")] = body
    return names


def gds_names(path):
    """Cells of a GDS file: name -> digest of its shapes, texts and instances."""
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout Python module is missing: run with the Python that has it")
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layers = [(index, str(layout.get_info(index))) for index in layout.layer_indexes()]
    names = {("unit", "database unit"): f"{layout.dbu:.6g} um"}
    for cell in layout.each_cell():
        digest = hashlib.sha256()
        for index, info in sorted(layers, key=lambda item: item[1]):
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"layer {info}\n".encode())
                digest.update("\n".join(shapes).encode())
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cell_inst}" for inst in cell.each_inst())
        digest.update("\ninstances\n".encode())
        digest.update("\n".join(instances).encode())
        names[("cell", cell.name)] = digest.hexdigest()
    if len(names) == 1:
        raise CheckError(f"{path}: no cell")
    return names


def view_names(prefix):
    """Every name that one cell's views define, by kind of view."""
    return {
        "netlist": netlist_names(f"{prefix}.v"),
        "GDS": gds_names(f"{prefix}.gds"),
        "LEF": lef_names(f"{prefix}.lef"),
        "Liberty": liberty_names(prefix),
    }


# COMPARING
def compare(first, second):
    """Rows of (view, defined in first, in second, shared, same, clashes) and the clashes."""
    rows, clashes = [], []
    for view in first:
        a, b = first[view], second[view]
        shared = sorted(set(a) & set(b))
        clashed = [key for key in shared if a[key] != b[key]]
        # Two libraries of one corner with the same name are one library to the chip's timer,
        # whatever they hold.
        clashed += [key for key in shared if key[0] == "library" and key not in clashed]
        rows.append((view, len(a), len(b), len(shared), len(shared) - len(clashed), len(clashed)))
        clashes += [(view, key) for key in clashed]
    return rows, clashes


def report(first, second, rows, clashes):
    lines = [f"One library: {first} and {second}",
             f"{'view':<9}{'first':>8}{'second':>8}{'shared':>8}{'same':>8}{'clash':>8}"]
    for view, a, b, shared, same, clashed in rows:
        lines.append(f"{view:<9}{a:>8}{b:>8}{shared:>8}{same:>8}{clashed:>8}")
    for view, (kind, name) in clashes:
        lines.append(f"clash: {view} {kind} {name} is defined in both with different content")
    lines.append("library check: " + ("PASS" if not clashes else f"FAIL, {len(clashes)} names clash"))
    return "\n".join(lines)


def run(first, second, record=None):
    rows, clashes = compare(view_names(first), view_names(second))
    text = report(first, second, rows, clashes)
    print(text)
    if record:
        Path(record).parent.mkdir(parents=True, exist_ok=True)
        Path(record).write_text(text + "\n")
    return not clashes


# SELF-TEST
def plant_gds(source, target, first_gds):
    """Move one shape of the first via cell of the supply grid (VIA_via..., written by the flow, not
    the kit) that both GDS files hold: the copy's cell keeps its name but not its content."""
    import klayout.db as db
    other = db.Layout()
    other.read(first_gds)
    theirs = {cell.name for cell in other.each_cell()}
    layout = db.Layout()
    layout.read(source)
    for cell in sorted(layout.each_cell(), key=lambda c: c.name):
        if cell.name in theirs and cell.name.startswith("VIA_via"):
            for index in layout.layer_indexes():
                for shape in cell.shapes(index).each():
                    shape.transform(db.Trans(db.Vector(5, 0)))
                    layout.update()
                    layout.write(target)
                    return cell.name
    raise CheckError("self-test: the two GDS files share no via cell of the supply grid to plant a clash in")


def selftest(first, second, scratch):
    scratch = Path(scratch)
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    top = Path(second).name
    first_top = Path(first).name

    def copy_views(case):
        folder = scratch / case
        folder.mkdir()
        for suffix in [".v", ".gds", ".lef"] + [f"_{corner}.lib" for corner in CORNERS]:
            (folder / f"{top}{suffix}").symlink_to(Path(f"{second}{suffix}").resolve())
        return folder

    def replace(folder, suffix, old, new, count=1):
        path = folder / f"{top}{suffix}"
        text = Path(f"{second}{suffix}").read_text()
        if old not in text:
            raise CheckError(f"self-test: {old!r} not found in {second}{suffix}")
        path.unlink()
        path.write_text(text.replace(old, new, count))

    cases = []
    folder = copy_views("gds")
    (folder / f"{top}.gds").unlink()
    via = plant_gds(f"{second}.gds", str(folder / f"{top}.gds"), f"{first}.gds")
    cases.append(("a supply-grid via cell with one shape moved by 5 nm", folder, f"GDS cell {via}"))

    folder = copy_views("netlist")
    replace(folder, ".v", f"module {top} ", f"module {first_top} ")
    cases.append(("the top module named as the other cell's", folder, f"netlist module {first_top}"))

    folder = copy_views("lef")
    text = Path(f"{second}.lef").read_text()
    (folder / f"{top}.lef").unlink()
    (folder / f"{top}.lef").write_text(text.replace(f"MACRO {top}\n", f"MACRO {first_top}\n", 1)
                                       .replace(f"END {top}\n", f"END {first_top}\n", 1))
    cases.append(("the LEF macro named as the other cell's", folder, f"LEF macro {first_top}"))

    folder = copy_views("liberty")
    replace(folder, "_slow.lib", f"library ({top}_slow)", f"library ({first_top}_slow)")
    cases.append(("the slow library named as the other cell's", folder, f"Liberty library slow: {first_top}_slow"))

    failed = []
    for what, folder, expected in cases:
        rows, clashes = compare(view_names(first), view_names(str(folder / top)))
        text = report(first, str(folder / top), rows, clashes)
        named = [line for line in text.splitlines() if line.startswith(f"clash: {expected} ")]
        if not clashes:
            failed.append(f"{what}: the planted clash passed")
        elif not named:
            failed.append(f"{what}: failed without naming {expected}")
        else:
            print(f"library check self-test: {what}: fails as it must ({named[0]})")
    for line in failed:
        print(f"library check self-test: {line}", file=sys.stderr)
    print("library check self-test: " + ("PASS" if not failed else "FAIL"))
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", nargs=2, required=True, metavar="DIR/TOP",
                        help="the two cells' views, each as folder and top name")
    parser.add_argument("--record", help="file for the table")
    parser.add_argument("--selftest", action="store_true", help="plant a clash in each kind of view")
    parser.add_argument("--scratch", help="folder for the self-test's copies")
    args = parser.parse_args()
    try:
        if args.selftest:
            if not args.scratch:
                raise CheckError("--selftest needs --scratch")
            ok = selftest(args.views[0], args.views[1], args.scratch)
        else:
            ok = run(args.views[0], args.views[1], args.record)
    except CheckError as error:
        print(f"library check: ERROR: {error}", file=sys.stderr)
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
