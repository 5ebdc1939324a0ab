#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path
from statistics import mean

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("slow", "fast")
UTILIZATION = 52.0                   # percent of the core at the floorplan
UTILIZATION_TOLERANCE = 0.5          # percentage points
ASPECT_TOLERANCE = 1.0               # percent of the target ratio
BRANCHES = ("u_gate_cmp", "u_gate_rep")
EDGES = ("west", "east", "north")


def fail(message):
    print(f"clock_report: FAIL: {message}")
    sys.exit(1)


def run_openroad(script, environment, log):
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / script)],
                                env=dict(os.environ, **environment), stdout=output, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if status != 0 or errors:
        fail(f"{script} stopped ({errors[0] if errors else f'exit status {status}'}), see {log}")
    return text


def read_table(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


# UTILIZATION AT THE FLOORPLAN
def utilization(text, target=UTILIZATION, tolerance=UTILIZATION_TOLERANCE):
    match = re.search(r"UTILIZATION cells (\d+) cell_area_um2 (\S+) macros (\d+) macro_area_um2 (\S+) "
                      r"core_area_um2 (\S+)", text)
    if not match:
        return None, ["the floorplan session printed no UTILIZATION line"]
    cells, cell_area, macros, macro_area, core_area = (float(value) for value in match.groups())
    percent = 100.0 * (cell_area + macro_area) / core_area
    lines = [f"utilization at the floorplan {percent:.2f}% ({cells:.0f} cells {cell_area:.0f} um2, "
             f"{macros:.0f} macros {macro_area:.0f} um2, core {core_area:.0f} um2; target {target}% "
             f"within {tolerance} points)"]
    problems = []
    if abs(percent - target) > tolerance:
        problems.append(f"utilization at the floorplan is {percent:.2f}%, not {target}%")
    return lines, problems


# DIE ASPECT AT THE FLOORPLAN
def aspect_value(text):
    width, colon, height = text.partition(":")
    try:
        value = float(width) / float(height) if colon else float(text)
    except (ValueError, ZeroDivisionError):
        return None
    return value if value > 0 else None


def die_size(path):
    """Die width and height in um from the DIEAREA box of a DEF."""
    units = None
    with open(path, errors="replace") as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 2:
                    raise ValueError(f"{path} has no DIEAREA box with units ({line.strip()})")
                (x0, y0), (x1, y1) = points
                return abs(x1 - x0) / units, abs(y1 - y0) / units
            if re.match(r"\s*(COMPONENTS|END DESIGN)\b", line):
                break
    raise ValueError(f"{path} has no DIEAREA statement")


def outline(die, aspect, tolerance=ASPECT_TOLERANCE):
    width, height = die
    target = aspect_value(aspect)
    ratio = width / height
    lines = [f"die at the floorplan {width:.2f} by {height:.2f} um, width over height {ratio:.4f} "
             f"(target {aspect} = {target:.4f} within {tolerance}%)"]
    problems = []
    if abs(ratio / target - 1.0) > tolerance / 100.0:
        problems.append(f"die width over height is {ratio:.4f}, not {aspect} ({target:.4f}) within {tolerance}%")
    return lines, problems


# CLOCK ARRIVALS BY GROUP
def group_rows(name, arrivals):
    late = [number(row["late"]) for row in arrivals]
    early = [number(row["early"]) for row in arrivals]
    if not arrivals or None in late or None in early:
        return None
    return (f"{name:<26} {len(late):>6} {min(early):>8.3f} {min(late):>8.3f} {mean(late):>8.3f} {max(late):>8.3f} "
            f"{max(late) - min(late):>8.3f}")


def corner_report(out, corner):
    lines = []
    problems = []
    arrivals = read_table(out / f"arrivals_{corner}.tsv")
    ports = read_table(out / f"port_registers_{corner}.tsv")
    inputs = read_table(out / f"macro_inputs_{corner}.tsv")
    launch = read_table(out / f"macro_launch_{corner}.tsv")

    flops = [row for row in arrivals if row["kind"] == "flop"]
    by_instance = {row["pin"].rsplit("/", 1)[0]: row for row in flops}
    core = [row for row in flops if row["clock"] == "core_clk"]
    groups = [("core_clk, every flop", core)]
    for branch in BRANCHES:
        groups.append((f"core_clk, {branch}", [row for row in core if f"{branch}." in row["gates"]]))
    groups.append(("core_clk, other branches", [row for row in core
                                                 if not any(f"{branch}." in row["gates"] for branch in BRANCHES)]))
    groups.append(("core_clk, macro clocks", [row for row in arrivals if row["kind"] == "macro"]))
    groups.append(("ring_clk, every flop", [row for row in flops if row["clock"] == "ring_clk"]))
    for edge in EDGES:
        members = [by_instance[row["instance"]] for row in ports
                   if row["edge"] == edge and row["instance"] in by_instance]
        groups.append((f"{edge} port registers", members))
    strays = sorted({row["clock"] for row in flops} - {"core_clk", "ring_clk"})
    if strays:
        problems.append(f"{corner}: flops are clocked from {', '.join(strays)}")

    lines.append(f"{corner} corner, clock arrival in ns (early minimum, then late minimum, mean, maximum and spread)")
    lines.append(f"{'group':<26} {'sinks':>6} {'early':>8} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}")
    for name, members in groups:
        row = group_rows(name, members)
        if row is None:
            problems.append(f"{corner}: the group '{name}' is empty or has no arrival")
            lines.append(f"{name:<26} {len(members):>6}  no arrival")
        else:
            lines.append(row)

    # MACRO CLOCK LEAD AND HOLD INTO MACRO INPUTS
    macro_clock = {}
    for row in arrivals:
        if row["kind"] == "macro" and number(row["late"]) is not None:
            macro_clock.setdefault(row["pin"].rsplit("/", 1)[0], []).append(number(row["late"]))
    lines.append("")
    lines.append(f"{corner} corner, macro inputs (lead is the mean clock of the launching flops less the macro clock)")
    lines.append(f"{'macro':<40} {'lead ns':>8} {'timed':>6} {'tied':>5} {'hold slack':>11}  worst pin")
    for macro in sorted({row["macro"] for row in inputs}):
        pins = [row for row in inputs if row["macro"] == macro]
        tied = [row for row in pins if row["driver"].startswith("sg13g2_tie")]
        timed = [row for row in pins if row not in tied]
        slacks = [(number(row["hold_slack"]), row["pin"]) for row in timed]
        untimed = [pin for slack, pin in slacks if slack is None]
        undriven = [row["pin"] for row in pins if row["driver"] == "none"]
        launchers = [number(by_instance[row["instance"]]["late"]) for row in launch
                     if row["macro"] == macro and row["instance"] in by_instance]
        lead = ""
        if launchers and macro in macro_clock:
            lead = f"{mean(launchers) - mean(macro_clock[macro]):.3f}"
        known = [(slack, pin) for slack, pin in slacks if slack is not None]
        worst = min(known) if known else (None, "")
        lines.append(f"{macro:<40} {lead:>8} {len(timed):>6} {len(tied):>5} "
                     f"{'' if worst[0] is None else format(worst[0], '.3f'):>11}  {worst[1]}")
        if untimed:
            problems.append(f"{corner}: {macro} has {len(untimed)} inputs without a hold check, such as {untimed[0]}")
        if undriven:
            problems.append(f"{corner}: {macro} has undriven inputs, such as {undriven[0]}")
        failing = [(slack, pin) for slack, pin in known if slack < 0]
        if failing:
            problems.append(f"{corner}: {len(failing)} inputs of {macro} miss hold, worst {min(failing)[1]} "
                            f"by {-min(failing)[0]:.3f} ns")
    if not inputs:
        problems.append(f"{corner}: no macro input was found")
    return lines, problems


def judge(out, utilization_text, target=UTILIZATION, tolerance=UTILIZATION_TOLERANCE, die=None, aspect=None,
          aspect_tolerance=ASPECT_TOLERANCE):
    lines, problems = utilization(utilization_text, target, tolerance)
    lines = lines or []
    if aspect:
        outline_lines, outline_problems = outline(die, aspect, aspect_tolerance)
        lines += outline_lines
        problems += outline_problems
    for corner in CORNERS:
        try:
            corner_lines, corner_problems = corner_report(out, corner)
        except (FileNotFoundError, KeyError) as error:
            problems.append(f"{corner}: {error}")
            continue
        lines += [""] + corner_lines
        problems += corner_problems
    return lines, problems


def selftest():
    """A floorplan off its utilization, a landscape die held to 2:3, a macro input that misses hold and one left
    untimed must fail, and a portrait die at 52.3% must pass the outline checks."""
    header = {
        "arrivals": "kind\tpin\tclock\tgates\tlate\tearly",
        "port_registers": "edge\tinstance",
        "macro_inputs": "macro\tpin\tdriver\thold_slack\tsetup_slack\tlaunch_arrival",
        "macro_launch": "macro\tinstance",
    }
    rows = {
        "arrivals": ["flop\ta/CLK\tcore_clk\tu_gate_cmp.u_cell\t1.8\t1.7",
                     "flop\tb/CLK\tcore_clk\tu_gate_rep.u_cell\t1.9\t1.8",
                     "flop\tc/CLK\tcore_clk\t\t1.7\t1.6",
                     "flop\td/CLK\tring_clk\t\t0.4\t0.3",
                     "macro\tm/A_CLK\tcore_clk\tu_gate_rep.u_cell\t0.8\t0.7"],
        "port_registers": ["west\ta", "east\tb", "north\td"],
        "macro_inputs": ["m\tA_ADDR[0]\tsg13g2_buf_2\t-0.120\t8.0\t2.0",
                         "m\tA_DIN[0]\tsg13g2_buf_2\tINF\tINF\tINF",
                         "m\tA_DLY\tsg13g2_tiehi\tINF\tINF\tINF"],
        "macro_launch": ["m\tb"],
    }
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder)
        for corner in CORNERS:
            for name in header:
                (out / f"{name}_{corner}.tsv").write_text("\n".join([header[name]] + rows[name]) + "\n")
        landscape = out / "landscape.def"
        landscape.write_text("VERSION 5.8 ;\nDESIGN planted ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                             "DIEAREA ( 0 0 ) ( 2512800 1685880 ) ;\nEND DESIGN\n")
        lines, problems = judge(out, "UTILIZATION cells 10 cell_area_um2 40.0 macros 1 macro_area_um2 20.0 "
                                     "core_area_um2 100.0", die=die_size(landscape), aspect="2:3")

    # One point over the target, then a portrait die within both targets.
    off_lines, off_problems = utilization("UTILIZATION cells 10 cell_area_um2 33.0 macros 1 macro_area_um2 20.0 "
                                          "core_area_um2 100.0", 52.0, 0.5)
    lines += off_lines
    problems += off_problems
    good_lines, good_problems = utilization("UTILIZATION cells 10 cell_area_um2 32.3 macros 1 macro_area_um2 20.0 "
                                            "core_area_um2 100.0", 52.0, 0.5)
    portrait_lines, portrait_problems = outline((1675.2, 2512.8), "2:3", 1.0)
    lines += good_lines + portrait_lines
    print("\n".join(lines))
    if good_problems or portrait_problems:
        print(f"clock_report: selftest FAIL: a portrait die at 52.3% was judged faulty "
              f"({'; '.join(good_problems + portrait_problems)})")
        sys.exit(1)
    expected = ["utilization at the floorplan is 60.00%", "die width over height is 1.4905, not 2:3",
                "utilization at the floorplan is 53.00%, not 52.0%", "miss hold", "without a hold check"]
    missed = [text for text in expected if not any(text in problem for problem in problems)]
    if missed:
        print(f"clock_report: selftest FAIL: the planted faults were not all found ({'; '.join(missed)})")
        sys.exit(1)
    print("clock_report: selftest passed, the planted faults fail the check: " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Floorplan utilization, clock arrival by group and hold into macros.")
    parser.add_argument("--floorplan-def", type=Path)
    parser.add_argument("--routed-def", type=Path)
    parser.add_argument("--spef-slow", type=Path)
    parser.add_argument("--spef-fast", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", type=Path)
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target in percent of the core")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE,
                        help="in percentage points")
    parser.add_argument("--aspect", help="the die's width over height, such as 2:3")
    parser.add_argument("--aspect-tolerance", type=float, default=ASPECT_TOLERANCE, help="in percent of the ratio")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return

    for label, path in (("floorplan DEF", args.floorplan_def), ("routed DEF", args.routed_def),
                        ("SDC", args.sdc), ("platform", args.platform)):
        if path is None or not path.exists():
            fail(f"the {label} {path} is missing")
    spefs = {"slow": args.spef_slow, "fast": args.spef_fast}
    for corner, spef in spefs.items():
        if spef is not None and not spef.is_file():
            fail(f"the {corner} SPEF {spef} is missing")
    die = None
    if args.aspect:
        if aspect_value(args.aspect) is None:
            fail(f"the aspect target '{args.aspect}' is not a ratio such as 2:3")
        try:
            die = die_size(args.floorplan_def)
        except ValueError as error:
            fail(str(error))
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*_*.tsv"):
        stale.unlink()
    common = {"PLATFORM_DIR": str(args.platform), "CLOCK_MACROS": " ".join(args.macros), "CLOCK_OUT": str(args.out),
              "CLOCK_SDC": str(args.sdc)}

    floorplan = run_openroad("floorplan_utilization.tcl", dict(common, FLOORPLAN_DEF=str(args.floorplan_def)),
                             args.out / "utilization.log")
    jobs = []
    for corner in CORNERS:
        environment = dict(os.environ, **common, CLOCK_DEF=str(args.routed_def), CLOCK_CORNER=corner,
                           CLOCK_SPEF=str(spefs[corner] or ""))
        log = open(args.out / f"arrivals_{corner}.log", "w")
        jobs.append((corner, log, subprocess.Popen(
            ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "clock_arrivals.tcl")],
            env=environment, stdout=log, stderr=subprocess.STDOUT)))
    statuses = {}
    for corner, log, job in jobs:
        statuses[corner] = job.wait()
        log.close()
    for corner, status in statuses.items():
        text = (args.out / f"arrivals_{corner}.log").read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
        if status != 0 or errors:
            fail(f"the {corner} session stopped ({errors[0] if errors else f'exit status {status}'}), "
                 f"see {args.out / f'arrivals_{corner}.log'}")

    lines, problems = judge(args.out, floorplan, args.utilization, args.utilization_tolerance, die, args.aspect,
                            args.aspect_tolerance)
    lines = [f"floorplan {args.floorplan_def}", f"routed {args.routed_def}",
             "parasitics " + (", ".join(str(spef) for spef in spefs.values() if spef) or
                              "extracted from the routed DEF with the platform's rules"), ""] + lines
    (args.out / "clock_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"clock_report: {problem}")
        fail(f"{len(problems)} findings, see {args.out}")
    print("clock_report: PASS")


if __name__ == "__main__":
    main()
