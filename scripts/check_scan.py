#!/usr/bin/env python3
# Scan shift through every chain of a placed or routed level
import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402
import simulate  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SEARCH_DEPTH = 16
EXTRA_CYCLES = 48


class ChainError(Exception):
    pass


# Chain definitions: a header line per chain, then one line per flop,
# "position name parity" or the name alone
def read_definitions(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) < 5 or not words[1].isdigit() or not words[4].isdigit():
                raise ChainError(f"{path}:{number}: chain line does not parse")
            inverted = None
            if len(words) >= 7 and words[5] == "out_inverted":
                inverted = int(words[6])
            current = {"length": int(words[4]), "inverted": inverted, "flops": []}
            chains[int(words[1])] = current
        elif current is not None and len(words) in (1, 3):
            current["flops"].append((words[1] if len(words) == 3 else words[0]).replace("\\", ""))
        else:
            raise ChainError(f"{path}:{number}: flop line does not parse")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ChainError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


# Follow chains through the netlist, from scan_in to scan_out
class Tracer:

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.cache = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance in module.instances:
                for pin, nets in instance.pins.items():
                    for position, net in enumerate(nets):
                        loads.setdefault(net, []).append((instance, pin, position))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_stop(self, module, net, end):
        loads = self.loads_of(module)
        front = [(net, 0)]
        for _ in range(SEARCH_DEPTH):
            later = []
            for net, inversions in front:
                if net == end:
                    return "port", None, inversions
                if net.startswith("scan_out[") and "scan_out" in module.ports:
                    raise ChainError(f"reaches {net} in place of {end}")
                for instance, pin, position in loads.get(net, []):
                    if instance is None:
                        later.append((pin, inversions))
                    elif pin == "SI":
                        return "flop", instance, inversions
                    elif instance.cell in self.modules and pin == "scan_in":
                        return "block", (instance, position), inversions
                    elif PASS_THROUGH.match(instance.cell) and pin == "A" and instance.pins.get("Y"):
                        later.append((instance.pins["Y"][0], inversions + instance.cell.startswith("INV")))
            front = later
            if not front:
                break
        raise ChainError(f"finds neither a scan input nor {end} after {net}")

    def trace(self, module, index):
        """Flops and output inversion of chain INDEX of MODULE, from its ports."""
        key = (module.name, index)
        if key in self.cache:
            return self.cache[key]
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        parity = 0
        while True:
            kind, stop, inversions = self.next_stop(module, net, end)
            parity ^= inversions & 1
            if kind == "port":
                break
            if kind == "flop":
                flops.append(stop.name)
                parity ^= 1
                if len(stop.pins.get("QN", [])) != 1:
                    raise ChainError(f"flop {stop.name} has no QN net")
                net = stop.pins["QN"][0]
            else:
                instance, position = stop
                block = self.modules[instance.cell]
                inner = block.port_bits("scan_in")[position]
                inner_index = int(inner[len("scan_in["):-1])
                inner_flops, inner_parity = self.trace(block, inner_index)
                flops += [f"{instance.name}/{name}" for name in inner_flops]
                parity ^= inner_parity
                outputs = block.port_bits("scan_out")
                net = instance.pins["scan_out"][outputs.index(f"scan_out[{inner_index}]")]
            if len(flops) > 100000:
                raise ChainError("does not end")
        self.cache[key] = (flops, parity)
        return flops, parity


