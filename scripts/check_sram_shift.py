#!/usr/bin/env python3
# SRAM enables and words through a scan shift
import argparse
import random
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_scan  # noqa: E402
import netlist  # noqa: E402
import simulate  # noqa: E402

SRAMS = 10
SRAM_CELL = re.compile(r"^fakeram_")

# Reset pipeline and shortest reset of the specification, in cycles
RESET_DEPTH = 5
RESET_MINIMUM = 4
IDLE_CYCLES = 16

# Bench lines
EDGE = re.compile(r"^sram: edge (\d+) ([01xXzZ]+) ([01xXzZ]+)$")
SNAPSHOT = re.compile(r"^sram: snapshot (\d+) changed (\d+) unknown (\d+)$")
WORDS = re.compile(r"^sram: words (\d+) changed (\d+) first (-?\d+)$")
END = re.compile(r"^sram: end after (\d+) shift edges$")


class Sram:
    def __init__(self, path, instance):
        self.name = ".".join(path)
        self.cell = instance.cell
        self.reference = "dut." + ".".join(f"\\{name} " for name in path)
        self.width = len(instance.pins.get("wd_in", []))
        self.depth = 2 ** len(instance.pins.get("addr_in", []))
        self.enables = {pin: instance.pins.get(pin, []) for pin in ("ce_in", "we_in")}


# SRAM macros anywhere below the top, by cell name
def find_srams(modules, module, path=()):
    found = []
    for instance in module.instances:
        if SRAM_CELL.match(instance.cell):
            found.append(Sram(path + (instance.name,), instance))
        elif instance.cell in modules:
            found += find_srams(modules, modules[instance.cell], path + (instance.name,))
    return found


def matches_definition(top, index, flops, definitions):
    own = definitions.get(top.name, {}).get(index)
    if own is not None:
        return own["flops"] == flops
    if not flops or "/" not in flops[0]:
        return False
    block_name = flops[0].split("/", 1)[0]
    block = next((instance for instance in top.instances if instance.name == block_name), None)
    if block is None:
        return False
    return any([f"{block_name}/{name}" for name in chain["flops"]] == flops
               for chain in definitions.get(block.cell, {}).values())


def port_connection(name, direction, width):
    if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        return name
    if direction != "input":
        return ""
    bits = 1 if width is None else abs(width[0] - width[1]) + 1
    return f"{bits}'d{1 if name.endswith('_ready') else 0}"


