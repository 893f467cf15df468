#!/usr/bin/env python3
"""Reference of the SRAM guard proof.

Writes a copy of a top netlist in which each SRAM's chip and write enable
pins are driven by the enable of the netlist ANDed with the inverse of
scan_en. The equivalence check then compares the netlist with this copy,
register by register and with scan_en free: the two are equal exactly when
every SRAM enable of the netlist is low whenever scan_en is high, in any
register state and for any input. A netlist whose enables are not guarded
differs at every enable pin that scan flops or logic can raise in shift.

The netlist and the reference are written to one folder, since the check
reads plain files, not links.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402

SRAM_CELL = re.compile(r"^fakeram_")
ENABLES = ("ce_in", "we_in")
SRAMS = 10
GUARD_INPUT = "scan_en"

# One SRAM instance as the layout tool writes it: cell, name, connections
INSTANCE = re.compile(r"^\s*(fakeram_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"sram-guard: {message}")
    print("SRAM GUARD FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--top", default="crake_oce")
    parser.add_argument("--output", required=True, help="folder for netlist.v and reference.v")
    args = parser.parse_args()

    source = Path(args.netlist)
    if not source.is_file():
        fail(f"no netlist {source}")
    text = source.read_text()

    # The parsed netlist says how many SRAMs there are, and that each has
    # one net on each enable pin
    modules = netlist.parse(source)
    if args.top not in modules:
        fail(f"{source} has no module {args.top}")
    top = modules[args.top]
    if top.ports.get(GUARD_INPUT, (None,))[0] != "input":
        fail(f"{args.top} has no input {GUARD_INPUT}")
    srams = [instance for instance in top.instances if SRAM_CELL.match(instance.cell)]
    if len(srams) != SRAMS:
        fail(f"{len(srams)} SRAM instances in {args.top}, expected {SRAMS}")
    for instance in srams:
        for pin in ENABLES:
            if len(instance.pins.get(pin, [])) != 1:
                fail(f"{instance.name}.{pin} is not connected to one net")

    wires = []
    assigns = []

    def guard(match):
        cell, name, body = match.groups()
        found = []

        def replace(pin_match):
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            wire = f"sram_guard_reference_{len(wires)}"
            wires.append(f" wire {wire};\n")
            assigns.append(f" assign {wire} = {net} & ~{GUARD_INPUT};\n")
            found.append(pin)
            return f".{pin}({wire})"

        body = re.sub(r"\.(" + "|".join(ENABLES) + r")\s*\(\s*([^()]+?)\s*\)", replace, body)
        if sorted(found) != sorted(ENABLES):
            fail(f"{name} ({cell}): enable pins found {found}, expected {list(ENABLES)}")
        print(f"sram-guard: {name.lstrip(chr(92))} ({cell}): {', '.join(found)} compared with their guarded copies")
        return match.group(0).replace(match.group(3), body)

    module = re.search(r"^module\s+" + re.escape(args.top) + r"\b.*?^endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {args.top} in the text of {source}")
    body = INSTANCE.sub(guard, module.group(0))
    if len(wires) != SRAMS * len(ENABLES):
        fail(f"{len(wires)} enable pins rewritten, expected {SRAMS * len(ENABLES)}")

    # Declarations after the port list, assignments before endmodule, so that
    # every name is declared before its use
    header = body.index(");\n") + 3
    end = body.rindex("endmodule")
    body = body[:header] + "".join(wires) + body[header:end] + "".join(assigns) + body[end:]

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "netlist.v").write_text(text)
    (output / "reference.v").write_text(text[:module.start()] + body + text[module.end():])
    print(f"sram-guard: {len(srams)} SRAMs, {len(wires)} enable pins; reference in {output / 'reference.v'}")


if __name__ == "__main__":
    main()
