#!/usr/bin/env python3
# Control outputs after a reset from an unknown state
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402
import simulate  # noqa: E402

RESET_CYCLES = 4
RESET_DEPTH = 5


# Probes of a netlist run: the tiles' result_valid ports by instance name. The
# netlist keeps no name of the registered resets, so they follow the reset
# pipeline of the specification, five edges behind the pin.
def write_netlist_probes(path, top_netlist, top_name, tile_rows):
    top = netlist.parse(top_netlist)[top_name]
    tiles = sorted(instance.name for instance in top.instances if instance.cell == "crake_tile")
    count = 4 * tile_rows
    if len(tiles) != count:
        raise ValueError(f"{top_netlist} holds {len(tiles)} tile instances, not {count}")
    lines = [
        "// Reset probes of the netlist",
        "",
        "module reset_x_probes #(",
        f"    parameter TILE_ROWS = {tile_rows}",
        ") (",
        f"    output [{count - 1}:0] result_valid,",
        f"    output [{count + 2}:0] resets",
        ");",
        "",
        f"    assign resets = reset_x_tb.cycle < {RESET_DEPTH} ? {{{count + 3}{{1'bx}}}}",
        f"                  : reset_x_tb.cycle < {RESET_DEPTH} + reset_x_tb.reset_cycles ? {{{count + 3}{{1'b0}}}}",
        f"                  : {{{count + 3}{{1'b1}}}};",
        "",
    ]
    lines += [f"    assign result_valid[{index}] = reset_x_tb.dut.\\{name} .result_valid;"
              for index, name in enumerate(tiles)]
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="four-state command with {top} and {files}")
    parser.add_argument("--build", required=True, help="folder for the file list and the log")
    parser.add_argument("--sources", nargs="+", required=True, help="design and model sources")
    parser.add_argument("--netlist", help="top netlist among the sources, for a netlist run")
    parser.add_argument("--top", default="crake_oce", help="top module of the netlist")
    parser.add_argument("--tile-rows", type=int, default=4, help="tile rows of four, as the simulator's defines set the bench")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    # Probe the RTL by its names, or a netlist by its tile instances
    probes = ROOT / "scripts/reset_x_probes.sv"
    if args.netlist:
        probes = build / "reset_x_probes.v"
        print(f"reset: netlist {args.netlist}, reset window from the specification's pipeline of {RESET_DEPTH} edges")
        try:
            write_netlist_probes(probes, args.netlist, args.top, args.tile_rows)
        except (OSError, ValueError, KeyError) as error:
            print(f"reset: FAIL {error}")
            print("RESET X FAIL")
            return 1

    # Run the bench from an unknown state with the shortest reset
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.sources + [str(probes), str(ROOT / "scripts/reset_x_tb.sv")])
    except FileNotFoundError as error:
        print(f"reset: {error}")
        print("RESET X FAIL")
        return 1
    status, lines = simulate.run(args.simulator, "reset_x_tb", file_list, [f"+reset_cycles={RESET_CYCLES}"],
                                 build / "sim.log", "reset:")
    if status != 0:
        failures.append(f"the simulation ended with status {status}")

    # Read the summary
    text = "\n".join(lines)
    summary = re.search(r"^reset: (\d+) failures in (\d+) cycles$", text, re.M)
    window = re.search(r"^reset: logic in reset from cycle (-?\d+), out of reset after cycle (-?\d+)", text, re.M)
    if not summary or not window:
        failures.append("the simulation log lacks its summary")
    elif int(summary.group(1)):
        failures.append(f"the bench counted {summary.group(1)} failures")
    elif int(window.group(1)) < 0 or int(window.group(2)) < 0:
        failures.append("the bench saw no reset window")

    for failure in failures:
        print(f"reset: FAIL {failure}")
    print("RESET X FAIL" if failures else "RESET X PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