# Bench: fill, reset, snapshot, shift, compare
def write_bench(path, top, srams, shift_cycles, pattern_file, fill_file):
    width = len(top.port_bits("scan_in"))
    fill_width = max(sram.width for sram in srams)
    bases = [sum(sram.depth for sram in srams[:index]) for index in range(len(srams))]
    reset_cycles = RESET_DEPTH + RESET_MINIMUM
    lines = [
        "// SRAM scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module sram_shift_tb;",
        "",
        f"    localparam integer RESET_CYCLES = {reset_cycles};",
        f"    localparam integer SHIFT_START = {reset_cycles + IDLE_CYCLES};",
        f"    localparam integer SHIFT_CYCLES = {shift_cycles};",
        f"    localparam integer WIDTH = {width};",
        f"    localparam integer SRAMS = {len(srams)};",
        "",
        "    reg clk = 1'b0;",
        "    integer cycle = 0;",
        "    integer shift = 0;",
        "    integer address;",
        "    integer changed;",
        "    integer unknown;",
        "    integer first;",
        "    reg rst_n = 1'b0;",
        "    reg scan_en = 1'b0;",
        "    reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};",
        "    wire [WIDTH-1:0] scan_out;",
        "    reg [WIDTH-1:0] pattern [0:SHIFT_CYCLES-1];",
        f"    reg [{fill_width - 1}:0] fill [0:{sum(sram.depth for sram in srams) - 1}];",
        "    wire [SRAMS-1:0] ce;",
        "    wire [SRAMS-1:0] we;",
    ]
    lines += [f"    reg [{sram.width - 1}:0] snapshot_{index} [0:{sram.depth - 1}];"
              for index, sram in enumerate(srams)]
    lines += [
        "",
        "    always #5 clk = !clk;",
        "",
        "    always @(posedge clk)",
        "        cycle <= cycle + 1;",
        "",
        f"    {top.name} dut (",
    ]
    connections = [f"        .{name} ({port_connection(name, *top.ports[name])})" for name in top.port_order]
    lines.append(",\n".join(connections))
    lines += ["    );", "", "    // Enable pins of each SRAM"]
    for index, sram in enumerate(srams):
        lines.append(f"    assign ce[{index}] = {sram.reference}.ce_in;")
        lines.append(f"    assign we[{index}] = {sram.reference}.we_in;")

    # Fill at time 0
    lines += [
        "",
        "    initial begin",
        f"        $readmemb(\"{pattern_file}\", pattern);",
        f"        $readmemh(\"{fill_file}\", fill);",
    ]
    for index, sram in enumerate(srams):
        lines += [
            f"        for (address = 0; address < {sram.depth}; address = address + 1)",
            f"            {sram.reference}.mem[address] = fill[{bases[index]} + address][{sram.width - 1}:0];",
        ]
    lines += [
        "        $display(\"sram: progress, %0d SRAMs filled, rst_n low for %0d cycles\", SRAMS, RESET_CYCLES);",
        "    end",
        "",
        "    // Drive the inputs after each falling edge",
        "    always @(negedge clk) begin",
        "        if (cycle == RESET_CYCLES) begin",
        "            rst_n = 1'b1;",
        "            $display(\"sram: progress, rst_n high after %0d cycles\", cycle);",
        "        end",
        "        if (cycle == SHIFT_START) begin",
    ]

    # Snapshot just before scan_en rises
    for index, sram in enumerate(srams):
        lines += [
            "            changed = 0;",
            "            unknown = 0;",
            f"            for (address = 0; address < {sram.depth}; address = address + 1) begin",
            f"                snapshot_{index}[address] = {sram.reference}.mem[address];",
            f"                if (snapshot_{index}[address] !== fill[{bases[index]} + address][{sram.width - 1}:0])",
            "                    changed = changed + 1;",
            f"                if (^snapshot_{index}[address] === 1'bx)",
            "                    unknown = unknown + 1;",
            "            end",
            f"            $display(\"sram: snapshot {index} changed %0d unknown %0d\", changed, unknown);",
        ]
    lines += [
        "            scan_en = 1'b1;",
        "            $display(\"sram: progress, scan_en high after %0d cycles\", cycle);",
        "        end",
        "        if (scan_en) begin",
        "            if (shift == SHIFT_CYCLES) begin",
    ]

    # Compare at the end, with scan_en still high
    for index, sram in enumerate(srams):
        lines += [
            "                changed = 0;",
            "                first = -1;",
            f"                for (address = 0; address < {sram.depth}; address = address + 1)",
            f"                    if ({sram.reference}.mem[address] !== snapshot_{index}[address]) begin",
            "                        if (first < 0)",
            "                            first = address;",
            "                        changed = changed + 1;",
            "                    end",
            f"                $display(\"sram: words {index} changed %0d first %0d\", changed, first);",
        ]
    lines += [
        "                $display(\"sram: end after %0d shift edges\", shift);",
        "                $finish;",
        "            end",
        "            scan_in = pattern[shift];",
        "            shift = shift + 1;",
        "            if (shift % 64 == 0)",
        "                $display(\"sram: progress, shift edge %0d of %0d\", shift, SHIFT_CYCLES);",
        "        end",
        "    end",
        "",
        "    // Sample the enables 1 ns ahead of each rising edge, as the SRAMs take them",
        "    always @(negedge clk) begin",
        "        #4;",
        "        if (scan_en)",
        "            $display(\"sram: edge %0d %b %b\", shift, ce, we);",
        "    end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlists", nargs="+", required=True, help="top netlist, then any block netlists")
    parser.add_argument("--chains", nargs="+", required=True, help="chain definitions, each MODULE=FILE")
    parser.add_argument("--expect-chains", type=int, required=True, help="chains at the top's ports")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="gate-level command with {top} and {files}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    prefix = f"sram: {args.top}"

    def fail(text):
        failures.append(text)
        print(f"{prefix}: FAIL {text}", flush=True)

    def finish():
        print(f"{prefix}: {len(failures)} failures")
        print("SRAM SHIFT FAIL" if failures else "SRAM SHIFT PASS")
        return 1 if failures else 0

    # Read the netlists and the chain definitions
    try:
        modules = {}
        for path in args.netlists:
            modules.update(netlist.parse(path))
            print(f"{prefix}: read {path}", flush=True)
        definitions = {}
        for item in args.chains:
            module_name, path = item.split("=", 1)
            definitions[module_name] = check_scan.read_definitions(path)
            print(f"{prefix}: {len(definitions[module_name])} chains of {module_name} defined in {path}", flush=True)
    except (OSError, ValueError, IndexError, check_scan.ChainError) as error:
        fail(str(error) or type(error).__name__)
        return finish()
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
        return finish()
    top = modules[args.top]
    for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{args.top} has no {port} port")
    if failures:
        return finish()

    # Trace every chain and hold it to its definition
    tracer = check_scan.Tracer(modules)
    width = len(top.port_bits("scan_in"))
    lengths = {}
    for index in range(width):
        try:
            flops, _ = tracer.trace(top, index)
        except check_scan.ChainError as error:
            fail(f"chain {index} {error}")
            continue
        if not matches_definition(top, index, flops, definitions):
            fail(f"chain {index} of {len(flops)} flops matches no chain definition")
        lengths[index] = len(flops)
    if len(lengths) != width or width != args.expect_chains:
        fail(f"{len(lengths)} chains traced of {width} ports, {args.expect_chains} expected")
    if not lengths:
        return finish()
    longest = max(lengths.values())
    print(f"{prefix}: {len(lengths)} chains traced, {min(lengths.values())} to {longest} flops", flush=True)

    # Find the SRAMs
    srams = find_srams(modules, top)
    for sram in srams:
        print(f"{prefix}: SRAM {sram.name}, {sram.cell}, {sram.depth} x {sram.width}", flush=True)
        for pin, nets in sram.enables.items():
            if len(nets) != 1:
                fail(f"{sram.name} has {len(nets)} nets on {pin}")
        if not sram.width:
            fail(f"{sram.name} has no wd_in bits")
    if len(srams) != SRAMS:
        fail(f"{len(srams)} SRAMs found, not {SRAMS}")
    if failures:
        return finish()

    # Write the shift pattern and the SRAM words
    cycles = longest + check_scan.EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = build / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    fill_file = build / "fill.hex"
    fill_digits = (max(sram.width for sram in srams) + 3) // 4
    fill_file.write_text("".join(f"{generator.getrandbits(sram.width):0{fill_digits}x}\n"
                                 for sram in srams for _ in range(sram.depth)))
    print(f"{prefix}: shift of {cycles} edges, seed {args.seed}", flush=True)

    # Run the bench
    bench = build / "sram_shift_tb.v"
    write_bench(bench, top, srams, cycles, pattern_file, fill_file)
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.models + args.netlists + [str(bench)])
    except FileNotFoundError as error:
        fail(str(error))
        return finish()
    try:
        status, lines = simulate.run(args.simulator, "sram_shift_tb", file_list, [], build / "sim.log",
                                     "sram: progress")
    except ValueError as error:
        fail(str(error))
        return finish()
    if status != 0:
        fail(f"the simulation ended with status {status}")

    # Read the bench's lines
    edges = {}
    snapshots = {}
    words = {}
    ends = []
    for line in lines:
        if not line.startswith("sram:") or line.startswith("sram: progress"):
            continue
        if match := EDGE.match(line):
            edge, enables = int(match.group(1)), (match.group(2).lower()[::-1], match.group(3).lower()[::-1])
            if edge in edges or any(len(bits) != len(srams) for bits in enables):
                fail(f"edge {edge} is given twice or with the wrong width")
                return finish()
            edges[edge] = enables
        elif match := SNAPSHOT.match(line):
            snapshots[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif match := WORDS.match(line):
            words[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif match := END.match(line):
            ends.append(int(match.group(1)))
        else:
            fail(f"the simulation printed a line that does not parse: {line}")
    if sorted(edges) != list(range(1, cycles + 1)) or ends != [cycles]:
        fail(f"the simulation gave {len(edges)} of {cycles} shift edges")
        return finish()
    if sorted(snapshots) != list(range(len(srams))) or sorted(words) != list(range(len(srams))):
        fail(f"the simulation gave {len(snapshots)} snapshots and {len(words)} comparisons of {len(srams)} SRAMs")
        return finish()

    # Snapshot words must be known, or a change to an unknown word would pass
    for index, sram in enumerate(srams):
        changed, unknown = snapshots[index]
        print(f"{prefix}: {sram.name} before the shift: {changed} of {sram.depth} words changed since the fill, "
              f"{unknown} unknown", flush=True)
        if unknown:
            fail(f"{sram.name} holds {unknown} words with unknown bits before the shift")

    # Enables at every edge with scan_en high
    asserted_pins = 0
    for index, sram in enumerate(srams):
        for position, pin in enumerate(("ce_in", "we_in")):
            values = {edge: bits[position][index] for edge, bits in edges.items()}
            high = sorted(edge for edge, value in values.items() if value == "1")
            unknown = sorted(edge for edge, value in values.items() if value != "0" and value != "1")
            if high or unknown:
                asserted_pins += 1
                fail(f"{sram.name} {pin} asserted at {len(high) + len(unknown)} of {cycles} shift edges "
                     f"({len(high)} at 1, {len(unknown)} unknown), first at edge {min(high + unknown)}")
    print(f"{prefix}: {asserted_pins} of {2 * len(srams)} enable pins asserted during the shift", flush=True)

    # Words at the end of the shift against the snapshot
    changed_srams = 0
    for index, sram in enumerate(srams):
        changed, first = words[index]
        if changed:
            changed_srams += 1
            fail(f"{sram.name} has {changed} of {sram.depth} words changed by the shift, first at address {first}")
        else:
            print(f"{prefix}: {sram.name} keeps all {sram.depth} words", flush=True)
    print(f"{prefix}: {changed_srams} of {len(srams)} SRAMs changed by the shift", flush=True)
    return finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("SRAM SHIFT FAIL")
        sys.exit(1)
