#!/usr/bin/env python3
# Integration tables from the hand-off views
import argparse
import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 0.1
SLEWS_PS = (20.0, 40.0)


class ViewError(Exception):
    pass


# Outline and signal pins of one LEF macro: {name: (direction, layer, rect)}
def read_lef(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ViewError(f"{path}: {macro} has no SIZE")
    symmetry = re.search(r"^\s*SYMMETRY ([^;]*);", body, re.M)
    pins = {}
    supplies = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        if not direction or not use:
            raise ViewError(f"{path}: pin {name} has no DIRECTION or USE")
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ViewError(f"{path}: pin {name}: unparsed line '{line.strip()}'")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise ViewError(f"{path}: pin {name} has no shape")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = shapes
            continue
        if len(shapes) != 1:
            raise ViewError(f"{path}: signal pin {name} has {len(shapes)} shapes")
        pins[name] = (direction.group(1), shapes[0][0], shapes[0][1])
    declared = len(re.findall(r"^\s*PIN \S+\s*$", body, re.M))
    if declared != len(pins) + len(supplies):
        raise ViewError(f"{path}: {declared} pins declared, {len(pins) + len(supplies)} read")
    width, height = float(size.group(1)), float(size.group(2))
    return width, height, symmetry.group(1).strip() if symmetry else None, pins, supplies


# Edge of a pin shape and its centre along that edge
def pin_edge(rect, width, height):
    left, bottom, right, top = rect
    if abs(left) < EDGE_TOLERANCE:
        return "west", (bottom + top) / 2
    if abs(right - width) < EDGE_TOLERANCE:
        return "east", (bottom + top) / 2
    if abs(bottom) < EDGE_TOLERANCE:
        return "south", (left + right) / 2
    if abs(top - height) < EDGE_TOLERANCE:
        return "north", (left + right) / 2
    raise ViewError(f"pin shape {rect} lies on no edge")


# Input capacitance or, for an output, the largest load, of every pin of one Liberty cell
def read_loads(path):
    text = Path(path).read_text()
    found = {}
    for block in re.split(r'^\s*pin\(', text, flags=re.M)[1:]:
        name = re.match(r'"([^"]+)"\) \{', block)
        direction = re.search(r'^\s*direction : (\w+) ?;', block, re.M)
        key = "max_capacitance" if direction and direction.group(1) == "output" else "capacitance"
        value = re.search(rf'^\s*{key} : ([^;\s]+) ?;', block, re.M)
        if not name or not value:
            raise ViewError(f"{path}: unparsed pin group '{block.splitlines()[0]}'")
        found[name.group(1)] = float(value.group(1))
    if not found:
        raise ViewError(f"{path}: no pin read")
    return found


# Clock tree path tables of the clock pin, interpolated at the given input slews
def read_clock_tree(path, clock):
    text = Path(path).read_text()
    pin = re.search(rf'^\s*pin\("{re.escape(clock)}"\) \{{\n(.*?)^    \}}\n', text, re.M | re.S)
    if not pin:
        raise ViewError(f"{path}: no pin {clock}")
    templates = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\);\s*\}', text):
        templates[name] = [float(value) for value in index.split(",")]
    tables = {}
    for kind, arcs in re.findall(r"timing_type : (min_clock_tree_path|max_clock_tree_path);(.*?)\n      \}", pin.group(1), re.S):
        for edge, template, values in re.findall(r'cell_(rise|fall)\((\w+)\) \{\s*values\("([^"]+)"\);', arcs):
            if template not in templates:
                raise ViewError(f"{path}: clock tree table on unknown template {template}")
            tables[(kind, edge)] = (templates[template], [float(value) for value in values.split(",")])
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if (kind, "rise") not in tables:
            raise ViewError(f"{path}: clock pin {clock} has no {kind} rise table")
    nominal = re.search(r"^\s*nom_voltage : ([^;\s]+) ?;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature : ([^;\s]+) ?;", text, re.M)
    return tables, float(nominal.group(1)), float(temperature.group(1))


