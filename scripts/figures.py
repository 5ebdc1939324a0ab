#!/usr/bin/env python3
import argparse
import operator
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_log import RunLog  # noqa: E402

# TARGETS
# run, figure, comparison, limit
TARGETS = [
    ("replay_read", "replay_read_latency_cycles", "<=", 4),
    ("replay_read", "replay_short_bytes_per_cycle", ">=", 8.0),
    ("workload", "input_bytes_per_cycle", ">=", 2.0),
    ("workload", "replay_bytes_per_cycle", ">=", 8.0),
    ("workload", "replay_latency_cycles", "<=", 16),
]
COMPARE = {"<=": operator.le, ">=": operator.ge}


def judge(out):
    runs = {name: RunLog(out / f"{name}.log", out / f"{name}.status") for name in ("replay_read", "workload")}
    rows = []
    problems = []
    for run_name, figure, comparison, limit in TARGETS:
        value = runs[run_name].figure(figure)
        if value is None:
            rows.append((run_name, figure, "missing", comparison, limit, "FAIL"))
            continue
        verdict = "pass" if COMPARE[comparison](value, limit) else "FAIL"
        shown = f"{value:.0f}" if figure.endswith("_cycles") else f"{value:.3f}"
        rows.append((run_name, figure, shown, comparison, limit, verdict))
        if verdict == "FAIL":
            problems.append(f"{figure} is {value:g}, the target is {comparison} {limit}")
    for run in runs.values():
        problems += run.problems
    lines = [f"{'run':<12} {'figure':<28} {'measured':>9}  target"]
    lines += [f"{run:<12} {figure:<28} {value:>9}  {comparison} {limit:<5} {verdict}"
              for run, figure, value, comparison, limit, verdict in rows]
    return lines, sorted(set(problems), key=problems.index)


def selftest():
    """A replay read one cycle too slow, a gap between short replays and a workload run without its replay latency must fail."""
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder)
        (out / "replay_read.log").write_text("FIGURE replay_read_latency_cycles 5\n"
                                             "FIGURE replay_short_bytes_per_cycle 7.890\nBENCH PASS\n")
        (out / "workload.log").write_text("FIGURE input_bytes_per_cycle 2.000\n"
                                          "FIGURE replay_bytes_per_cycle 8.000\nBENCH PASS\n")
        for name in ("replay_read", "workload"):
            (out / f"{name}.status").write_text("0\n")
        lines, problems = judge(out)
    print("\n".join(lines))
    expected = ["replay_read_latency_cycles is 5", "replay_short_bytes_per_cycle is 7.89",
                "has no FIGURE replay_latency_cycles"]
    missed = [text for text in expected if not any(text in problem for problem in problems)]
    if missed:
        print(f"figures: selftest FAIL: the planted faults were not all found ({'; '.join(missed)})")
        sys.exit(1)
    print("figures: selftest passed, the planted faults fail the check: " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Holds the bench figures to their targets.")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if args.out is None:
        parser.error("--out is needed")
    lines, problems = judge(args.out)
    (args.out / "figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print(f"figures: FAIL: {'; '.join(problems)}")
        sys.exit(1)
    print("figures: PASS")


if __name__ == "__main__":
    main()
