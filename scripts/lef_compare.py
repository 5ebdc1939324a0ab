#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

ALLOWANCES = {"supply-order": "the supply pins' place in the pin order",
              "obstructions": "the obstruction shapes, which follow the layout inside the cell",
              "antenna-not-worse": "antenna values that cannot fail a chip net which passed with the old ones"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 4                          # shapes listed for each side of a difference

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}
MACRO_ITEMS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "PROPERTY")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY")
ANTENNA_STATEMENTS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                      "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                      "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
# These depend on the oxide model named by the ANTENNAMODEL line before them.
MODEL_ANTENNA = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
# The chip adds a pin's partial areas to its own wires and divides by the gate area, so more metal or
# cut is worse and more gate or diode is better. An absent value counts as 0. Any other antenna
# statement must stay as it is.
NOT_LARGER = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA"}
NOT_SMALLER = {"ANTENNAGATEAREA", "ANTENNADIFFAREA"}
GEOMETRY_STATEMENTS = {"RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"}

TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')


class CheckError(Exception):
    pass


# READING
def is_number(word):
    try:
        return Decimal(word).is_finite()
    except InvalidOperation:
        return False


# Numbers are compared by value, so that 2512.8 and 2512.80 are the same.
def number(word):
    return format(Decimal(word).normalize(), "f") if is_number(word) else word


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.words = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for word in TOKEN.findall(line.split("#", 1)[0]):
                self.words.append((word, line_number))
        self.at = 0

    def fail(self, message, line_number=None):
        if line_number is None:
            line_number = self.words[min(self.at, len(self.words) - 1)][1] if self.words else 0
        raise CheckError(f"{self.path}:{line_number}: cannot parse: {message}")

    def done(self):
        return self.at >= len(self.words)

    def next(self, inside):
        if self.done():
            self.fail(f"the file ends inside {inside}")
        word, line_number = self.words[self.at]
        self.at += 1
        return word, line_number

    def statement(self, first, inside):
        words = [first]
        while True:
            word, _ = self.next(inside)
            if word == ";":
                return tuple(words)
            words.append(word)


def read_geometry(reader, inside):
    shapes = []
    layer = None
    while True:
        word, line_number = reader.next(inside)
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement(word, inside)
            if len(words) < 2:
                reader.fail(f"LAYER without a name in {inside}", line_number)
            layer = words[1]
            continue
        if word not in GEOMETRY_STATEMENTS:
            reader.fail(f"'{word}' in {inside}", line_number)
        words = reader.statement(word, inside)
        if word in ("RECT", "POLYGON", "PATH") and layer is None:
            reader.fail(f"{word} before any LAYER in {inside}", line_number)
        if word == "CLASS":
            shapes.append((None, words))
        else:
            shapes.append((layer, tuple(number(item) for item in words)))


def read_pin(reader, name):
    pin = {"name": name, "statements": {}, "antenna": [], "models": [], "shapes": {}, "ports": 0}
    inside = f"pin {name}"
    model = "OXIDE1"
    while True:
        word, line_number = reader.next(inside)
        if word == "END":
            end, _ = reader.next(inside)
            if end != name:
                reader.fail(f"END {end} closes pin {name}", line_number)
            return pin
        if word == "PORT":
            port = pin["ports"]
            pin["ports"] += 1
            for layer, shape in read_geometry(reader, f"a port of pin {name}"):
                pin["shapes"].setdefault(layer or "(port class)", []).append((port, shape))
            continue
        if word in ANTENNA_STATEMENTS:
            words = reader.statement(word, inside)
            if word == "ANTENNAMODEL":
                if len(words) != 2:
                    reader.fail(f"ANTENNAMODEL needs one model in pin {name}", line_number)
                model = words[1]
                pin["models"].append(model)
                continue
            if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER") or not is_number(words[1]):
                reader.fail(f"'{' '.join(words)}' in pin {name}", line_number)
            layer = words[3] if len(words) == 4 else "(no layer)"
            key = (word, layer, model if word in MODEL_ANTENNA else "")
            pin["antenna"].append((key, number(words[1])))
            continue
        if word in PIN_ITEMS:
            pin["statements"].setdefault(word, []).append(reader.statement(word, inside)[1:])
            continue
        reader.fail(f"'{word}' in pin {name}", line_number)


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": [], "obstructions": None}
    inside = f"macro {name}"
    while True:
        word, line_number = reader.next(inside)
        if word == "END":
            end, _ = reader.next(inside)
            if end != name:
                reader.fail(f"END {end} closes macro {name}", line_number)
            return macro
        if word == "PIN":
            pin_name, _ = reader.next(inside)
            macro["pins"].append(read_pin(reader, pin_name))
            continue
        if word == "OBS":
            if macro["obstructions"] is not None:
                reader.fail(f"a second OBS in macro {name}", line_number)
            macro["obstructions"] = {}
            for layer, shape in read_geometry(reader, f"the obstructions of {name}"):
                macro["obstructions"].setdefault(layer or "(class)", []).append((0, shape))
            continue
        if word in MACRO_ITEMS:
            words = reader.statement(word, inside)
            macro["statements"].setdefault(word, []).append(tuple(number(item) for item in words[1:]))
            continue
        reader.fail(f"'{word}' in macro {name}", line_number)


