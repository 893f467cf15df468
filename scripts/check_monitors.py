#!/usr/bin/env python3
# The monitors of the mutant draws' extra bench, in simulation: the top-level
# bench with the clock gate monitor of tb/crake_oce_gate_monitor.sv bound into
# every tile clock gate cell, and the write monitor of tb/crake_oce_pose_monitor.sv
# bound into both pose buffers. With --sram, the enable monitor of
# tb/crake_oce_sram_monitor.sv is bound into all ten SRAMs as well, and the
# run +test=shift is added, as in the extra bench of the ECO level.
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import simulate  # noqa: E402

BUFFERS = 2
MACROS = 10
PREFIX = "monitors:"
BENCH = ["tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv", "tb/crake_oce_pose_monitor.sv"]
SRAM_BENCH = "tb/crake_oce_sram_monitor.sv"
# The runs of the extra bench in the sign-off configurations
RUNS = [["+test=reset"], ["+test=extremes"]]
SHIFT_RUN = ["+test=shift"]
GATE_REPORT = re.compile(r"^gate monitor: (\d+) gates, (\d+) edges in reset seen open, "
                         r"(\d+) idle edges seen closed, (\d+) misses$")
POSE_REPORT = re.compile(r"^pose monitor: (\d+) buffers, (\d+) edges with a write, (\d+) misses$")
SRAM_REPORT = re.compile(r"^sram monitor: (\d+) macros, (\d+) edges with scan_en high, (\d+) misses$")
PATTERNS = (("gate", GATE_REPORT), ("pose", POSE_REPORT), ("sram", SRAM_REPORT))


def report_lines(lines):
    """The monitors' summary lines, and their other lines (errors)."""
    reports = {kind: [] for kind, _ in PATTERNS}
    others = []
    for line in lines:
        for kind, pattern in PATTERNS:
            match = pattern.match(line)
            if match:
                reports[kind].append(match)
                break
        else:
            if any(f"{kind} monitor:" in line for kind, _ in PATTERNS):
                others.append(line.strip())
    return reports, others


def judge(lines, status, sram=False, shift=False, tiles=16):
    """The failures of one run, from its exit status and its output."""
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    reports, others = report_lines(lines)
    failures += others
    if not reports["gate"]:
        failures.append("the log has no gate monitor line")
    if not reports["pose"]:
        failures.append("the log has no pose monitor line")
    for report in reports["gate"]:
        gates, opened, closed, misses = (int(value) for value in report.groups())
        print(f"{PREFIX} clock gates: {gates} gates, {opened} edges in reset seen open, "
              f"{closed} idle edges seen closed, {misses} misses")
        if gates != tiles:
            failures.append(f"{gates} gates monitored, not {tiles}")
        if opened == 0 or closed == 0:
            failures.append("no edge in reset or no idle edge judged")
        if misses:
            failures.append(f"{misses} clock gate misses")
    for report in reports["pose"]:
        buffers, writes, misses = (int(value) for value in report.groups())
        print(f"{PREFIX} pose buffers: {buffers} buffers, {writes} edges with a write, {misses} misses")
        if buffers != BUFFERS:
            failures.append(f"{buffers} pose buffers monitored, not {BUFFERS}")
        if writes == 0:
            failures.append("no pose buffer write seen")
        if misses:
            failures.append(f"{misses} pose buffer misses")

    # The counts add up over the passes, so the last line holds the run's totals
    if sram and not reports["sram"]:
        failures.append("the log has no sram monitor line")
    elif sram:
        for line in lines:
            if line.startswith("shift: cycle") and "scan_en high" in line:
                print(f"{PREFIX} {line}")
        macros, edges, misses = (int(value) for value in reports["sram"][-1].groups())
        print(f"{PREFIX} SRAMs: {macros} macros, {edges} edges with scan_en high, {misses} misses")
        if macros != MACROS:
            failures.append(f"{macros} SRAMs monitored, not {MACROS}")
        if shift and edges == 0:
            failures.append("no edge with scan_en high in the shift run")
        if misses:
            failures.append(f"{misses} SRAM enables asserted with scan_en high")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last.strip() != "BENCH PASS":
        failures.append(f"the last line is not BENCH PASS: {last.strip()}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--build", required=True, help="folder for the file list and the logs")
    parser.add_argument("--sources", nargs="+", required=True, help="design and model sources")
    parser.add_argument("--period-ns", type=float, default=0.937,
                        help="clock period of the bench runs, the grade's (default 0.937)")
    parser.add_argument("--sram", action="store_true",
                        help="bind the SRAM enable monitor too and add the scan shift run")
    parser.add_argument("--tile-rows", type=int, default=4,
                        help="tile rows of four, as the simulator's defines set the bench (default 4)")
    args = parser.parse_args()
    bench = BENCH + [SRAM_BENCH] if args.sram else BENCH
    runs = RUNS + [SHIFT_RUN] if args.sram else RUNS

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.sources + [str(ROOT / name) for name in bench])
    except FileNotFoundError as error:
        print(f"{PREFIX} {error}")
        print("MONITORS FAIL")
        return 1

    failures = []
    for plusargs in runs:
        name = ",".join(arg.lstrip("+") for arg in plusargs)
        status, lines = simulate.run(args.simulator, "crake_oce_tb", file_list, plusargs + [f"+period_ns={args.period_ns:g}"],
                                     build / f"{name}.log", PREFIX)
        for failure in judge(lines, status, args.sram, plusargs == SHIFT_RUN, 4 * args.tile_rows):
            failures.append(f"{name}: {failure}")

    for failure in failures:
        print(f"{PREFIX} FAIL {failure}")
    print("MONITORS FAIL" if failures else "MONITORS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
