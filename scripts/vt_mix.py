#!/usr/bin/env python3
# Vt mix of placed or routed levels
import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


def count_def(path):
    counts = {}
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            words = line.split()
            if len(words) < 3:
                raise SystemExit(f"unparsed component line in {path}: {line.strip()}")
            master = words[2]
            if PHYSICAL.match(master):
                continue
            match = VT_SUFFIX.search(master)
            flavour = match.group(1) if match else "other"
            counts[flavour] = counts.get(flavour, 0) + 1
    if not in_components:
        raise SystemExit(f"no COMPONENTS section in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="DEF of the tile")
    parser.add_argument("--tiles", type=int, default=16, help="placements of the tile")
    parser.add_argument("--top", help="DEF of the top level")
    parser.add_argument("--top-name", default="crake_oce", help="name of the top level")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    try:
        levels = {"crake_tile": (count_def(args.tile), 1)}
        if args.top is not None:
            levels[args.top_name] = (count_def(args.top), 1)
    except (OSError, SystemExit) as error:
        print(f"FAIL {error}")
        print("VT MIX FAIL")
        return 1
    total = {}
    failed = False
    for name, (counts, _) in levels.items():
        cells = sum(value for key, value in counts.items() if key in ("SL", "L", "R"))
        if cells == 0:
            print(f"FAIL {name}: no standard cells counted")
            failed = True
            continue
        share = 100.0 * counts.get("SL", 0) / cells
        print(f"{name}: {cells} cells, SLVT {counts.get('SL', 0)} ({share:.1f}%), LVT {counts.get('L', 0)}, RVT {counts.get('R', 0)}")
        if share > args.max_slvt_pct:
            print(f"FAIL {name}: SLVT share {share:.1f}% over {args.max_slvt_pct}%")
            failed = True
        weight = args.tiles if name == "crake_tile" else 1
        for key, value in counts.items():
            total[key] = total.get(key, 0) + weight * value
    cells = sum(value for key, value in total.items() if key in ("SL", "L", "R"))
    if cells:
        share = 100.0 * total.get("SL", 0) / cells
        print(f"whole macro: {cells} cells, SLVT {share:.1f}%")
        if share > args.max_slvt_pct:
            print(f"FAIL whole macro: SLVT share {share:.1f}% over {args.max_slvt_pct}%")
            failed = True
    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
