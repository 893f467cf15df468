#!/usr/bin/env python3
# Tile clock gates in simulation: the top-level bench with the gate monitor
# of tb/crake_oce_gate_monitor.sv bound into every clock gate cell
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import simulate  # noqa: E402

TILES = 16
PREFIX = "gate:"
BENCH = ["tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv"]
# The runs of the extra bench in the sign-off configurations
RUNS = [["+test=reset"], ["+test=extremes"]]
PERIOD = "+period_ns=0.937"
REPORT = re.compile(r"^gate monitor: (\d+) gates, (\d+) edges in reset seen open, "
                    r"(\d+) idle edges seen closed, (\d+) misses$")


def judge(lines, status):
    """The failures of one run, from its exit status and its output."""
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    for line in lines:
        if "gate monitor:" in line and not REPORT.match(line):
            failures.append(line.strip())
    reports = [REPORT.match(line) for line in lines if REPORT.match(line)]
    if not reports:
        failures.append("the log has no gate monitor line")
    for report in reports:
        gates, opened, closed, misses = (int(value) for value in report.groups())
        print(f"{PREFIX} {gates} gates, {opened} edges in reset seen open, {closed} idle edges seen closed, "
              f"{misses} misses")
        if gates != TILES:
            failures.append(f"{gates} gates monitored, not {TILES}")
        if opened == 0 or closed == 0:
            failures.append("no edge in reset or no idle edge judged")
        if misses:
            failures.append(f"{misses} misses")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last.strip() != "BENCH PASS":
        failures.append(f"the last line is not BENCH PASS: {last.strip()}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--build", required=True, help="folder for the file list and the logs")
    parser.add_argument("--sources", nargs="+", required=True, help="design and model sources")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.sources + [str(ROOT / name) for name in BENCH])
    except FileNotFoundError as error:
        print(f"{PREFIX} {error}")
        print("GATE MONITOR FAIL")
        return 1

    failures = []
    for plusargs in RUNS:
        name = ",".join(arg.lstrip("+") for arg in plusargs)
        status, lines = simulate.run(args.simulator, "crake_oce_tb", file_list, plusargs + [PERIOD],
                                     build / f"{name}.log", PREFIX)
        # The monitor's own messages start with its name, not with the prefix
        for line in lines:
            if "gate monitor:" in line and not REPORT.match(line):
                print(f"{PREFIX} {line.strip()}")
        for failure in judge(lines, status):
            failures.append(f"{name}: {failure}")

    for failure in failures:
        print(f"{PREFIX} FAIL {failure}")
    print("GATE MONITOR FAIL" if failures else "GATE MONITOR PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
