#!/usr/bin/env python3
# Threshold-voltage wrappers of the kit's cell models
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_cells(paths):
    """Ports and their directions of every RVT cell, by name without the suffix."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            name, ports, body = match.groups()
            order = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(order) != set(directions):
                raise SystemExit(f"wrappers: ports of {name} in {path} do not parse")
            cells[name] = [(port, directions[port]) for port in order]
    if not cells:
        raise SystemExit("wrappers: no cell models found")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--suffixes", nargs="+", default=["L", "SL"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read each RVT cell's ports in their order
    cells = read_cells(args.models)

    # Map every other threshold voltage onto the RVT model of the same cell
    lines = []
    for name, ports in sorted(cells.items()):
        for suffix in args.suffixes:
            lines.append(f"module {name}_ASAP7_75t_{suffix} ({', '.join(port for port, _ in ports)});")
            for port, direction in ports:
                lines.append(f"    {direction} {port};")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"    {name}_ASAP7_75t_R rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
    Path(args.output).write_text("\n".join(lines))
    print(f"wrappers: {len(cells)} cells, {len(cells) * len(args.suffixes)} wrappers in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