def read_lef(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path} ({error})")
    reader = Reader(path, text)
    library = {}
    macros = []
    while not reader.done():
        word, line_number = reader.next("the library")
        if word in LIBRARY_STATEMENTS:
            library[word] = reader.statement(word, "the library")[1:]
        elif word == "UNITS":
            units = []
            while True:
                unit, unit_line = reader.next("UNITS")
                if unit == "END":
                    if reader.next("UNITS")[0] != "UNITS":
                        reader.fail("UNITS is not closed by END UNITS", unit_line)
                    break
                units.append(tuple(number(item) for item in reader.statement(unit, "UNITS")))
            library["UNITS"] = tuple(units)
        elif word == "MACRO":
            name, _ = reader.next("the library")
            macros.append(read_macro(reader, name))
        elif word == "END":
            end, _ = reader.next("the library")
            if end != "LIBRARY":
                reader.fail(f"END {end} outside a macro", line_number)
            if not reader.done():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"'{word}' outside a macro", line_number)

    # EXPECTED SECTIONS
    if "UNITS" not in library:
        raise CheckError(f"{path}: UNITS is missing")
    if len(macros) != 1:
        raise CheckError(f"{path}: a block LEF holds one macro, this one holds {len(macros)}")
    macro = macros[0]
    for keyword in ("CLASS", "SIZE"):
        if keyword not in macro["statements"]:
            raise CheckError(f"{path}: {keyword} of macro {macro['name']} is missing")
    if macro["obstructions"] is None:
        raise CheckError(f"{path}: OBS of macro {macro['name']} is missing")
    if not macro["pins"]:
        raise CheckError(f"{path}: macro {macro['name']} has no pins")
    names = Counter(pin["name"] for pin in macro["pins"])
    doubled = [name for name, count in names.items() if count > 1]
    if doubled:
        raise CheckError(f"{path}: pin {doubled[0]} is given {names[doubled[0]]} times")
    for pin in macro["pins"]:
        for keyword in ("DIRECTION", "USE"):
            if keyword not in pin["statements"]:
                raise CheckError(f"{path}: {keyword} of pin {pin['name']} is missing")
        if not any(layer != "(port class)" for layer in pin["shapes"]):
            raise CheckError(f"{path}: pin {pin['name']} has no shape")
        if not is_supply(pin) and not pin["antenna"]:
            raise CheckError(f"{path}: the antenna data of signal pin {pin['name']} is missing")
    return library, macro


def is_supply(pin):
    return any(words and words[0] in SUPPLY_USES for words in pin["statements"].get("USE", []))


# COMPARISON
def text(words):
    return " ".join(words) if words else "(none)"


def shape_text(shape):
    port, words = shape
    return " ".join(words) + (f" (port {port + 1})" if port else "")


def compare_shapes(label, old, new):
    lines = []
    for layer in sorted(set(old) | set(new)):
        before, after = old.get(layer, []), new.get(layer, [])
        if before == after:
            continue
        only_old = list((Counter(before) - Counter(after)).elements())
        only_new = list((Counter(after) - Counter(before)).elements())
        if not only_old and not only_new:
            lines.append(f"{label} on {layer}: the same {len(before)} shapes in another order")
            continue
        line = f"{label} on {layer}: {plural(len(before), 'shape')} in old, {len(after)} in new"
        for side, shapes in (("only in old", only_old), ("only in new", only_new)):
            if shapes:
                listed = "; ".join(shape_text(shape) for shape in shapes[:SHOWN])
                more = f" and {len(shapes) - SHOWN} more" if len(shapes) > SHOWN else ""
                line += f"; {side}: {listed}{more}"
        lines.append(line)
    return lines


def compare_antenna(name, old, new, allowed):
    differences, allowed_seen = [], []
    if old["models"] != new["models"]:
        differences.append(f"pin {name}: ANTENNAMODEL {' '.join(old['models']) or 'absent'} in old, "
                           f"{' '.join(new['models']) or 'absent'} in new")
    if old["antenna"] == new["antenna"]:
        return differences, allowed_seen
    # The allowance holds only where the model lines agree and each value is given once.
    before, after = dict_of_lists(old["antenna"]), dict_of_lists(new["antenna"])
    judged = "antenna-not-worse" in allowed and not differences
    for key in sorted(set(before) | set(after)):
        keyword, layer, model = key
        where = f"{keyword} on {layer}" + (f" ({model})" if model else "")
        if before.get(key) == after.get(key):
            continue
        line = (f"pin {name}: {where}: {', '.join(before.get(key, ['absent']))} in old, "
                f"{', '.join(after.get(key, ['absent']))} in new")
        if judged and not_worse(keyword, before.get(key, ["0"]), after.get(key, ["0"])):
            allowed_seen.append(line)
        elif judged:
            differences.append(line + (", larger" if keyword in NOT_LARGER else ", smaller"
                                       if keyword in NOT_SMALLER else ""))
        else:
            differences.append(line)
    if not differences and not allowed_seen:
        line = f"pin {name}: the same antenna data in another order"
        (allowed_seen if judged else differences).append(line)
    return differences, allowed_seen


