#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity_window import trim, write_module, write_plusargs  # noqa: E402
from bench_log import RunLog  # noqa: E402
from netlist import Netlist, NetlistError, read_liberty_cells  # noqa: E402

RATIO_LIMIT = 0.15                   # idle over full load, standard cells only
GATED_LIMIT = 0.90                   # flops behind clock gates
IDLE_CYCLES = 2000                   # least idle stretch of the workload run
SCOPE = "cumbres_cmp_tb/dut"
WINDOWS = ("load", "idle")
SCRIPTS = Path(__file__).resolve().parent


def fail(message):
    print(f"power_ratio: FAIL: {message}")
    sys.exit(1)


# WINDOWS FROM THE PLAIN RUN
# The run is repeated once for each window, with a dump that starts and stops at its
# bounds. The netlist runs from the same seed, so the figures must come out the same.
def windows(out, period_ns, idle_as_load=False):
    run = RunLog(out / "plain.log", out / "plain.status")
    bounds = {
        "load": (run.figure("workload_start_ns"), run.figure("workload_end_ns")),
        "idle": (run.figure("idle_start_ns"), run.figure("idle_end_ns")),
    }
    if run.problems:
        fail("; ".join(run.problems))
    if idle_as_load:
        bounds["idle"] = (bounds["load"][1] - IDLE_CYCLES * period_ns, bounds["load"][1])
        print("power_ratio: planted fault, the idle window is the last part of the full-load window")
    for name, (start, end) in bounds.items():
        if end <= start:
            fail(f"the {name} window runs from {start} ns to {end} ns")
    idle_cycles = (bounds["idle"][1] - bounds["idle"][0]) / period_ns
    if idle_cycles < IDLE_CYCLES:
        fail(f"the idle stretch is {idle_cycles:.0f} cycles, fewer than {IDLE_CYCLES}")
    (out / "windows.json").write_text(json.dumps({"figures": run.figures, "windows": bounds}, indent=1) + "\n")
    for name, (start, end) in bounds.items():
        write_plusargs(out, name, start, end)
    write_module(out, SCOPE.split("/")[0])
    for name, (start, end) in bounds.items():
        print(f"power_ratio: {name} window {start:.1f} to {end:.1f} ns ({(end - start) / period_ns:.0f} cycles)")


# CLOCK GATING
def gated_share(netlist, cells):
    gated_nets = {}

    def behind_gate(net, depth=0):
        if net in gated_nets:
            return gated_nets[net]
        result = False
        driver = netlist.drivers.get(net)
        if driver is not None and driver[0] != "PORT" and depth < 64:
            instance, pin = driver
            cell = cells[instance.cell]
            if cell["clock_gate"]:
                result = True
            elif cell["buffer"] or cell["inverter"]:
                result = behind_gate(netlist.net(instance.pins[cell["inputs"][0]]), depth + 1)
        gated_nets[net] = result
        return result

    flops = [instance for instance in netlist.instances.values() if cells[instance.cell]["flop"]]
    ungated = [flop for flop in flops
               if not behind_gate(netlist.net(flop.pins[cells[flop.cell]["clock_pin"]]))]
    groups = Counter(".".join(flop.name.split(".")[:2]) for flop in ungated)
    return len(flops), len(ungated), groups


# POWER OF EACH WINDOW
def window_power(args, out):
    record = json.loads((out / "windows.json").read_text())
    for name in WINDOWS:
        run = RunLog(out / f"{name}.log", out / f"{name}.status")
        if run.problems:
            fail("; ".join(run.problems))
        for figure in ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns"):
            if run.figures.get(figure) != record["figures"][figure]:
                fail(f"the {name} run gave {figure} {run.figures.get(figure)}, the plain run "
                     f"{record['figures'][figure]}")
        vcd = out / f"{name}.vcd"
        if not vcd.is_file():
            fail(f"{vcd} is missing")
        try:
            trim(vcd)
        except ValueError as error:
            fail(str(error))

    jobs = {}
    for name in WINDOWS:
        environment = dict(os.environ, PLATFORM_DIR=str(args.platform), POWER_MACROS=" ".join(args.macros),
                           POWER_NETLIST=str(args.netlist), POWER_TOP=args.top, POWER_SDC=str(args.sdc),
                           POWER_SPEF=str(args.spef or ""), POWER_SCOPE=SCOPE, POWER_VCD=str(out / f"{name}.vcd"),
                           POWER_JSON=str(out / f"{name}.power.json"))
        (out / f"{name}.power.json").unlink(missing_ok=True)
        report = open(out / f"{name}.power.rpt", "w")
        jobs[name] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "window_power.tcl")],
                                       env=environment, stdout=report, stderr=subprocess.STDOUT), report)
    statuses = {}
    for name, (job, report) in jobs.items():
        statuses[name] = job.wait()
        report.close()
    power = {}
    for name, status in statuses.items():
        text = (out / f"{name}.power.rpt").read_text()
        if status != 0 or re.search(r"^Error", text, re.M):
            fail(f"power of the {name} window failed, see {out / (name + '.power.rpt')}")
        annotation = re.search(r"^vcd\s+(\d+)\s*$.*?^unannotated\s+(\d+)", text, re.M | re.S)
        if not annotation:
            fail(f"{out / (name + '.power.rpt')} has no activity annotation")
        annotated, missing = int(annotation.group(1)), int(annotation.group(2))
        if annotated == 0 or missing > 0.05 * (annotated + missing):
            fail(f"the {name} window annotates {annotated} pins and leaves {missing} without activity")
        groups = json.loads((out / f"{name}.power.json").read_text())
        (out / f"{name}.vcd").unlink()
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
        power[name] = {"cells": total - macro - pad, "macros": macro, "annotated": annotated,
                       "sequential": groups["Sequential"]["total"], "combinational": groups["Combinational"]["total"],
                       "clock": groups["Clock"]["total"]}
    return record, power


