import json
import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
BASE_DESIGN = REPOSITORY / "design.json"
WINDOW_DEFINE = "CMP_WINDOW"

_DEFINE_LINE = re.compile(r"^\s*`define\s+(\w+)(?:\s+(.*?))?\s*(?://.*)?$")


class DesignError(ValueError):
    pass


def _window_value(text, where):
    value = text.strip().replace("_", "")
    if not re.fullmatch(r"[0-9]+", value):
        raise DesignError(f"{WINDOW_DEFINE} is {text!r} in {where}, not a decimal number")
    window = int(value)
    if window < 4 or window & (window - 1):
        raise DesignError(f"{WINDOW_DEFINE} is {window} in {where}, not a power of two from 4 up")
    return window


def package_window(path):
    """Default of the `define CMP_WINDOW in an RTL file, or None when the file has none."""
    values = set()
    for line in Path(path).read_text().splitlines():
        match = _DEFINE_LINE.match(line)
        if match and match.group(1) == WINDOW_DEFINE:
            values.add(_window_value(match.group(2) or "", path))
    if len(values) > 1:
        raise DesignError(f"{path} defines {WINDOW_DEFINE} as {sorted(values)}")
    return values.pop() if values else None


def _defines(section, where):
    defines = section.get("defines", [])
    if not isinstance(defines, list) or not all(isinstance(item, str) for item in defines):
        raise DesignError(f"'defines' in {where} is not a list of strings")
    return defines


def design_window(path, root=None):
    """WINDOW of a design: its CMP_WINDOW define, else the RTL default, else an error."""
    path = Path(path)
    root = Path(root) if root is not None else REPOSITORY
    design = json.loads(path.read_text())

    # DEFINES OF THE DESIGN AND ITS BENCH
    values = set()
    sections = [("top level", design)]
    if isinstance(design.get("bench"), dict):
        sections.append(("bench", design["bench"]))
    for name, section in sections:
        for define in _defines(section, f"{path} ({name})"):
            key, _, value = define.partition("=")
            if key.strip() == WINDOW_DEFINE:
                values.add(_window_value(value, f"{path} ({name})"))
    if len(values) > 1:
        raise DesignError(f"{path} sets {WINDOW_DEFINE} to {sorted(values)}")
    if values:
        return values.pop()

    # DEFAULT IN THE RTL
    defaults = set()
    for name in design.get("files", []):
        source = root / name
        if not source.is_file():
            raise DesignError(f"{path} lists {name}, which is not in {root}")
        value = package_window(source)
        if value is not None:
            defaults.add(value)
    if len(defaults) > 1:
        raise DesignError(f"the files of {path} default {WINDOW_DEFINE} to {sorted(defaults)}")
    if not defaults:
        raise DesignError(f"neither {path} nor its files give {WINDOW_DEFINE}")
    return defaults.pop()


BASE_WINDOW = design_window(BASE_DESIGN)
