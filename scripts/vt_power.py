#!/usr/bin/env python3
# Power and near-critical share by threshold class
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Each grade's levels, and the twelve-tile derivative's: sign-off name, build
# folder and module, and the period
GRADES = {
    "1067": {"period_ps": 937.0, "suffix": "", "levels": [
        ("crake_tile", "crake_tile", "crake_tile"), ("crake_oce_eco", "crake_oce_eco", "crake_oce")]},
    "1200": {"period_ps": 833.0, "suffix": "_1200", "levels": [
        ("crake_tile_1200", "1200/crake_tile", "crake_tile"), ("crake_oce_1200", "1200/crake_oce", "crake_oce")]},
    "12tile": {"period_ps": 937.0, "suffix": "", "levels": [
        ("crake_oce_12tile", "crake_oce_12tile", "crake_oce_12tile")]},
}
TESTS_PER_CYCLE = {"crake_tile": 1, "crake_oce": 16, "crake_oce_12tile": 12}


def level_inputs(level, folder, module, grade, build, platform):
    signoff = build / "signoff" / level
    inputs = {
        "VT_DESIGN": module,
        "VT_NETLIST": build / folder / "views" / f"{module}.v",
        "VT_SDC": Path("constraints") / f"{module}{grade['suffix']}_func.sdc",
        "VT_ACTIVITY": signoff / "activity" / "activity.tcl",
    }
    views = {"ss": [], "tt": []}
    if module != "crake_tile":
        tile_views = build / Path(folder).parent / "crake_tile" / "views"
        sram_views = [platform / "lib" / "NLDM" / f"fakeram_{size}.lib" for size in ("256x128", "256x64")]
        views = {corner: [tile_views / f"crake_tile_{corner}.lib"] + sram_views for corner in views}
    return signoff, inputs, views


