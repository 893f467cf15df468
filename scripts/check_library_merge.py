#!/usr/bin/env python3
"""Library merge check of two macros"""

import argparse
import hashlib
import re
import sys

import klayout.db as kdb


def gds_cells(path):
    """Content digest of every cell of a GDS, by name"""
    print(f"merge: reading {path}", flush=True)
    layout = kdb.Layout()
    layout.read(path)
    digests = {}
    for cell in layout.each_cell():
        digest = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                digest.update(str(layout.get_info(layer)).encode())
                digest.update("\n".join(shapes).encode())
        children = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
                          for instance in cell.each_inst())
        digest.update("\n".join(children).encode())
        digests[cell.name] = digest.hexdigest()
    return digests


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))


def liberty_names(path):
    with open(path) as liberty:
        text = liberty.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M).group(1)
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M))
    return library, cells


def netlist_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;].*?^\s*endmodule", text, re.M | re.S):
        modules[match.group(1)] = hashlib.sha256(match.group(0).encode()).hexdigest()
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", nargs="+", required=True,
                        help="GDS, abstract, Liberty and netlist of one macro, then its blocks' netlists")
    parser.add_argument("--second", nargs="+", required=True, help="the same of the other macro")
    args = parser.parse_args()
    if len(args.first) < 4 or len(args.second) < 4:
        parser.error("each macro needs its GDS, abstract, Liberty and netlist")

    failures = []

    # Cells of both GDS files under one name must be the same layout
    first_cells = gds_cells(args.first[0])
    second_cells = gds_cells(args.second[0])
    shared = sorted(set(first_cells) & set(second_cells))
    for name in shared:
        if first_cells[name] != second_cells[name]:
            failures.append(f"GDS cell {name} differs between the two macros")
    print(f"merge: {len(shared)} GDS cells in both, {len(first_cells)} and {len(second_cells)} in all", flush=True)

    # Macros of the abstracts must not share a name
    first_macros = lef_macros(args.first[1])
    second_macros = lef_macros(args.second[1])
    for name in sorted(first_macros & second_macros):
        failures.append(f"LEF macro {name} is in both abstracts")
    print(f"merge: LEF macros {sorted(first_macros)} and {sorted(second_macros)}", flush=True)

    # Timing libraries and their cells must not share a name
    first_library, first_liberty = liberty_names(args.first[2])
    second_library, second_liberty = liberty_names(args.second[2])
    if first_library == second_library:
        failures.append(f"Liberty library {first_library} names both views")
    for name in sorted(first_liberty & second_liberty):
        failures.append(f"Liberty cell {name} is in both views")
    print(f"merge: Liberty libraries {first_library} and {second_library}", flush=True)

    # Netlist modules of one name must have the same text
    first_modules = {}
    second_modules = {}
    for path in args.first[3:]:
        first_modules.update(netlist_modules(path))
    for path in args.second[3:]:
        second_modules.update(netlist_modules(path))
    common = sorted(set(first_modules) & set(second_modules))
    for name in common:
        if first_modules[name] != second_modules[name]:
            failures.append(f"netlist module {name} differs between the two macros")
    print(f"merge: {len(common)} netlist modules in both", flush=True)

    for failure in failures:
        print(f"merge: FAIL {failure}")
    print("LIBRARY MERGE FAIL" if failures else "LIBRARY MERGE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