def interpolate(index, values, point):
    if not index[0] <= point <= index[-1]:
        raise ViewError(f"slew {point} ps outside the table's {index[0]} to {index[-1]}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= point <= high:
            return first + (second - first) * (point - low) / (high - low)
    raise ViewError(f"slew {point} ps not found in the table")


# Chain headers: {chain: (scan_in, scan_out, flops, out_inverted, owner)}
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 7 or words[5] != "out_inverted":
                raise ViewError(f"{path}:{number}: chain line does not parse")
            current = int(words[1])
            chains[current] = [words[2], words[3], int(words[4]), int(words[6]), set()]
        elif current is not None and len(words) == 3 and words[0].isdigit():
            owner = re.match(r"g_row\\\[(\d)\\\]\.g_tile\\\[(\d)\\\]\.u_tile/", words[1])
            chains[current][4].add(f"tile {owner.group(1)},{owner.group(2)}" if owner else "top")
        else:
            raise ViewError(f"{path}:{number}: flop line does not parse")
    for index, chain in chains.items():
        if len(chain[4]) != 1:
            raise ViewError(f"{path}: chain {index} runs through {sorted(chain[4])}")
    return chains


def bus_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(ranges))


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pin_table(width, height, pins, loads):
    groups = {}
    for name, (direction, layer, rect) in pins.items():
        bus, bit = bus_of(name)
        edge, position = pin_edge(rect, width, height)
        if bus.startswith("scan_") and bus != "scan_en":
            key = (bus, edge)
        else:
            key = (bus, None)
        group = groups.setdefault(key, {"direction": set(), "layer": set(), "edge": set(), "positions": [], "bits": [], "load": []})
        group["direction"].add(direction.lower().replace("put", ""))
        group["layer"].add(layer)
        group["edge"].add(edge)
        group["positions"].append(position)
        if bit is not None:
            group["bits"].append(bit)
        if name not in loads:
            raise ViewError(f"pin {name} is not in the Liberty view")
        group["load"].append(loads[name])
    order = ["clk", "rst_n", "in_valid", "in_data", "in_ready", "out_valid", "out_data", "out_ready", "scan_en", "scan_in", "scan_out"]
    rows = []
    for (bus, _), group in sorted(groups.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order else 99, item[0][1] or "")):
        if len(group["edge"]) != 1 or len(group["direction"]) != 1 or len(group["layer"]) != 1:
            raise ViewError(f"bus {bus} spans {sorted(group['edge'])}, {sorted(group['direction'])}, {sorted(group['layer'])}")
        label = f"``{bus}``" if not group["bits"] else f"``{bus}[{bit_ranges(group['bits'])}]``"
        low, high = min(group["positions"]), max(group["positions"])
        span = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
        load = f"{min(group['load']):.1f}" if max(group["load"]) - min(group["load"]) < 0.05 else f"{min(group['load']):.1f} to {max(group['load']):.1f}"
        direction = group["direction"].pop()
        rows.append([label, direction, len(group["positions"]), group["edge"].pop(), span, group["layer"].pop(),
                     load if direction == "in" else "", load if direction == "out" else ""])
    return simple_table(["Pins", "Dir", "Bits", "Edge", "Span (um)", "Layer", "Cap (fF)", "Max load (fF)"], rows)


def chain_table(chains, pins, width, height):
    groups = {}
    for index, (scan_in, scan_out, flops, inverted, owners) in sorted(chains.items()):
        places = []
        for port in (scan_in, scan_out):
            if port not in pins:
                raise ViewError(f"chain {index}: port {port} is not in the LEF")
            places.append(pin_edge(pins[port][2], width, height))
        if places[0][0] != places[1][0]:
            raise ViewError(f"chain {index} enters on the {places[0][0]} edge and leaves on the {places[1][0]}")
        group = groups.setdefault((next(iter(owners)), places[0][0]), {"chains": [], "flops": [], "inverted": set(), "positions": []})
        group["chains"].append(index)
        group["flops"].append(flops)
        group["inverted"].add(inverted)
        group["positions"] += [position for _, position in places]
    rows = []
    for (owner, edge), group in groups.items():
        lengths = sorted(set(group["flops"]))
        length = ", ".join(f"{group['flops'].count(value)} x {value}" for value in reversed(lengths))
        inverted = "/".join(("yes" if value else "no") for value in sorted(group["inverted"], reverse=True))
        rows.append([owner, bit_ranges(group["chains"]), length, inverted, edge,
                     f"{min(group['positions']):.3f} to {max(group['positions']):.3f}"])
    return simple_table(["Flops of", "Chains", "Flops a chain", "Out inverted", "Edge", "Span (um)"], rows)


def clock_table(views, clock):
    rows = []
    for corner, path in views:
        tables, voltage, temperature = read_clock_tree(path, clock)
        row = [corner, f"{voltage:g} V, {temperature:g} C"]
        for slew in SLEWS_PS:
            low = interpolate(*tables[("min_clock_tree_path", "rise")], slew)
            high = interpolate(*tables[("max_clock_tree_path", "rise")], slew)
            row.append(f"{low:.1f} to {high:.1f}")
        rows.append(row)
    return simple_table(["Corner", "Conditions"] + [f"Rise at {slew:g} ps slew (ps)" for slew in SLEWS_PS], rows)


# Scan arcs of the shift views: {(bus, kind): (low, high)} over every bit and
# every entry of the rise and fall tables
SCAN_ARCS = (("scan_en", "setup_rising", "setup"), ("scan_en", "hold_rising", "hold"),
             ("scan_in", "setup_rising", "setup"), ("scan_in", "hold_rising", "hold"),
             ("scan_out", "rising_edge", "clock to output"))