# Bench: shift a pattern in with scan_en high and print scan_out every cycle
def write_bench(path, top, module, cycles, pattern_file):
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"    localparam integer CYCLES = {cycles};",
        f"    localparam integer WIDTH = {len(module.port_bits('scan_in'))};",
        "",
        "    reg clk = 1'b0;",
        "    integer cycle = 0;",
        "    reg [WIDTH-1:0] pattern [0:CYCLES-1];",
        "    reg [WIDTH-1:0] scan_in;",
        "    wire [WIDTH-1:0] scan_out;",
        "",
        "    always #5 clk = !clk;",
        "",
        "    always @(posedge clk)",
        "        cycle <= cycle + 1;",
        "",
        f"    {top} dut (",
    ]
    connections = []
    for name in module.port_order:
        direction, width = module.ports[name]
        if name == "clk":
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            value = f"{bits}'d0"
        else:
            value = ""
        connections.append(f"        .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    initial begin",
        f"        $readmemb(\"{pattern_file}\", pattern);",
        "        scan_in = pattern[0];",
        "    end",
        "",
        "    // Print scan_out after each edge, then apply the next scan_in",
        "    always @(negedge clk) begin",
        "        $display(\"scan: out %0d %b\", cycle, scan_out);",
        "        if (cycle % 64 == 0)",
        "            $display(\"scan: progress, cycle %0d of %0d\", cycle, CYCLES);",
        "        if (cycle == CYCLES - 1)",
        "            $finish;",
        "        scan_in = pattern[cycle];",
        "    end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlists", nargs="+", required=True, help="level netlist, then any block netlists")
    parser.add_argument("--chains", nargs="+", required=True, help="chain definitions, each MODULE=FILE")
    parser.add_argument("--expect-chains", type=int, required=True, help="chains at the level's ports")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="gate-level command with {top} and {files}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    prefix = f"scan: {args.top}"

    def fail(text):
        failures.append(text)
        print(f"{prefix}: FAIL {text}", flush=True)

    def finish():
        print(f"{prefix}: {len(failures)} failures")
        print("SCAN FAIL" if failures else "SCAN PASS")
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
            definitions[module_name] = read_definitions(path)
            print(f"{prefix}: {len(definitions[module_name])} chains of {module_name} defined in {path}", flush=True)
    except (OSError, ValueError, ChainError) as error:
        fail(str(error))
        return finish()
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
        return finish()
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{args.top} has no scan_in or scan_out port")
        return finish()

    # Trace every chain and hold it to its definition
    tracer = Tracer(modules)
    width = len(top.port_bits("scan_in"))
    expected = {}
    for index in range(width):
        try:
            flops, parity = tracer.trace(top, index)
        except ChainError as error:
            fail(f"chain {index} {error}")
            continue
        expected[index] = (len(flops), parity)
        own = definitions.get(args.top, {}).get(index)
        if own is not None:
            if flops != own["flops"]:
                fail(f"chain {index} holds {len(flops)} flops in the netlist, {own['length']} in its definition, "
                     "or in another order")
            if own["inverted"] is not None and own["inverted"] != parity:
                fail(f"chain {index} inverts {parity} in the netlist, {own['inverted']} in its definition")
            source = "own"
        elif flops and "/" in flops[0]:
            block_name = flops[0].split("/", 1)[0]
            block = next(instance for instance in top.instances if instance.name == block_name)
            inner = definitions.get(block.cell, {})
            matches = [number for number, chain in inner.items()
                       if [f"{block_name}/{name}" for name in chain["flops"]] == flops]
            if not matches:
                fail(f"chain {index} runs through {block_name} but matches none of its defined chains")
            source = f"through {block_name}"
        else:
            fail(f"chain {index} has no definition")
            source = "undefined"
        print(f"{prefix}: chain {index}, {len(flops)} flops, {'inverting' if parity else 'not inverting'}, {source}",
              flush=True)
    if len(expected) != width or width != args.expect_chains:
        fail(f"{len(expected)} chains traced of {width} ports, {args.expect_chains} expected")
    if not expected:
        return finish()

    # Shift a random pattern through every chain
    longest = max(length for length, _ in expected.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = build / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = build / "scan_tb.v"
    write_bench(bench, args.top, top, cycles, pattern_file)
    file_list = build / "files.f"
    try:
        simulate.write_file_list(file_list, args.models + args.netlists + [str(bench)])
    except FileNotFoundError as error:
        fail(str(error))
        return finish()
    status, lines = simulate.run(args.simulator, "scan_tb", file_list, [], build / "sim.log", "scan: progress")
    if status != 0:
        fail(f"the simulation ended with status {status}")

    # Read scan_out after each edge, bit 0 last
    outputs = {}
    for line in lines:
        match = re.match(r"^scan: out (\d+) ([01xz]+)$", line)
        if match:
            if len(match.group(2)) != width:
                fail(f"cycle {match.group(1)} gives {len(match.group(2))} bits, not {width}")
                return finish()
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if sorted(outputs) != list(range(1, cycles)):
        fail(f"the simulation gave {len(outputs)} of {cycles - 1} cycles")
        return finish()

    # Each chain must stay unknown until its length, then give its input back
    for index, (length, parity) in sorted(expected.items()):
        seen = {cycle: bits[index] for cycle, bits in outputs.items()}
        first_known = min((cycle for cycle, bit in seen.items() if bit in "01"), default=None)
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] != str(pattern[cycle - length][index] ^ parity)]
        if first_known != length or wrong:
            known = "never known" if first_known is None else f"known from cycle {first_known}"
            fail(f"chain {index} of {length} flops: output {known}, "
                 f"{len(wrong)} of {cycles - length} cycles wrong from the length on")
        else:
            print(f"{prefix}: chain {index} shifts through {length} flops, "
                  f"{cycles - length} bits out as expected")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
