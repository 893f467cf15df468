#!/usr/bin/env python3
# West stream rate and pose writes, in simulation
#
# Runs the top-level bench on the stream case with the write monitor of
# tb/crake_oce_stream_monitor.sv bound into the pose store. Every rate window
# of the case must take exactly its figure, and the pose store may refuse a
# pending write only while a sequencer read wins.
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import simulate  # noqa: E402

PREFIX = "stream:"
BENCH = ["tb/crake_oce_tb.sv", "tb/crake_oce_stream_monitor.sv"]
CASE = "stream"
RUNS = [["+test=stream"], ["+test=stream", "+bp=long"]]

EVENT_WORD = 0
EVENT_RESET = 1
EVENT_RATE = 3
KIND_TRAJECTORY = 3
PAYLOAD_WORDS = {1: 1, 2: 1024, 3: 8}

WINDOW = re.compile(r"^rate window (\d+): (\d+) words in (\d+) cycles, expected (\d+)$")
MONITOR = re.compile(r"^stream monitor: (\d+) writes, (\d+) cycles lost to reads, longest run (\d+), "
                     r"(\d+) refused with no read$")


def read_case(path):
    """The case's rate windows as (words, cycles), and its trajectory payload words."""
    windows = []
    payload = 0
    remaining = 0
    kind = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a code and a value")
        code = int(fields[0])
        value = int(fields[1], 16)
        if code == EVENT_RATE:
            windows.append((value >> 32, value & 0xFFFFFFFF))
        elif code == EVENT_RESET:
            remaining = 0
        elif code == EVENT_WORD:
            if remaining == 0:
                kind = value >> 124
                remaining = PAYLOAD_WORDS.get(kind, 0)
            else:
                remaining -= 1
                payload += kind == KIND_TRAJECTORY
    return windows, payload


def judge(name, status, lines, windows, payload):
    """The failures of one run, after printing what it measured."""
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        failures.append(f"the last line is not BENCH PASS: {last}")

    # Rate windows, in the order of the case
    seen = []
    for line in lines:
        if not line.startswith("rate window"):
            continue
        match = WINDOW.match(line)
        if not match:
            failures.append(f"unparsed window line: {line}")
            continue
        index, words, cycles, expected = (int(value) for value in match.groups())
        seen.append((index, words, cycles, expected))
        print(f"{PREFIX} {name}: window {index}, {words} words in {cycles} cycles, expected {expected}",
              flush=True)
    if len(seen) != len(windows):
        failures.append(f"{len(seen)} rate windows reported, the case has {len(windows)}")
    for position, (index, words, cycles, expected) in enumerate(seen, 1):
        if position > len(windows):
            break
        if index != position or (words, expected) != windows[position - 1]:
            failures.append(f"window {index}: {words} words, expected {expected}, is not window {position} "
                            f"of the case ({windows[position - 1][0]} words, expected "
                            f"{windows[position - 1][1]})")
        elif cycles != expected:
            failures.append(f"window {index}: {words} words in {cycles} cycles, expected {expected}")

    # Monitor summary, and any other monitor line
    reports = []
    for line in lines:
        if "stream monitor:" not in line:
            continue
        match = MONITOR.match(line)
        if match:
            reports.append([int(value) for value in match.groups()])
        else:
            failures.append(line.strip())
    if len(reports) != 1:
        failures.append(f"{len(reports)} monitor summaries, expected 1")
        return failures
    writes, lost, longest, refused = reports[0]
    print(f"{PREFIX} {name}: {writes} pose writes, {lost} cycles lost to reads, longest run {longest}, "
          f"{refused} refused with no read", flush=True)
    if refused:
        failures.append(f"{refused} pending writes refused with no read granted")
    if lost == 0:
        failures.append("no write lost to a read")
    if writes == 0:
        failures.append("no pose write seen")
    elif writes != payload:
        failures.append(f"{writes} pose writes, the case has {payload} trajectory payload words")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--build", required=True, help="folder for the file list and the logs")
    parser.add_argument("--sources", nargs="+", required=True, help="design and model sources")
    parser.add_argument("--period-ns", type=float, default=0.937, help="clock period of the bench runs")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the case files")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.sources + [str(ROOT / name) for name in BENCH])
        windows, payload = read_case(Path(args.cases) / f"{CASE}.in")
    except (OSError, ValueError) as error:
        print(f"{PREFIX} {error}")
        print("STREAM FAIL")
        return 1
    if not windows:
        print(f"{PREFIX} the {CASE} case has no rate window")
        print("STREAM FAIL")
        return 1
    print(f"{PREFIX} case {CASE}: {len(windows)} rate windows, {payload} trajectory payload words", flush=True)

    failures = []
    for plusargs in RUNS:
        name = ",".join(arg.lstrip("+") for arg in plusargs)
        status, lines = simulate.run(args.simulator, "crake_oce_tb", file_list,
                                     plusargs + [f"+cases={args.cases}", f"+period_ns={args.period_ns:g}"],
                                     build / f"{name}.log", PREFIX)
        failures += [f"{name}: {failure}" for failure in judge(name, status, lines, windows, payload)]

    for failure in failures:
        print(f"{PREFIX} FAIL {failure}")
    print("STREAM FAIL" if failures else "STREAM PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
