#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity_window import trim, write_module, write_plusargs  # noqa: E402
from bench_log import RunLog  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
ANNOTATED_FLOOR = 0.95               # pins with activity from the dump
GROUP_TOLERANCE = 0.002              # instance sums against the group report

MACRO_GROUPS = [
    ("history copies", re.compile(r"u_compressor\.u_match\.u_hist\d+\.")),
    ("head banks", re.compile(r"u_compressor\.u_match\.u_head\d+\.")),
    ("replay banks", re.compile(r"u_replay\.u_bank\d+\.")),
    ("descriptor", re.compile(r"u_replay\.u_desc\.")),
]
CELL_GROUPS = {"register": "flops", "clock": "clock", "logic": "logic"}
MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+\\?(\S+)\s*\(", re.M)
EVENT = re.compile(r"^EVENTS (\S+) ([AB]) (rise|fall) ([01]{3}) (\d+)$", re.M)
EVENT_UNKNOWN = re.compile(r"^EVENTS_UNKNOWN (\S+) ([AB]) (\d+)$", re.M)
CONDITION_PINS = ("MEN", "WEN", "REN")
GROUPS = [name for name, _ in MACRO_GROUPS] + list(CELL_GROUPS.values())
REPORT_GROUPS = {"flops": "Sequential", "clock": "Clock", "logic": "Combinational"}


def fail(message):
    print(f"case_power: FAIL: {message}")
    sys.exit(1)


def window_bounds(run, window):
    start = run.figure(f"{window}_start_ns")
    end = run.figure(f"{window}_end_ns")
    if run.problems:
        fail("; ".join(run.problems))
    if end <= start:
        fail(f"the {window} window runs from {start} ns to {end} ns")
    return start, end


# MACRO CLOCK EVENTS
# The power tool weighs each macro clock energy by the product of the enable pins' duties, as if
# they were independent, but MEN and REN rise together for every read. So the dump run also counts,
# at every clock edge of each macro port in the window, the states of MEN, WEN and REN, and the
# Liberty energy of each state gives the macro clock power from the real events.
def netlist_macros(netlist):
    macros = [(name, cell, kind) for cell, kind, name in MACRO_INSTANCE.findall(netlist.read_text())]
    if not macros:
        fail(f"{netlist} has no memory macro")
    return macros


def write_events_module(out, bench_top, macros):
    ports = [(name, port) for name, _, kind in macros for port in ("A", "B")[:1 if kind == "1P" else 2]]
    lines = ["`timescale 1ns/1ps", "module cmp_macro_events;", "  real from_ns;", "  real to_ns;", "  bit counting = 0;",
             f"  int counts[{len(ports)}][2][8];", f"  int unknown[{len(ports)}];", f"  logic [2:0] held[{len(ports)}];", "",
             "  function automatic void count(int index, bit rise, logic [2:0] state);",
             "    if (!counting) return;",
             "    if ($isunknown(state)) unknown[index]++;",
             "    else counts[index][rise][state]++;",
             "  endfunction", "",
             "  // The enables change in the time step of a rising clock edge, after it or before it, so a rising",
             "  // macro clock edge takes the states held at the core clock's falling edge before it.", ""]
    samples = []
    for index, (name, port) in enumerate(ports):
        path = f"{bench_top}.dut.\\{name} "
        state = ", ".join(f"{path}.{port}_{pin}" for pin in CONDITION_PINS)
        samples.append(f"    held[{index}] = {{{state}}};")
        lines += [f"  always @(negedge {path}.{port}_CLK) count({index}, 0, {{{state}}});",
                  f"  always @(posedge {path}.{port}_CLK) count({index}, 1, held[{index}]);"]
    lines += ["", f"  always @(negedge {bench_top}.core_clk) begin"] + samples + ["  end"]
    lines += ["", "  initial begin",
              '    if (!$value$plusargs("window_from_ns=%f", from_ns)) $fatal(1, "no +window_from_ns");',
              '    if (!$value$plusargs("window_to_ns=%f", to_ns)) $fatal(1, "no +window_to_ns");',
              "    #(from_ns);", "    counting = 1;", "    #(to_ns - from_ns);", "    counting = 0;"]
    for index, (name, port) in enumerate(ports):
        lines += [f'    $display("EVENTS_UNKNOWN {name} {port} %0d", unknown[{index}]);',
                  "    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin",
                  "      for (int state = 0; state < 8; state++) begin",
                  f'        $display("EVENTS {name} {port} %s %03b %0d", edge_kind ? "rise" : "fall", 3\'(state),',
                  f"                 counts[{index}][edge_kind][state]);",
                  "      end", "    end"]
    lines += ["  end", "endmodule", ""]
    (out / "cmp_macro_events.sv").write_text("\n".join(lines))


def clock_energies(liberty, port):
    """Energy in pJ of each clock edge of a macro port, by the states of MEN, WEN and REN."""
    text = liberty.read_text()
    start = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)\s*\{{", text)
    if not start:
        fail(f"{liberty} has no pin {port}_CLK")
    depth, position = 1, start.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    block = text[start.end():position]
    arcs = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)\s*;\s*\}'
                      r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)', block)
    if not arcs:
        fail(f"{liberty}: pin {port}_CLK has no state-dependent clock energy")
    energies = {}
    for state in range(8):
        values = {f"{port}_{pin}": bool(state >> (2 - bit) & 1) for bit, pin in enumerate(CONDITION_PINS)}
        rise = fall = 0.0
        for condition, rise_value, fall_value in arcs:
            expression = re.sub(r"\w+", lambda word: str(values[word.group(0)]) if word.group(0) in values else "?",
                                condition).replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if "?" in expression:
                fail(f"{liberty}: cannot read the condition '{condition}' of pin {port}_CLK")
            if eval(expression):
                rise += float(rise_value.strip().strip('"'))
                fall += float(fall_value.strip().strip('"'))
        energies[f"{state:03b}"] = (rise, fall)
    return energies