def main():
    parser = argparse.ArgumentParser(description="Idle to full-load power of the standard cells, and gated flops.")
    parser.add_argument("step", choices=["windows", "power", "share", "plant"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--top", default="cumbres_cmp", help="the design's top module")
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--period-ns", type=float, default=10.0, help="the bench's core clock period")
    parser.add_argument("--idle-as-load", action="store_true", help="plant a busy idle window, for the selftest")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.step == "windows":
        windows(args.out, args.period_ns, args.idle_as_load)
        return
    if args.netlist is None or not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    if args.spef is not None and not args.spef.is_file():
        fail(f"no SPEF at {args.spef}")
    liberty = [args.platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [args.platform / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in args.macros]
    for path in liberty:
        if not path.is_file():
            fail(f"no Liberty at {path}")
    try:
        cells = read_liberty_cells(liberty)
        netlist = Netlist(args.netlist, args.top)
        netlist.connect({name: cell["outputs"] for name, cell in cells.items()})
    except (NetlistError, OSError) as error:
        fail(str(error))
    if args.step == "plant":
        plant(args.netlist, args.out / "planted.v")
        return

    flops, ungated, groups = gated_share(netlist, cells)
    if flops == 0:
        fail(f"{args.netlist} has no flip-flops")
    share = (flops - ungated) / flops
    if args.step == "share":
        print(f"gated_flop_share {share:.4f} ({flops - ungated} of {flops} flops, limit {GATED_LIMIT})")
        if share < GATED_LIMIT:
            fail(f"{share:.1%} of the flops are behind clock gates, below {GATED_LIMIT:.0%}")
        print("power_ratio: PASS")
        return
    record, power = window_power(args, args.out)
    ratio = power["idle"]["cells"] / power["load"]["cells"]
    bounds = record["windows"]

    lines = [
        f"netlist {args.netlist}",
        f"parasitics {args.spef or 'none (pin loads only)'}",
        "",
        f"{'window':<7} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'sequential':>11} {'combinational':>14} "
        f"{'clock':>8} {'macros mW':>10}",
    ]
    for name in WINDOWS:
        entry = power[name]
        lines.append(f"{name:<7} {bounds[name][0]:>10.1f} {bounds[name][1]:>10.1f} {entry['cells'] * 1e3:>10.4f} "
                     f"{entry['sequential'] * 1e3:>11.4f} {entry['combinational'] * 1e3:>14.4f} "
                     f"{entry['clock'] * 1e3:>8.4f} {entry['macros'] * 1e3:>10.4f}")
    lines += [
        "",
        f"idle_power_ratio {ratio:.4f} (limit {RATIO_LIMIT})",
        f"gated_flop_share {share:.4f} ({flops - ungated} of {flops} flops, limit {GATED_LIMIT})",
    ]
    if groups:
        lines.append("ungated flops by instance: " + ", ".join(f"{name} {count}" for name, count in groups.most_common(12)))
    (args.out / "power_ratio.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    problems = []
    if ratio > RATIO_LIMIT:
        problems.append(f"idle power is {ratio:.1%} of full load, above {RATIO_LIMIT:.0%}")
    if share < GATED_LIMIT:
        problems.append(f"{share:.1%} of the flops are behind clock gates, below {GATED_LIMIT:.0%}")
    if problems:
        fail("; ".join(problems))
    print(f"power_ratio: PASS, idle {ratio:.1%} of full load, {share:.1%} of flops gated")


# PLANTED FAULT
def plant(source, target):
    """Copies the netlist with every clock gate replaced by a buffer, so that no flop is gated.

    The copy no longer works, so it serves the gated share alone, which needs no simulation."""
    text = source.read_text()
    gate = re.compile(r"sg13g2_slgcp_1(\s+(?:\\\S+\s|\S+)\s*)\((.*?)\)\s*;", re.S)

    def as_buffer(match):
        pins = dict(re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(2)))
        return f"sg13g2_buf_1{match.group(1)}(.X({pins['GCLK']}), .A({pins['CLK']}));"

    edited, count = gate.subn(as_buffer, text)
    if count == 0:
        fail(f"{source} has no clock gate to take out")
    target.write_text(edited)
    print(f"power_ratio: {target} has its {count} clock gates replaced by buffers")


if __name__ == "__main__":
    main()
