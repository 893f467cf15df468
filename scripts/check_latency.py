#!/usr/bin/env python3
# Latency bounds in simulation
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import crake_model as model  # noqa: E402
import simulate  # noqa: E402

ADDRESS_TO_UPDATE_LIMIT = 17
UPDATE_TO_OUTPUT_LIMIT = 5

# One box inside the inflation radius of a straight, still trajectory
CHOSEN_FRAME = 0
CHOSEN_STEP = 2
CHOSEN_OBJECT = 37
TRAJECTORY_ID = 0x5A7E0001


def probe_case():
    config = model.Config(half_length=256, half_width=128, radii=(512,) * model.CLASSES, frame=CHOSEN_FRAME)
    empty = model.Box(0, 0, 0, 0, 0, 0, 0, False)
    frame = [[empty] * model.OBJECTS for _ in range(model.STEPS)]
    frame[CHOSEN_STEP][CHOSEN_OBJECT] = model.Box(700, 0, 2047, 0, 128, 128, 3, True)
    poses = [model.Pose(0, 0, 2047, 0)] * model.STEPS
    words = (model.config_packet(config)
             + model.frame_packet(CHOSEN_FRAME, frame)
             + model.trajectory_packet(TRAJECTORY_ID, poses, end_of_batch=True))
    results = model.run_case([(model.EVENT_WORD, word) for word in words])
    if len(results) != 1:
        raise SystemExit(f"latency: the model gives {len(results)} results, not 1")
    return words, results[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--build", required=True, help="folder for the case and the log")
    parser.add_argument("--sources", nargs="+", required=True, help="design and model sources")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    # Write the probe case and its expected result
    words, expected = probe_case()
    word_file = build / "probe.hex"
    word_file.write_text("".join(f"{word:032x}\n" for word in words))
    if expected.cost == 0:
        failures.append("the chosen box adds no cost, so its update cannot be seen")
    print(f"latency: {len(words)} words, expected id {expected.id:08x} cost {expected.cost} "
          f"collided {int(expected.collided)} step {expected.step}")

    # Run the probe bench
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.sources + [str(ROOT / "tests/latency/latency_tb.sv")])
    except FileNotFoundError as error:
        print(f"latency: {error}")
        print("LATENCY FAIL")
        return 1
    plusargs = [f"+words={word_file}", f"+count={len(words)}", f"+frame={CHOSEN_FRAME}",
                f"+step={CHOSEN_STEP}", f"+object={CHOSEN_OBJECT}"]
    status, lines = simulate.run(args.simulator, "latency_tb", file_list, plusargs, build / "sim.log", "latency:")
    if status != 0:
        failures.append(f"the simulation ended with status {status}")

    # Read the measured figures
    text = "\n".join(lines)
    update = re.search(r"^latency: address to update (-?\d+) cycles$", text, re.M)
    output = re.search(r"^latency: final update to out_valid (-?\d+) cycles$", text, re.M)
    result = re.search(r"^latency: cycle \d+, out_valid with id ([0-9a-f]{8}) cost (\d+) collided (\d) step (\d+)",
                       text, re.M)
    if not update or not output or not result:
        failures.append("the simulation log lacks a latency or result line")
    else:
        measured = int(update.group(1))
        print(f"latency: object-store address to accumulator update {measured} cycles "
              f"(at most {ADDRESS_TO_UPDATE_LIMIT})")
        if not 0 < measured <= ADDRESS_TO_UPDATE_LIMIT:
            failures.append(f"address to update takes {measured} cycles")
        measured = int(output.group(1))
        print(f"latency: final accumulator update to out_valid {measured} cycles "
              f"(at most {UPDATE_TO_OUTPUT_LIMIT})")
        if not 0 < measured <= UPDATE_TO_OUTPUT_LIMIT:
            failures.append(f"final update to out_valid takes {measured} cycles")
        seen = (int(result.group(1), 16), int(result.group(2)), int(result.group(3)), int(result.group(4)))
        wanted = (expected.id, expected.cost, int(expected.collided), expected.step)
        if seen != wanted:
            failures.append(f"result {seen} differs from the model's {wanted}")

    for failure in failures:
        print(f"latency: FAIL {failure}")
    print("LATENCY FAIL" if failures else "LATENCY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