def not_worse(keyword, before, after):
    if len(before) != 1 or len(after) != 1:
        return False
    if keyword in NOT_LARGER:
        return Decimal(after[0]) <= Decimal(before[0])
    if keyword in NOT_SMALLER:
        return Decimal(after[0]) >= Decimal(before[0])
    return False


def dict_of_lists(pairs):
    result = {}
    for key, value in pairs:
        result.setdefault(key, []).append(value)
    return result


def compare_order(old_pins, new_pins, allowed):
    old_order = [pin["name"] for pin in old_pins]
    new_order = [pin["name"] for pin in new_pins]
    common = set(old_order) & set(new_order)
    old_order = [name for name in old_order if name in common]
    new_order = [name for name in new_order if name in common]
    if old_order == new_order:
        return [], []
    supply = {pin["name"] for pin in old_pins + new_pins if is_supply(pin)}
    moved = [f"{name} at {old_order.index(name) + 1} in old, {new_order.index(name) + 1} in new"
             for name in old_order if old_order.index(name) != new_order.index(name)]
    signal_same = [name for name in old_order if name not in supply] == \
                  [name for name in new_order if name not in supply]
    if signal_same:
        shown = [line for line in moved if line.split()[0] in supply]
        text_line = f"pin order: the supply pins moved ({'; '.join(shown)})"
        if "supply-order" in allowed:
            return [], [text_line]
        return [text_line], []
    listed = "; ".join(moved[:SHOWN]) + (f" and {len(moved) - SHOWN} more" if len(moved) > SHOWN else "")
    return [f"pin order: signal pins moved ({listed})"], []


