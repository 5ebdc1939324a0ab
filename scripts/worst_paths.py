#!/usr/bin/env python3
"""Lists the worst timing paths of a sign-off run's reports, as excerpts for a run record."""
import argparse
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    current = {}
    for line in report.read_text().splitlines():
        for key, pattern in (("start", PATH_START), ("end", PATH_END), ("group", PATH_GROUP)):
            match = pattern.match(line)
            if match:
                current[key] = match.group(1)
        match = PATH_SLACK.match(line)
        if match:
            if set(current) != {"start", "end", "group"}:
                raise ValueError(f"{report}: a slack line without its start, end and group")
            paths.append(dict(current, slack=float(match.group(1))))
            current = {}
    if not paths:
        raise ValueError(f"{report}: no path with a slack line")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    views = [("func", "slow", "setup"), ("func", "fast", "hold"),
             ("shift", "slow", "setup"), ("shift", "fast", "hold")]
    for mode, corner, check in views:
        folders = sorted((args.run / "timing" / mode).glob(f"{corner}_*"))
        if len(folders) != 1:
            sys.exit(f"worst_paths: no single {corner} corner under {args.run / 'timing' / mode}")
        report = folders[0] / f"{check}.rpt"
        try:
            paths = sorted(read_paths(report), key=lambda path: path["slack"])
        except (OSError, ValueError) as error:
            sys.exit(f"worst_paths: {error}")
        count = args.count if mode == "func" else 1
        print(f"{mode} {folders[0].name} {check}")
        for path in paths[:count]:
            print(f"  {path['slack']:8.3f}  {path['group']:<16} {path['start']}  ->  {path['end']}")


if __name__ == "__main__":
    main()