def event_power(log_text, macros, platform, seconds):
    """Macro clock power in W from the counted edges, by instance."""
    cells = {name: cell for name, cell, _ in macros}
    unknown = [(name, port, int(count)) for name, port, count in EVENT_UNKNOWN.findall(log_text) if int(count)]
    if unknown:
        fail(f"macro {unknown[0][0]} port {unknown[0][1]} had {unknown[0][2]} clock edges with unknown enables")
    power = defaultdict(float)
    energies = {}
    seen = set()
    for name, port, edge, state, count in EVENT.findall(log_text):
        if name not in cells:
            fail(f"events of {name}, which is not a macro of the netlist")
        key = (cells[name], port)
        if key not in energies:
            energies[key] = clock_energies(platform / "lib" / f"{cells[name]}_typ_1p20V_25C.lib", port)
        rise, fall = energies[key][state]
        power[name] += int(count) * (rise if edge == "rise" else fall) * 1e-12 / seconds
        seen.add(name)
    for name in cells:
        if name not in seen:
            fail(f"no clock events of the macro {name}")
    return power


# WINDOW FROM A PLAIN RUN
# The dump run repeats the plain run from the same seed, with the dump switched on at the bounds.
def window_step(args):
    run = RunLog(args.out / f"{args.run}.log", args.out / f"{args.run}.status")
    start, end = window_bounds(run, args.window)
    (args.out / "window.json").write_text(json.dumps({"figures": run.figures, "window": [start, end]}, indent=1) + "\n")
    write_plusargs(args.out, "window", start, end)
    write_module(args.out, args.bench_top)
    if args.netlist is not None:
        write_events_module(args.out, args.bench_top, netlist_macros(args.netlist))
    rates = ", ".join(f"{name} {value:g}" for name, value in run.figures.items() if name.endswith("_per_cycle"))
    print(f"case_power: {args.window} window {start:.1f} to {end:.1f} ns in the {args.run} run" + (f" ({rates})" if rates else ""))


# POWER OF THE WINDOW
def macro_group(instance):
    for name, pattern in MACRO_GROUPS:
        if pattern.match(instance):
            return name
    return None


def read_instances(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} has no instance")
    return rows


def group_rows(rows):
    """Sums our table by group, and returns the group of each instance."""
    totals = defaultdict(float)
    classes = {}
    for row in rows:
        if row["class"] == "macro":
            group = macro_group(row["instance"])
            if group is None:
                fail(f"macro {row['instance']} ({row['cell']}) belongs to no group")
        elif row["class"] in CELL_GROUPS:
            group = CELL_GROUPS[row["class"]]
        else:
            fail(f"instance {row['instance']} has the unknown class {row['class']}")
        classes[row["instance"]] = group
        totals[group] += float(row["total_w"])
    for group in GROUPS:
        if group not in totals:
            fail(f"no instance in the group {group}")
    return totals, classes


