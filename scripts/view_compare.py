#!/usr/bin/env python3

import argparse
import re
import sys

SLACK_TOLERANCE = 0.001              # ns, the timer's rounding between two sessions of the same constraints
ARC_TOLERANCE = 0.010                # ns, interpolation in the Liberty tables
HELPER_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival")


def read_figures(path):
    figures = {}
    with open(path) as result:
        for line in result:
            words = line.split()
            if not words:
                continue
            corner, rest = words[0], words[1:]
            if rest and rest[0] in ("flat", "model"):
                rest = rest[1:]
            figures[corner] = {key: (None if value == "none" else float(value))
                               for key, value in zip(rest[::2], rest[1::2])}
    return figures


def flow_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\w+)\s+setup WNS\s+(-?[\d.]+) ns\s+hold WNS\s+(-?[\d.]+) ns", line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


def sdc(args):
    failures = []
    with open(args.sdc) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if words and not words[0].startswith("#") and any(word in HELPER_WORDS for word in words[:1]):
                failures.append(f"{args.sdc}:{number} runs '{words[0]}', so the view is not self-contained")
    view = read_figures(args.view)
    reference = read_figures(args.reference)
    flow = flow_report(args.flow_report) if args.flow_report else {}
    lines = [f"mode {args.mode}: worst slack (ns) of the view SDC and of the mode's own SDC, "
             f"each in a fresh session on the final netlist and SPEF",
             f"{'corner':6s} {'check':13s} {'view':>9s} {'mode':>9s} {'flow':>7s}"]
    for corner in sorted(reference):
        for check, value in reference[corner].items():
            seen = view.get(corner, {}).get(check, "missing")
            flow_value = ""
            if check in ("setup", "hold") and corner in flow:
                flow_value = f"{flow[corner][0 if check == 'setup' else 1]:7.2f}"
            lines.append(f"{corner:6s} {check:13s} {seen if isinstance(seen, str) else f'{seen:9.4f}':>9s} "
                         f"{value if value is None else f'{value:9.4f}':>9s} {flow_value:>7s}")
            if seen == "missing" or (seen is None) != (value is None) or \
               (value is not None and abs(seen - value) > SLACK_TOLERANCE):
                failures.append(f"{corner} {check}: view {seen}, mode {value}")
    finish(args.record, lines, failures, f"sdc {args.mode}")


def liberty(args):
    failures = []
    lines = ["Liberty view against the flat timing of its corner, ports timed from the clock edge at the pin",
             f"{'corner':6s} {'figure':12s} {'flat':>9s} {'model':>9s} {'model-flat':>10s}"]
    for flat_path, model_path in zip(args.flat, args.model):
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        for corner in flat:
            if corner not in model:
                failures.append(f"{model_path} has no {corner} figures")
                continue
            for figure in ("in_slack", "out_arrival"):
                difference = model[corner][figure] - flat[corner][figure]
                lines.append(f"{corner:6s} {figure:12s} {flat[corner][figure]:9.4f} {model[corner][figure]:9.4f} "
                             f"{difference:10.4f}")
                if abs(difference) > ARC_TOLERANCE:
                    failures.append(f"{corner} {figure}: the model is {difference:+.4f} ns off the flat timing")
    finish(args.record, lines, failures, "liberty")


def finish(record, lines, failures, name):
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"{name}: {'FAIL' if failures else 'PASS'}")
    with open(record, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Compares the timing of the hand-off views with the block's own.")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc_parser = commands.add_parser("sdc")
    sdc_parser.add_argument("--mode", required=True)
    sdc_parser.add_argument("--sdc", required=True)
    sdc_parser.add_argument("--view", required=True)
    sdc_parser.add_argument("--reference", required=True)
    sdc_parser.add_argument("--flow-report")
    sdc_parser.add_argument("--record", required=True)
    liberty_parser = commands.add_parser("liberty")
    liberty_parser.add_argument("--flat", nargs="+", required=True)
    liberty_parser.add_argument("--model", nargs="+", required=True)
    liberty_parser.add_argument("--record", required=True)
    args = parser.parse_args()
    sdc(args) if args.command == "sdc" else liberty(args)


if __name__ == "__main__":
    main()
