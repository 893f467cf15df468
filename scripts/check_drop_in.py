#!/usr/bin/env python3
"""Drop-in check of an abstract against a released one."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "drop-in:"


def parse_lef(path, macro):
    """Size, and each pin's direction, use and shapes, of one macro."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, lines = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", lines)
        use = re.search(r"USE (\S+) ;", lines)
        shapes = []
        layer = None
        for line in lines.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise ValueError(f"{path}: pin {name} has a shape without a layer: {line.strip()}")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ValueError(f"{path}: pin {name} has a {words[0]} shape, which this check does not compare")
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        raise ValueError(f"{path}: macro {macro} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def compare(released, candidate):
    """Every difference of size and pins, as lines."""
    (released_size, released_pins), (size, pins) = released, candidate
    faults = []
    if size != released_size:
        faults.append(f"size {size[0]} x {size[1]} um, released {released_size[0]} x {released_size[1]} um")
    for name in sorted(set(released_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(released_pins)):
        faults.append(f"pin {name} is not in the released abstract")
    for name in sorted(set(pins) & set(released_pins)):
        old, new = released_pins[name], pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {new[key]}, released {old[key]}")
        old_layers = sorted({layer for layer, _ in old["shapes"]})
        new_layers = sorted({layer for layer, _ in new["shapes"]})
        if old_layers != new_layers:
            faults.append(f"pin {name} on {' '.join(new_layers)}, released on {' '.join(old_layers)}")
        elif old["shapes"] != new["shapes"]:
            faults.append(f"pin {name} moved or reshaped: {describe(new['shapes'])}, released {describe(old['shapes'])}")
    return faults


def describe(shapes):
    return "; ".join(f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="abstract of the released top")
    parser.add_argument("--candidate", required=True, help="abstract of the top that must drop in")
    parser.add_argument("--macro", default="crake_oce")
    args = parser.parse_args()

    print(f"{PREFIX} comparing {args.candidate} with {args.released}, macro {args.macro}")
    try:
        released = parse_lef(args.released, args.macro)
        candidate = parse_lef(args.candidate, args.macro)
    except (OSError, ValueError) as error:
        print(f"{PREFIX} {error}")
        print("DROP-IN FAIL")
        return 1

    size, pins = candidate
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"{PREFIX} size {size[0]} x {size[1]} um, {len(pins)} pins, {shapes} pin shapes; "
          f"released {len(released[1])} pins")
    faults = compare(released, candidate)
    for fault in faults[:20]:
        print(f"{PREFIX} FAIL {fault}")
    if len(faults) > 20:
        print(f"{PREFIX} and {len(faults) - 20} more differences")
    print("DROP-IN FAIL" if faults else "DROP-IN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