def run_corner(level, corner, args, signoff, inputs, views):
    output = args.out / f"{level}_{corner}.tsv"
    environment = dict(os.environ)
    environment.update({name: str(value) for name, value in inputs.items()})
    environment.update({
        "VT_CORNER": corner,
        "VT_SPEF": str(signoff / "parasitics" / f"{corner.upper()}.spef"),
        "VT_MACRO_VIEWS": " ".join(str(view) for view in views[corner]),
        "VT_OUTPUT": str(output),
    })
    for name in ("VT_NETLIST", "VT_SDC", "VT_ACTIVITY", "VT_SPEF"):
        if not Path(environment[name]).is_file():
            raise SystemExit(f"vt: missing input {environment[name]}")
    log = args.out / f"{level}_{corner}.log"
    print(f"vt: {level} at {corner.upper()}, log {log}", flush=True)
    with open(log, "w") as text:
        status = subprocess.run(shlex.split(args.timer) + ["scripts/vt_power.tcl"], env=environment,
                                stdout=text, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.is_file():
        raise SystemExit(f"vt: the timer ended with status {status}, see {log}")
    for line in log.read_text().splitlines():
        if line.startswith(("vt:", "worst slack")):
            print(f"  {line}", flush=True)
    return output


def read_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if len(words) < 2:
            raise SystemExit(f"vt: unparsed line in {path}: {line}")
        rows[words[0]] = words[1:]
    return rows


def vt_class(cell):
    match = VT_SUFFIX.search(cell)
    return CLASSES[match.group(1)] if match else None


def add(total, values):
    return [sum(pair) for pair in zip(total, values)]


def summarize(level, power_rows, slack_rows, margin_ps):
    classes = {}
    macros = {}
    for name, (cell, internal, switching, leakage, total) in power_rows.items():
        values = [1e3 * float(value) for value in (internal, switching, leakage, total)]
        flavour = vt_class(cell)
        if not flavour:
            entry = macros.setdefault(cell, {"cells": 0, "mw": [0.0] * 4})
            entry["cells"] += 1
            entry["mw"] = add(entry["mw"], values)
            continue
        if name not in slack_rows or len(slack_rows[name]) != 4:
            raise SystemExit(f"vt: {level} cell {name} has no slack row")
        _, slack, leakage, clock = slack_rows[name]

        # Keep logic apart from the clock network, whose slack is that of the paths it clocks
        role = "clock" if clock == "1" else "logic"
        entry = classes.setdefault(flavour, {}).setdefault(role, {
            "cells": 0, "mw": [0.0] * 4, "ss_leakage_mw": 0.0, "bins": [0, 0, 0, 0], "near_mw": [0.0] * 4})
        entry["cells"] += 1
        entry["mw"] = add(entry["mw"], values)
        entry["ss_leakage_mw"] += 1e3 * float(leakage)

        # Bin by slack: under 5% of the period, under 10%, more, or on no timed path
        if not slack or slack.lower() in ("inf", "-inf"):
            entry["bins"][3] += 1
        elif float(slack) < margin_ps:
            entry["bins"][0] += 1
            entry["near_mw"] = add(entry["near_mw"], values)
        elif float(slack) < 2 * margin_ps:
            entry["bins"][1] += 1
        else:
            entry["bins"][2] += 1
    return classes, macros


def print_level(level, classes, macros, figures, margin_ps):
    print(f"\n{level}: power at TT on the workload in mW (internal, switching, leakage, total), and leakage at SS")
    cells_total = [0.0] * 4
    for flavour in ("RVT", "LVT", "SLVT"):
        for role, entry in sorted(classes.get(flavour, {}).items(), reverse=True):
            internal, switching, leakage, power = entry["mw"]
            cells_total = add(cells_total, entry["mw"])
            print(f"  {flavour:5} {role:5} {entry['cells']:6d} cells {internal:9.4f} {switching:9.4f} {leakage:9.5f} "
                  f"{power:9.4f}  SS leakage {entry['ss_leakage_mw']:.4f}")
    print(f"  standard cells {cells_total[0]:.4f} {cells_total[1]:.4f} {cells_total[2]:.5f} {cells_total[3]:.4f}")
    for cell, entry in sorted(macros.items()):
        internal, switching, leakage, power = entry["mw"]
        print(f"  {cell} x{entry['cells']}, by its Liberty view {internal:9.4f} {switching:9.4f} {leakage:9.5f} {power:9.4f}")
    print(f"  sign-off figures: power_mw {figures['power_mw']:.4f}, macro_power_mw {figures['macro_power_mw']:.4f}, "
          f"leakage_power_mw {figures['leakage_power_mw']:.5f}")

    print(f"{level}: cells by worst setup slack at SS, under {margin_ps:.2f} ps, under {2 * margin_ps:.2f} ps, "
          f"more, on no timed path")
    for flavour in ("RVT", "LVT", "SLVT"):
        roles = classes.get(flavour, {})
        for role, entry in sorted(roles.items(), reverse=True):
            near, close, far, untimed = entry["bins"]
            print(f"  {flavour:5} {role:5} {near:6d} {close:6d} {far:6d} {untimed:6d}; "
                  f"under the margin {entry['near_mw'][3]:.4f} mW, leakage {entry['near_mw'][2]:.5f} mW at TT")
        if roles:
            cells = sum(entry["cells"] for entry in roles.values())
            near = sum(entry["bins"][0] for entry in roles.values())
            print(f"  {flavour:5} all   {near} of {cells} under the margin ({100.0 * near / cells:.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", choices=sorted(GRADES), default="1067")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, default=Path("build/vt_power"))
    parser.add_argument("--timer", default="sta -no_splash -exit")
    args = parser.parse_args()

    grade = GRADES[args.grade]
    margin_ps = 0.05 * grade["period_ps"]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    args.out.mkdir(parents=True, exist_ok=True)
    summary = {"grade": args.grade, "period_ps": grade["period_ps"], "levels": {}}
    for level, folder, module in grade["levels"]:
        signoff, inputs, views = level_inputs(level, folder, module, grade, args.build, platform)
        report = signoff / "report.json"
        if not report.is_file():
            raise SystemExit(f"vt: missing input {report}")
        figures = json.loads(report.read_text())["figures"]
        power_rows = read_rows(run_corner(level, "tt", args, signoff, inputs, views))
        slack_rows = read_rows(run_corner(level, "ss", args, signoff, inputs, views))
        classes, macros = summarize(level, power_rows, slack_rows, margin_ps)
        print_level(level, classes, macros, figures, margin_ps)

        # Energy of one separating-axis test: each tile runs one a cycle in the workload
        tests_per_ns = TESTS_PER_CYCLE[module] * 1e3 / grade["period_ps"]
        energy_pj = figures["power_mw"] / tests_per_ns
        print(f"{level}: {figures['power_mw']:.2f} mW at TT, {energy_pj:.3f} pJ a separating-axis test "
              f"at {TESTS_PER_CYCLE[module]} a cycle of {grade['period_ps']:.0f} ps")
        area_um2 = figures["die_area_um2"] / TESTS_PER_CYCLE[module]
        print(f"{level}: {figures['die_area_um2']:.0f} um2, {area_um2:.0f} um2 a test a cycle")
        summary["levels"][level] = {"classes": classes, "macros": macros, "energy_pj": energy_pj,
                                    "area_per_test_um2": area_um2, "figures": {
            key: figures[key] for key in figures if key.endswith("_mw") or key in ("setup_slack_ns", "workload_ns")}}
    (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"\nvt: summary in {args.out / 'summary.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