def compare(old_path, new_path, allowed):
    old_library, old = read_lef(old_path)
    new_library, new = read_lef(new_path)
    differences = []
    allowed_seen = []

    for keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
        before, after = old_library.get(keyword), new_library.get(keyword)
        if before != after:
            differences.append(f"{keyword}: {render(before)} in old, {render(after)} in new")
    if old["name"] != new["name"]:
        differences.append(f"macro name: {old['name']} in old, {new['name']} in new")
    for keyword in MACRO_ITEMS:
        before, after = old["statements"].get(keyword), new["statements"].get(keyword)
        if before != after:
            differences.append(f"{keyword}: {render(before)} in old, {render(after)} in new")

    old_pins = {pin["name"]: pin for pin in old["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for name in old_pins:
        if name not in new_pins:
            differences.append(f"pin {name}: only in old")
    for name in new_pins:
        if name not in old_pins:
            differences.append(f"pin {name}: only in new")
    order_differences, order_allowed = compare_order(old["pins"], new["pins"], allowed)
    differences += order_differences
    allowed_seen += order_allowed

    for name, before in old_pins.items():
        after = new_pins.get(name)
        if after is None:
            continue
        for keyword in PIN_ITEMS:
            if before["statements"].get(keyword) != after["statements"].get(keyword):
                differences.append(f"pin {name}: {keyword} {render(before['statements'].get(keyword))} in old, "
                                   f"{render(after['statements'].get(keyword))} in new")
        if before["ports"] != after["ports"]:
            differences.append(f"pin {name}: {before['ports']} ports in old, {after['ports']} in new")
        antenna_differences, antenna_allowed = compare_antenna(name, before, after, allowed)
        differences += antenna_differences
        allowed_seen += antenna_allowed
        differences += compare_shapes(f"pin {name}: shapes", before["shapes"], after["shapes"])
    obstruction_differences = compare_shapes("obstructions", old["obstructions"], new["obstructions"])
    if "obstructions" in allowed:
        allowed_seen += obstruction_differences
    else:
        differences += obstruction_differences

    supply = sum(is_supply(pin) for pin in old["pins"])
    summary = [
        f"macro {old['name']}, " + ", ".join(f"{keyword} {render(old['statements'].get(keyword))}"
                                              for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")),
        f"old: {len(old['pins'])} pins ({len(old['pins']) - supply} signal, {supply} supply), "
        f"{count_shapes(old)} pin shapes, {sum(len(pin['antenna']) for pin in old['pins'])} antenna values, "
        f"obstructions on {len(old['obstructions'])} layers ({', '.join(sorted(old['obstructions']))})",
        f"new: {len(new['pins'])} pins, {count_shapes(new)} pin shapes, "
        f"{sum(len(pin['antenna']) for pin in new['pins'])} antenna values, "
        f"obstructions on {len(new['obstructions'])} layers",
    ]
    return summary, differences, allowed_seen


def render(value):
    if value is None:
        return "absent"
    if value and isinstance(value[0], tuple):
        return "; ".join(text(words) for words in value)
    return text(value)


def count_shapes(macro):
    return sum(len(shapes) for pin in macro["pins"] for shapes in pin["shapes"].values())


def report(old_path, new_path, allowed):
    summary, differences, allowed_seen = compare(old_path, new_path, allowed)
    header = ["LEF comparison", f"old: {old_path}", f"new: {new_path}",
              f"allowed: {', '.join(ALLOWANCES[item] for item in allowed) if allowed else 'nothing'}"]
    return record_lines(header, summary, differences, allowed_seen, "allowed"), differences


def record_lines(header, summary, differences, allowed_seen, allowed_label):
    lines = header + [""] + summary + [""]
    lines += [f"allowed: {line}" for line in allowed_seen]
    lines += [f"differs: {line}" for line in differences]
    if not allowed_seen and not differences:
        lines.append("no difference")
    lines.append(f"verdict: {'FAIL' if differences else 'PASS'} ({plural(len(differences), 'difference')}, "
                 f"{len(allowed_seen)} {allowed_label})")
    return lines


# ANTENNA DATA AGAINST A LATER RELEASE
# A chip that took the later release has checked its nets with that release's partial areas, so a
# partial area may reach the larger of the two. Gate and diffusion areas still count from the old one.
def compare_bounded(old_path, bound_path, new_path):
    macros = {side: read_lef(path)[1] for side, path in (("old", old_path), ("bound", bound_path), ("new", new_path))}
    pins = {side: {pin["name"]: pin for pin in macro["pins"]} for side, macro in macros.items()}
    differences, allowed_seen = [], []

    for name in sorted(set().union(*map(set, pins.values()))):
        missing = [side for side in pins if name not in pins[side]]
        if missing:
            differences.append(f"pin {name}: not in {' and '.join(missing)}")

    for name, old in pins["old"].items():
        bound, new = pins["bound"].get(name), pins["new"].get(name)
        if bound is None or new is None:
            continue
        if old["models"] != new["models"]:
            differences.append(f"pin {name}: ANTENNAMODEL {' '.join(old['models']) or 'absent'} in old, "
                               f"{' '.join(new['models']) or 'absent'} in new")
            continue
        values = {side: dict_of_lists(pin["antenna"]) for side, pin in (("old", old), ("bound", bound), ("new", new))}
        for key in sorted(set(values["old"]) | set(values["new"]) | set(values["bound"])):
            keyword, layer, model = key
            given = {side: values[side].get(key, ["0"]) for side in values}
            line = (f"pin {name}: {keyword} on {layer}" + (f" ({model})" if model else "") + ": "
                    + ", ".join(f"{', '.join(values[side].get(key, ['absent']))} in {side}" for side in values))
            verdict = judge_bounded(keyword, given["old"], given["bound"], given["new"])
            if verdict == "allowed":
                allowed_seen.append(line + ", within bound")
            elif verdict:
                differences.append(f"{line}, {verdict}")

    new = macros["new"]
    summary = [f"macro {new['name']}: {len(new['pins'])} pins, "
               + ", ".join(f"{sum(len(pin['antenna']) for pin in macro['pins'])} antenna values in {side}"
                           for side, macro in macros.items())]
    return summary, differences, allowed_seen


# Gives None for a value no worse than the old one, "allowed" for a partial area above the old one
# but within the bound, else the reason that fails it.
def judge_bounded(keyword, old, bound, new):
    if len(old) > 1 or len(bound) > 1 or len(new) > 1:
        return "given more than once"
    value = Decimal(new[0])
    if keyword in NOT_LARGER:
        if value <= Decimal(old[0]):
            return None
        return "allowed" if value <= Decimal(bound[0]) else "larger than old and bound"
    if keyword in NOT_SMALLER:
        return None if value >= Decimal(old[0]) else "smaller than old"
    return None if new == old else "changed"


def report_bounded(old_path, bound_path, new_path):
    summary, differences, allowed_seen = compare_bounded(old_path, bound_path, new_path)
    header = ["LEF antenna comparison", f"old: {old_path}", f"bound: {bound_path}", f"new: {new_path}",
              "rule: partial metal and cut areas no larger than the larger of old and bound, gate and diffusion "
              "areas no smaller than old, other antenna values as in old"]
    return record_lines(header, summary, differences, allowed_seen, "within bound"), differences


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def write_record(path, lines):
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")


# SELFTEST
def pin_blocks(lines):
    blocks = []
    block = None
    for index, line in enumerate(lines):
        words = line.split()
        if block is None and len(words) == 2 and words[0] == "PIN":
            block = {"name": words[1], "start": index, "supply": False}
        elif block is not None and len(words) > 1 and words[0] == "USE":
            block["supply"] = words[1] in SUPPLY_USES
        elif block is not None and words == ["END", block["name"]]:
            block["end"] = index
            blocks.append(block)
            block = None
    return blocks


def first_signal_pin(lines):
    return next(block for block in pin_blocks(lines) if not block["supply"])


def shifted(line, positions, step, indent):
    words = line.split()
    for position in positions:
        words[position] = str(Decimal(words[position]) + Decimal(step))
    return indent + " ".join(words)


# Each plant edits a copy of the LEF's lines and gives back the copy, the text that the comparison
# must print and a description.
def plant_pin_moved(lines):
    pin = first_signal_pin(lines)
    index = next(number for number in range(pin["start"], pin["end"]) if lines[number].split()[:1] == ["RECT"])
    lines[index] = shifted(lines[index], (1, 3), "5", "        ")
    return lines, f"pin {pin['name']}: shapes on", f"{pin['name']} moved by 5 um"


def plant_antenna_changed(lines):
    index = next(number for number, line in enumerate(lines) if line.split()[:1] == ["ANTENNAGATEAREA"])
    name = next(block["name"] for block in pin_blocks(lines) if block["start"] < index < block["end"])
    lines[index] = shifted(lines[index], (1,), "0.0001", "      ")
    return lines, f"pin {name}: ANTENNAGATEAREA", f"gate area of {name} raised by 0.0001 um2"


def antenna_line(lines, keyword):
    index = next(number for number, line in enumerate(lines)
                 if line.split()[:1] == [keyword] and Decimal(line.split()[1]) > 0)
    name = next(block["name"] for block in pin_blocks(lines) if block["start"] < index < block["end"])
    return index, name, lines[index].split()[3]


def halved(line):
    words = line.split()
    words[1] = str(Decimal(words[1]) / 2)
    return line[:len(line) - len(line.lstrip())] + " ".join(words)


def plant_partial_area_raised(lines):
    index, name, layer = antenna_line(lines, "ANTENNAPARTIALMETALAREA")
    lines[index] = shifted(lines[index], (1,), "0.0001", "    ")
    return lines, f"differs: pin {name}: ANTENNAPARTIALMETALAREA on {layer}", \
        f"partial metal of {name} on {layer} raised by 0.0001 um2"


def plant_partial_area_lowered(lines):
    index, name, layer = antenna_line(lines, "ANTENNAPARTIALMETALAREA")
    lines[index] = halved(lines[index])
    return lines, f"allowed: pin {name}: ANTENNAPARTIALMETALAREA on {layer}", \
        f"partial metal of {name} on {layer} halved"


def plant_partial_area_added(lines):
    cut_layers = sorted({line.split()[3] for line in lines if line.split()[:1] == ["ANTENNAPARTIALCUTAREA"]})
    for pin in pin_blocks(lines):
        if pin["supply"]:
            continue
        own = {lines[number].split()[3] for number in range(pin["start"], pin["end"])
               if lines[number].split()[:1] == ["ANTENNAPARTIALCUTAREA"]}
        missing = [layer for layer in cut_layers if layer not in own]
        if missing:
            index = next(number for number in range(pin["start"], pin["end"]) if lines[number].split()[:1] == ["USE"])
            lines.insert(index + 1, f"    ANTENNAPARTIALCUTAREA 0.0361 LAYER {missing[0]} ;")
            return lines, f"differs: pin {pin['name']}: ANTENNAPARTIALCUTAREA on {missing[0]}: absent in old", \
                f"cut on {missing[0]} added to {pin['name']}"
    raise StopIteration


def plant_partial_area_removed(lines):
    index, name, layer = antenna_line(lines, "ANTENNAPARTIALCUTAREA")
    return lines[:index] + lines[index + 1:], f"allowed: pin {name}: ANTENNAPARTIALCUTAREA on {layer}", \
        f"cut of {name} on {layer} removed"


def plant_gate_area_lowered(lines):
    index, name, layer = antenna_line(lines, "ANTENNAGATEAREA")
    lines[index] = halved(lines[index])
    return lines, f"differs: pin {name}: ANTENNAGATEAREA on {layer}", f"gate area of {name} halved"


def plant_diff_area_lowered(lines):
    index, name, layer = antenna_line(lines, "ANTENNADIFFAREA")
    lines[index] = halved(lines[index])
    return lines, f"differs: pin {name}: ANTENNADIFFAREA on {layer}", f"diffusion area of {name} halved"


def plant_model_changed(lines):
    index = next(number for number, line in enumerate(lines) if line.split()[:1] == ["ANTENNAMODEL"])
    name = next(block["name"] for block in pin_blocks(lines) if block["start"] < index < block["end"])
    lines[index] = "    ANTENNAMODEL OXIDE2 ;"
    return lines, f"differs: pin {name}: ANTENNAMODEL", f"oxide model of {name} changed"


def plant_obstruction_removed(lines):
    start = next(number for number, line in enumerate(lines) if line.split() == ["OBS"])
    first = [number for number in range(start, len(lines)) if lines[number].split()[:1] == ["LAYER"]][-1]
    last = first + 1
    while lines[last].split()[:1] in (["RECT"], ["POLYGON"]):
        last += 1
    layer = lines[first].split()[1]
    return lines[:first] + lines[last:], f"obstructions on {layer}", f"obstructions on {layer} removed"


def plant_pin_dropped(lines):
    pin = [block for block in pin_blocks(lines) if not block["supply"]][-1]
    return lines[:pin["start"]] + lines[pin["end"] + 1:], f"pin {pin['name']}: only in old", f"{pin['name']} dropped"


def plant_size_changed(lines):
    index = next(number for number, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    lines[index] = shifted(lines[index], (1,), "0.48", "  ")
    return lines, "differs: SIZE", "SIZE wider by 0.48 um"


def plant_direction_changed(lines):
    pin = first_signal_pin(lines)
    index = next(number for number in range(pin["start"], pin["end"]) if lines[number].split()[:1] == ["DIRECTION"])
    lines[index] = "    DIRECTION OUTPUT ;" if "INPUT" in lines[index] else "    DIRECTION INPUT ;"
    return lines, f"pin {pin['name']}: DIRECTION", f"direction of {pin['name']} changed"


def plant_signal_swapped(lines):
    signal = [block for block in pin_blocks(lines) if not block["supply"]]
    first, second = signal[0], signal[1]
    if second["start"] != first["end"] + 1:
        raise CheckError(f"pins {first['name']} and {second['name']} are not next to each other")
    swapped = lines[second["start"]:second["end"] + 1] + lines[first["start"]:first["end"] + 1]
    return lines[:first["start"]] + swapped + lines[second["end"] + 1:], "pin order: signal pins moved", \
        f"{first['name']} and {second['name']} swapped, supply order allowed"


def plant_supply_moved(lines):
    blocks = pin_blocks(lines)
    supply = [block for block in blocks if block["supply"]]
    if not supply:
        raise CheckError("the LEF has no supply pin to move")
    moved = [line for block in supply for line in lines[block["start"]:block["end"] + 1]]
    kept = [line for number, line in enumerate(lines)
            if not any(block["start"] <= number <= block["end"] for block in supply)]
    rest = pin_blocks(kept)
    at_start = supply[0]["start"] < first_signal_pin(lines)["start"]
    where = rest[-1]["end"] + 1 if at_start else rest[0]["start"]
    return kept[:where] + moved + kept[where:], "pin order: the supply pins moved", \
        f"supply pins moved {'to the end' if at_start else 'to the start'}"


def plant_pins_removed(lines):
    blocks = pin_blocks(lines)
    kept = [line for number, line in enumerate(lines)
            if not any(block["start"] <= number <= block["end"] for block in blocks)]
    return kept, "has no pins", "no pins in either"


def plant_size_removed(lines):
    return [line for line in lines if line.split()[:1] != ["SIZE"]], "SIZE of macro", "SIZE removed"


def plant_obstructions_removed(lines):
    start = next(number for number, line in enumerate(lines) if line.split() == ["OBS"])
    end = next(number for number in range(start, len(lines)) if lines[number].split() == ["END"])
    return lines[:start] + lines[end + 1:], "OBS of macro", "OBS removed"


def plant_antenna_removed(lines):
    pin = first_signal_pin(lines)
    kept = [line for number, line in enumerate(lines)
            if not (pin["start"] < number < pin["end"] and line.lstrip().startswith("ANTENNA"))]
    return kept, f"antenna data of signal pin {pin['name']} is missing", f"antenna data of {pin['name']} removed"


def plant_unknown_statement(lines):
    index = next(number for number, line in enumerate(lines) if line.split()[:1] == ["CLASS"])
    return lines[:index + 1] + ["  DENSITY 0.5 ;"] + lines[index + 1:], "cannot parse: 'DENSITY'", \
        "statement it does not know"


def scratch_copy(source, scratch):
    scratch.mkdir(parents=True, exist_ok=True)
    original = scratch / "original.lef"
    try:
        shutil.copyfile(source, original)
    except OSError as error:
        raise CheckError(f"cannot copy {source} ({error})")
    return original, original.read_text().splitlines()


def selftest(source, scratch):
    original, lines = scratch_copy(source, scratch)
    read_lef(original)

    def planted(plant):
        try:
            content, expected, what = plant(list(lines))
        except (StopIteration, IndexError):
            raise CheckError(f"{source} has nothing that {plant.__name__} can change")
        path = scratch / f"{plant.__name__[6:]}.lef"
        path.write_text("\n".join(content) + "\n")
        return path, expected, what

    # Each case: description, old, new, allowances, whether it must pass, text it must print.
    same = scratch / "same.lef"
    shutil.copyfile(original, same)
    cases = [("identical copy", original, same, [], True, "verdict: PASS")]
    for plant in (plant_pin_moved, plant_antenna_changed, plant_obstruction_removed, plant_pin_dropped,
                  plant_size_changed, plant_direction_changed, plant_signal_swapped):
        path, expected, what = planted(plant)
        cases.append((what, original, path, ["supply-order"], False, expected))
    path, expected, what = planted(plant_supply_moved)
    cases.append((f"{what}, allowed", original, path, ["supply-order"], True, f"allowed: {expected}"))
    cases.append((f"{what}, not allowed", original, path, [], False, f"differs: {expected}"))
    path, expected, what = planted(plant_obstruction_removed)
    cases.append((f"{what}, allowed", original, path, ["obstructions"], True, f"allowed: {expected}"))
    path, expected, what = planted(plant_pin_moved)
    cases.append((f"{what}, obstructions allowed", original, path, ["obstructions"], False, expected))
    cases.append(("old LEF unreadable", scratch / "absent.lef", original, [], False, "cannot read"))

    # Antenna values under the allowance: worse ones fail, better ones pass.
    not_worse = ["supply-order", "antenna-not-worse"]
    for plant in (plant_partial_area_raised, plant_partial_area_added, plant_gate_area_lowered,
                  plant_diff_area_lowered, plant_model_changed):
        path, expected, what = planted(plant)
        cases.append((f"{what}, antenna-not-worse", original, path, not_worse, False, expected))
    for plant in (plant_partial_area_lowered, plant_partial_area_removed):
        path, expected, what = planted(plant)
        cases.append((f"{what}, antenna-not-worse", original, path, not_worse, True, expected))
        cases.append((f"{what}, not allowed", original, path, ["supply-order"], False,
                      expected.replace("allowed:", "differs:")))
    path, expected, what = planted(plant_antenna_changed)
    cases.append((f"{what}, antenna-not-worse", original, path, not_worse, True, f"allowed: {expected}"))

    path, expected, what = planted(plant_pins_removed)
    cases.append((what, path, path, [], False, expected))
    for plant in (plant_size_removed, plant_obstructions_removed, plant_antenna_removed, plant_unknown_statement):
        path, expected, what = planted(plant)
        cases.append((what, original, path, [], False, expected))

    run_cases([(what, ["--old", old, "--new", new] + (["--allow", *allowed] if allowed else []), should_pass, expected)
               for what, old, new, allowed, should_pass, expected in cases], scratch)


# The bounded comparison must pass on the LEF as it is and on a partial area raised within the bound,
# and fail on planted copies with a partial area above both LEFs, a gate or diffusion area below the
# old one, a pin dropped, a line it cannot parse and an unreadable bound.
def selftest_bounded(old_path, bound_path, source, scratch):
    original, lines = scratch_copy(source, scratch)
    values = {side: {pin["name"]: dict_of_lists(pin["antenna"]) for pin in read_lef(path)[1]["pins"]}
              for side, path in (("old", old_path), ("bound", bound_path), ("new", original))}

    def value(side, name, key):
        return Decimal(values[side].get(name, {}).get(key, ["0"])[0])

    def choose(side, keyword, condition, what):
        for name, antenna in values[side].items():
            for key in antenna:
                if key[0] == keyword and name in values["new"] and len(values["new"][name].get(key, [])) < 2 \
                        and condition(name, key):
                    return name, key
        raise CheckError(f"{source} has no {what}")

    # A partial area that the new LEF does not give is added after the pin's USE line.
    def planted(label, name, key, new_value):
        block = next(block for block in pin_blocks(lines) if block["name"] == name)
        content = list(lines)
        index = next((number for number in range(block["start"], block["end"])
                      if content[number].split()[:1] == [key[0]] and content[number].split()[3:4] == [key[1]]), None)
        if index is None:
            index = next(number for number in range(block["start"], block["end"]) if content[number].split()[:1] == ["USE"])
            content.insert(index + 1, f"    {key[0]} {new_value} LAYER {key[1]} ;")
        else:
            words = content[index].split()
            words[1] = str(new_value)
            content[index] = content[index][:len(content[index]) - len(content[index].lstrip())] + " ".join(words)
        planted_path = scratch / f"{label}.lef"
        planted_path.write_text("\n".join(content) + "\n")
        return planted_path, f"pin {name}: {key[0]} on {key[1]}"

    def write(label, content):
        planted_path = scratch / f"{label}.lef"
        planted_path.write_text("\n".join(content) + "\n")
        return planted_path

    def ceiling(name, key):
        return max(value("old", name, key), value("bound", name, key))

    cases = [("unchanged", original, bound_path, True, "verdict: PASS")]

    name, key = choose("bound", "ANTENNAPARTIALMETALAREA",
                       lambda name, key: value("bound", name, key) > value("old", name, key),
                       "partial metal area that the bound raised over the old LEF")
    path, where = planted("metal_above_bound", name, key, ceiling(name, key) + Decimal("0.001"))
    cases.append((f"partial metal of {name} on {key[1]} above {ceiling(name, key)}", path, bound_path, False,
                  f"differs: {where}"))
    within = (value("old", name, key) + value("bound", name, key)) / 2
    path, where = planted("metal_within_bound", name, key, within)
    cases.append((f"partial metal of {name} on {key[1]} at {within}, within the bound", path, bound_path, True,
                  f"allowed: {where}"))

    name, key = choose("new", "ANTENNAPARTIALCUTAREA", lambda name, key: True, "partial cut area")
    path, where = planted("cut_above_bound", name, key, ceiling(name, key) + Decimal("0.0001"))
    cases.append((f"partial cut of {name} on {key[1]} above {ceiling(name, key)}", path, bound_path, False,
                  f"differs: {where}"))

    for keyword, label in (("ANTENNAGATEAREA", "gate"), ("ANTENNADIFFAREA", "diffusion")):
        name, key = choose("new", keyword, lambda name, key: value("old", name, key) > 0,
                           f"{label} area in the old LEF")
        lowered = value("old", name, key) - Decimal("0.0001")
        path, where = planted(f"{label}_below_old", name, key, lowered)
        cases.append((f"{label} area of {name} at {lowered}, below the old LEF", path, bound_path, False,
                      f"differs: {where}"))

    content, expected, what = plant_pin_dropped(list(lines))
    cases.append((what, write("pin_dropped", content), bound_path, False, expected.replace("only in old", "not in new")))
    content, expected, what = plant_unknown_statement(list(lines))
    cases.append((what, write("unknown_statement", content), bound_path, False, expected))
    cases.append(("bound unreadable", original, scratch / "absent.lef", False, "cannot read"))

    run_cases([(what, ["--old", old_path, "--bound", bound, "--new", new], should_pass, expected)
               for what, new, bound, should_pass, expected in cases], scratch)


# Each case: description, arguments, whether it must pass, text it must print.
def run_cases(cases, scratch):
    problems = []
    for what, arguments, should_pass, expected in cases:
        command = [sys.executable, __file__, *map(str, arguments)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        name = re.sub(r"[^a-z0-9]+", "_", what.lower()).strip("_")
        (scratch / f"{name}.txt").write_text(output)
        passed = result.returncode == 0
        verdict = "passes" if passed else "fails"
        if passed != should_pass:
            problems.append(f"{what}: {verdict}, and it must {'pass' if should_pass else 'fail'} (see {name}.txt)")
        elif expected not in output:
            problems.append(f"{what}: {verdict} without '{expected}' (see {name}.txt)")
        last = next((line for line in reversed(output.splitlines()) if line.strip()), "")
        print(f"lef_compare: selftest: {what}: {verdict}: {last}")

    for problem in problems:
        print(f"lef_compare: selftest FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"lef_compare: selftest passed, {len(cases)} cases, records in {scratch}")


def main():
    parser = argparse.ArgumentParser(description="Compares two block LEF views.")
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path)
    parser.add_argument("--bound", type=Path,
                        help="a later release's LEF: only antenna data is compared, and partial areas may reach "
                             "the larger of --old's and this one's")
    parser.add_argument("--allow", nargs="+", default=[], choices=sorted(ALLOWANCES),
                        help="differences that do not fail the comparison")
    parser.add_argument("--record", type=Path)
    parser.add_argument("--selftest", action="store_true", help="plant faults into copies of --old")
    parser.add_argument("--scratch", type=Path, help="folder for the selftest's planted copies")
    args = parser.parse_args()

    try:
        scratch = args.scratch or Path(tempfile.mkdtemp(prefix="lef_compare_"))
        if args.bound and args.allow:
            raise CheckError("--allow does not apply with --bound")
        if args.selftest and args.bound:
            if args.new is None:
                raise CheckError("--new is missing")
            selftest_bounded(args.old, args.bound, args.new, scratch)
            return
        if args.selftest:
            selftest(args.old, scratch)
            return
        if args.new is None:
            raise CheckError("--new is missing")
        if args.bound:
            lines, differences = report_bounded(args.old, args.bound, args.new)
        else:
            lines, differences = report(args.old, args.new, args.allow)
    except CheckError as error:
        write_record(None if args.selftest else args.record, [f"lef_compare: FAIL: {error}"])
        sys.exit(f"lef_compare: FAIL: {error}")
    write_record(args.record, lines)
    print("\n".join(lines))
    if differences:
        sys.exit(1)


if __name__ == "__main__":
    main()
