#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGN = ROOT / "design.json"
# Every design builds from the same sources and differs from the base only in its defines and top.
DERIVATIVES = sorted((ROOT / "designs").glob("*.json"))


def rtl_files():
    # The package comes first, since every other file imports it.
    package = ROOT / "rtl" / "cmp_pkg.sv"
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
    return [str(path.relative_to(ROOT)) for path in [package] + others if path.is_file()]


def bench_files():
    # Packages of the bench first, the top last.
    parts = sorted((ROOT / "tb").glob("cmp_tb_*.sv"), key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    top = ROOT / "tb" / "cumbres_cmp_tb.sv"
    return [str(path.relative_to(ROOT)) for path in parts + [top] if path.is_file()]


def render(value, depth=0):
    # Short objects and lists stay on one line, as they are written by hand.
    inline = json.dumps(value)
    nested = isinstance(value, (dict, list)) and any(
        isinstance(item, (dict, list)) for item in (value.values() if isinstance(value, dict) else value))
    if not isinstance(value, (dict, list)) or (not nested and len(inline) <= 72):
        return inline
    pad = "  " * (depth + 1)
    if isinstance(value, dict):
        items = [f"{pad}{json.dumps(key)}: {render(item, depth + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + "  " * depth + "}"
    items = [pad + render(item, depth + 1) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + "  " * depth + "]"


def main():
    parser = argparse.ArgumentParser(description="Keep the file lists of design.json in step with rtl/ and tb/.")
    parser.add_argument("--check", action="store_true", help="fail if design.json lists other files")
    parser.add_argument("--print", choices=["rtl", "bench", "defines", "bench-defines"],
                        help="print one list on one line")
    parser.add_argument("--design", type=Path, default=DESIGN, help="the design JSON, for --print")
    args = parser.parse_args()

    if args.print:
        design = json.loads((ROOT / args.design).read_text())
        if args.print == "rtl":
            print(" ".join(design["files"]))
        elif args.print == "bench":
            print(" ".join(design["bench"]["files"]))
        elif args.print == "defines":
            print(" ".join(design.get("defines") or []))
        else:
            print(" ".join(design["bench"].get("defines") or []))
        return

    failed = False
    for path in [DESIGN] + DERIVATIVES:
        failed |= renew(path, args.check)
    if failed:
        print("design_files: FAIL, run 'make files' to renew the design JSON files", file=sys.stderr)
        sys.exit(1)


def renew(path, check):
    design = json.loads(path.read_text())

    name = path.relative_to(ROOT)
    wanted = {"files": rtl_files(), "bench": bench_files()}
    listed = {"files": design["files"], "bench": design["bench"]["files"]}
    if check:
        stale = [key for key in wanted if wanted[key] != listed[key]]
        for key in stale:
            for file in wanted[key]:
                if file not in listed[key]:
                    print(f"design_files: {name} lacks {file}", file=sys.stderr)
            for file in listed[key]:
                if file not in wanted[key]:
                    print(f"design_files: {name} names {file}, which is gone", file=sys.stderr)
            if sorted(wanted[key]) == sorted(listed[key]):
                print(f"design_files: {name} lists its {key} in another order", file=sys.stderr)
        return bool(stale)

    if wanted != listed:
        design["files"] = wanted["files"]
        design["bench"]["files"] = wanted["bench"]
        path.write_text(render(design) + "\n")
    return False


if __name__ == "__main__":
    main()
