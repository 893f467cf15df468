#!/usr/bin/env python3
# Abstract with routing obstructions only
import argparse
import sys
from pathlib import Path

KEPT_TYPES = {"ROUTING", "CUT"}
SHAPES = ("RECT", "POLYGON", "PATH", "VIA")


# Type of every layer of the technology: {name: type}
def layer_types(path):
    types = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("LAYER ") and len(words) >= 2 and layer is None:
            layer = words[1]
        elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
            types[layer] = words[1]
        elif layer and words == ["END", layer]:
            layer = None
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    types = layer_types(args.tech_lef)
    if not types:
        print(f"abstract: no layers in {args.tech_lef}")
        return 1

    # Copy every line, and in OBS only the groups of routing and cut layers.
    # Stop on any other line there, so that no obstruction is dropped unseen.
    kept = []
    dropped = []
    lines = []
    inside = False
    keep = True
    for number, line in enumerate(Path(args.abstract).read_text().splitlines(keepends=True), 1):
        words = line.split()
        if not inside:
            inside = words == ["OBS"]
            lines.append(line)
            continue
        if words == ["END"]:
            inside = False
            lines.append(line)
        elif words[:1] == ["LAYER"] and len(words) >= 3:
            layer = words[1]
            if layer not in types:
                print(f"abstract: {args.abstract}:{number}: layer {layer} is not in the technology")
                return 1
            keep = types[layer] in KEPT_TYPES
            (kept if keep else dropped).append(layer)
            if keep:
                lines.append(line)
        elif words[:1] and words[0] in SHAPES:
            if keep:
                lines.append(line)
        else:
            print(f"abstract: {args.abstract}:{number}: obstruction line does not parse: {line.strip()[:60]}")
            return 1
    if inside:
        print(f"abstract: {args.abstract}: OBS is not closed")
        return 1

    Path(args.output).write_text("".join(lines))
    print(f"abstract: obstructions kept on {' '.join(kept) or 'no layer'}, dropped on {' '.join(dropped) or 'no layer'}")
    print(f"abstract: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