def read_scan_arcs(path, clock):
    text = Path(path).read_text()
    found = {}
    for block in re.split(r'^\s*pin\(', text, flags=re.M)[1:]:
        name = re.match(r'"([^"]+)"\) \{', block)
        if not name:
            raise ViewError(f"{path}: unparsed pin group '{block.splitlines()[0]}'")
        bus, _ = bus_of(name.group(1))
        if bus not in ("scan_en", "scan_in", "scan_out"):
            continue
        for arc in re.split(r"^\s*timing\(\) \{", block, flags=re.M)[1:]:
            related = re.search(r'^\s*related_pin : "([^"]+)";', arc, re.M)
            kind = re.search(r"^\s*timing_type : (\w+);", arc, re.M)
            if not related or not kind:
                raise ViewError(f"{path}: pin {name.group(1)} has a timing group without related pin or type")
            if related.group(1) != clock:
                continue
            tables = re.findall(r'^\s*(?:rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w+\) \{\s*values\((.*?)\);', arc, re.M | re.S)
            if not tables:
                raise ViewError(f"{path}: pin {name.group(1)} {kind.group(1)} has no table")
            values = [float(value) for table in tables for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
            key = (bus, kind.group(1))
            low, high = found.get(key, (min(values), max(values)))
            found[key] = (min(low, min(values)), max(high, max(values)))
    for bus, kind, _ in SCAN_ARCS:
        if (bus, kind) not in found:
            raise ViewError(f"{path}: no {kind} arc of {bus} to {clock}")
    return found


def scan_table(views, clock):
    arcs = [(corner, read_scan_arcs(path, clock)) for corner, path in views]
    rows = []
    for bus, kind, label in SCAN_ARCS:
        rows.append([f"``{bus}``", label] + [f"{found[(bus, kind)][0]:.0f} to {found[(bus, kind)][1]:.0f}" for _, found in arcs])
    return simple_table(["Pin", f"Arc to ``{clock}`` rising"] + [f"{corner} (ps)" for corner, _ in arcs], rows)


# Replace the text between ".. generated: NAME" and ".. end of generated: NAME"
def update(path, blocks, sources, target):
    text = Path(path).read_text()
    for name, body in blocks.items():
        pattern = re.compile(rf"(^\.\. generated: {name}\n)(.*?)(^\.\. end of generated: {name}\n)", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            raise ViewError(f"{path}: no single pair of markers for {name}")
        note = (f"..\n   Written by scripts/integration_tables.py from {sources}\n"
                f"   after make {target}. Rerun it rather than edit the table.\n\n")
        text = pattern.sub(lambda match: match.group(1) + note + body + "\n\n" + match.group(3), text)
        print(f"tables: {name} written into {path}")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="crake_oce")
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE, slow corner first")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="CORNER=FILE of the shift views")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--target", default="crake_oce_eco-views", help="make target that writes the views")
    parser.add_argument("--update", required=True, help="document whose generated tables are rewritten")
    parser.add_argument("--label", default="", help="word after each table's name in its markers, for the tables "
                        "of a second macro in the same document, such as crake_oce_12tile")
    args = parser.parse_args()

    try:
        views = [tuple(item.split("=", 1)) for item in args.liberty]
        if any(len(view) != 2 for view in views):
            raise ViewError("give each Liberty view as CORNER=FILE")
        print(f"tables: reading {args.lef}")
        width, height, symmetry, pins, supplies = read_lef(args.lef, args.macro)
        print(f"tables: {args.macro} {width:g} x {height:g} um, {len(pins)} signal pins, "
              f"supplies {', '.join(sorted(supplies))}, symmetry {symmetry or 'none'}")
        print(f"tables: reading {views[0][1]}")
        blocks = {"pins": pin_table(width, height, pins, read_loads(views[0][1]))}
        print(f"tables: reading {args.chains}")
        chains = read_chains(args.chains)
        blocks["chains"] = chain_table(chains, pins, width, height)
        print(f"tables: {len(chains)} chains, {sum(chain[2] for chain in chains.values())} flops")
        blocks["clock"] = clock_table(views, args.clock)
        shift_views = [tuple(item.split("=", 1)) for item in args.shift_liberty]
        if any(len(view) != 2 for view in shift_views):
            raise ViewError("give each shift view as CORNER=FILE")
        blocks["scan arcs"] = scan_table(shift_views, args.clock)
        sources = ", ".join([args.lef] + [path for _, path in views + shift_views] + [args.chains])
        if args.label:
            blocks = {f"{name} {args.label}": body for name, body in blocks.items()}
        update(args.update, blocks, sources, args.target)
    except (OSError, ViewError, AttributeError) as error:
        print(f"tables: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