def power_step(args):
    plain = json.loads((args.out / "window.json").read_text())
    dump = RunLog(args.out / "dump.log", args.out / "dump.status")
    bounds = window_bounds(dump, args.window)
    if list(bounds) != plain["window"]:
        fail(f"the dump run gave the window {bounds}, the plain run {plain['window']}")
    vcd = args.out / "window.vcd"
    if not vcd.is_file():
        fail(f"{vcd} is missing")
    try:
        trim(vcd)
    except ValueError as error:
        fail(str(error))

    report = args.out / "power.rpt"
    instances = args.out / "instances.tsv"
    groups_json = args.out / "power.json"
    for path in (report, instances, groups_json):
        path.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(args.platform), POWER_MACROS=" ".join(args.macros),
                       POWER_NETLIST=str(args.netlist), POWER_TOP=args.top, POWER_SDC=str(args.sdc),
                       POWER_SPEF=str(args.spef), POWER_SCOPE=f"{args.bench_top}/dut", POWER_VCD=str(vcd),
                       POWER_JSON=str(groups_json), POWER_INSTANCES=str(instances))
    with open(report, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "window_power.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = report.read_text()
    if status != 0 or re.search(r"^Error", text, re.M) or "instances written" not in text:
        fail(f"the power run failed, see {report}")
    annotation = re.search(r"^vcd\s+(\d+)\s*$.*?^unannotated\s+(\d+)", text, re.M | re.S)
    if not annotation:
        fail(f"{report} has no activity annotation")
    annotated, missing = int(annotation.group(1)), int(annotation.group(2))
    if annotated < ANNOTATED_FLOOR * (annotated + missing):
        fail(f"the window annotates {annotated} pins and leaves {missing} without activity")
    vcd.unlink()

    reported = json.loads(groups_json.read_text())
    rows = read_instances(instances)
    totals, classes = group_rows(rows)
    macros = sum(totals[name] for name, _ in MACRO_GROUPS)
    pairs = [(totals[group], reported[name]["total"], group) for group, name in REPORT_GROUPS.items()]
    pairs += [(macros, reported["Macro"]["total"], "macros"), (sum(totals.values()), reported["Total"]["total"], "total")]
    for ours, theirs, group in pairs:
        if abs(ours - theirs) > GROUP_TOLERANCE * max(theirs, 1e-6):
            fail(f"the instances of {group} add up to {ours * 1e3:.4f} mW, the group report says {theirs * 1e3:.4f} mW")

    start, end = bounds
    total = sum(totals.values())
    events = event_power((args.out / "dump.log").read_text(errors="replace"), netlist_macros(args.netlist),
                         args.platform, (end - start) * 1e-9)
    by_events = defaultdict(float)
    for row in rows:
        if row["class"] == "macro":
            by_events[classes[row["instance"]]] += events[row["instance"]] + float(row["leakage_w"])
    corrected = total - sum(totals[name] for name, _ in MACRO_GROUPS) + sum(by_events.values())
    lines = [
        f"window {args.window} from {start:.1f} to {end:.1f} ns, typical corner",
        f"netlist {args.netlist}",
        f"parasitics {args.spef}",
        f"pins annotated {annotated}, without activity {missing}",
        "",
    ]
    if args.reference is not None:
        reference = defaultdict(float)
        for row in read_instances(args.reference):
            name = row["instance"].replace("\\", "")
            reference[classes.get(name, "not in the netlist")] += float(row["total_w"])
        lines.append(f"{'group':<20} {'mW':>9} {'reference mW':>13} {'difference':>11} {'macro events mW':>16}")
        for group in GROUPS + ["not in the netlist"]:
            ours = totals.get(group, 0.0)
            event_column = f"{by_events[group] * 1e3:>16.3f}" if group in by_events else ""
            lines.append(f"{group:<20} {ours * 1e3:>9.3f} {reference[group] * 1e3:>13.3f} "
                         f"{(ours - reference[group]) * 1e3:>+11.3f} {event_column}".rstrip())
        reference_total = sum(reference.values())
        lines.append(f"{'total':<20} {total * 1e3:>9.3f} {reference_total * 1e3:>13.3f} "
                     f"{(total - reference_total) * 1e3:>+11.3f} {corrected * 1e3:>16.3f}")
        lines.append(f"reference {args.reference}")
    else:
        lines.append(f"{'group':<20} {'mW':>9} {'share':>7} {'macro events mW':>16}")
        for group in GROUPS:
            event_column = f"{by_events[group] * 1e3:>16.3f}" if group in by_events else ""
            lines.append(f"{group:<20} {totals[group] * 1e3:>9.3f} {totals[group] / total:>7.1%} {event_column}".rstrip())
        lines.append(f"{'total':<20} {total * 1e3:>9.3f} {'':>7} {corrected * 1e3:>16.3f}")
    lines += ["", "macro events: each macro's clock edges in the window, counted by the states of MEN, WEN and REN,",
              "times the Liberty energy of that state, plus the macro's leakage. The last column's total has these",
              "in place of the power tool's macro figures, which treat the enables as independent."]
    rates = [f"{name} {value:g}" for name, value in plain["figures"].items() if name.endswith("_per_cycle")]
    if rates:
        lines += ["", "bench figures of the window: " + ", ".join(rates)]
    (args.out / "case_power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"case_power: PASS, {args.window} window {total * 1e3:.2f} mW, {corrected * 1e3:.2f} mW with the macros "
          "from their clock events (estimates at the typical corner)")


def main():
    parser = argparse.ArgumentParser(description="Power of one bench window on a routed netlist, by group.")
    parser.add_argument("step", choices=["window", "power"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--window", required=True, help="prefix of the bench's FIGURE lines NAME_start_ns and NAME_end_ns")
    parser.add_argument("--bench-top", required=True, help="the bench's top module, whose instance dut is dumped")
    parser.add_argument("--run", default="plain", help="the run whose log gives the window")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--top", default="cumbres_cmp", help="the design's top module")
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--reference", type=Path, help="another per-instance power table of the same netlist")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.step == "window":
        window_step(args)
        return
    for label, path in (("netlist", args.netlist), ("SPEF", args.spef), ("SDC", args.sdc), ("reference", args.reference)):
        if (path is not None or label != "reference") and (path is None or not path.is_file()):
            fail(f"no {label} at {path}")
    liberty = [args.platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [args.platform / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in args.macros]
    for path in liberty:
        if not path.is_file():
            fail(f"no Liberty at {path}")
    power_step(args)


if __name__ == "__main__":
    main()
