#!/usr/bin/env python3
# Read-back of the hand-off views
import argparse
import gzip
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402

# GDS layers of the kit's metals: drawing, pin and label datatypes
METAL_LAYERS = {f"M{index}": number for index, number in
                enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], 1)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
MESSAGE = re.compile(r"^\s*\[?(error|warning)\b", re.IGNORECASE)


class Checks:

    def __init__(self, kind, level):
        self.kind = kind
        self.level = level
        self.failures = []

    def note(self, text):
        print(f"readback: {self.level} {self.kind}: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"readback: {self.level} {self.kind}: FAIL {text}", flush=True)

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        print(f"readback: {self.level} {self.kind}: {len(self.failures)} failures")
        print(f"READBACK {self.kind.upper()} {self.level} {verdict}")
        return 1 if self.failures else 0


# Ports of a level as its netlist declares them: {bit: direction}
def netlist_ports(path, module_name):
    modules = netlist.parse(path)
    if module_name not in modules:
        raise ValueError(f"{path} has no module {module_name}")
    module = modules[module_name]
    ports = {}
    for name in module.port_order:
        direction = module.ports[name][0]
        for bit in module.port_bits(name):
            ports[bit] = direction
    return module, ports


# Run a tool on a script and judge its log. Messages of the kit's section are
# the kit's own; an error anywhere, or a warning in any other section, fails.
def run_tool(checks, command, script, environment, log_path):
    environment = {**os.environ, **environment}
    checks.note(f"running {command} {script}")
    try:
        result = subprocess.run(shlex.split(command) + [script], env=environment, capture_output=True,
                                text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        checks.fail(f"the tool did not run: {error}")
        return []
    lines = (result.stdout + result.stderr).splitlines()
    Path(log_path).write_text("\n".join(lines) + "\n")
    section = "start"
    kit_warnings = 0
    for line in lines:
        if line.startswith("readback: section "):
            section = line.split()[2]
            checks.note(line[len("readback: "):])
            continue
        match = MESSAGE.match(line)
        if not match:
            continue
        if match.group(1).lower() == "warning" and section == "kit":
            kit_warnings += 1
        else:
            checks.fail(f"{section} section: {line.strip()}")
    if kit_warnings:
        checks.note(f"{kit_warnings} warnings on the kit's own files, not judged")
    if result.returncode != 0:
        checks.fail(f"the tool ended with status {result.returncode}, log {log_path}")
    if "readback: done" not in lines:
        checks.fail(f"the script did not reach its end, log {log_path}")
    return [line[len("readback: "):] for line in lines if line.startswith("readback: ")]


# Liberty

class Group:

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}:{number}: unmatched brace")
            stack.pop()
            continue
        match = re.match(r"^(\w+)\s*:\s*(.*?)\s*;$", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
        if match:
            stack[-1].complex.append((match.group(1), match.group(2)))
            continue
        raise ValueError(f"{path}:{number}: line does not parse: {line[:60]}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def kit_conditions(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    conditions = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                conditions[match.group(1)] = float(match.group(2))
            if len(conditions) == 2:
                break
    return conditions


def liberty_pins(checks, cell, library):
    """Bits of a cell's pins: {bit: group}."""
    widths = {}
    for kind in library.children("type"):
        if "bit_from" in kind.attributes and "bit_to" in kind.attributes:
            widths[kind.name] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in widths:
            checks.fail(f"bus {bus.name} has no type with its width")
            continue
        high, low = widths[bus_type]
        step = -1 if high >= low else 1
        expected = {f"{bus.name}[{bit}]" for bit in range(high, low + step, step)}
        members = {pin.name for pin in bus.children("pin")}
        if members != expected:
            checks.fail(f"bus {bus.name} holds {len(members)} pins for a width of {len(expected)}")
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction", ""))
            pins[pin.name] = pin
    return pins


def check_liberty(args):
    shift = args.mode != "func"
    checks = Checks(f"liberty {args.mode} {args.corner}" if shift else f"liberty {args.corner}", args.level)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Read the view and the level's ports
    try:
        library = parse_liberty(args.liberty)
        module, ports = netlist_ports(args.netlist, args.level)
    except (OSError, ValueError) as error:
        checks.fail(str(error))
        return checks.finish()
    checks.note(f"read {args.liberty}, library {library.name}")
    checks.note(f"{len(ports)} port bits in {args.netlist}")

    # Library, mode, corner and cell
    expected = f"{args.level}_{args.mode}_{args.corner}" if shift else f"{args.level}_{args.corner}"
    if library.name != expected:
        checks.fail(f"library {library.name}, expected {expected}")
    kit = kit_conditions(args.kit_reference)
    for key, value in kit.items():
        own = library.attributes.get(key)
        if own is None or abs(float(own) - value) > 1e-6:
            checks.fail(f"{key} {own}, the kit's {args.corner} cells have {value}")
    checks.note(f"conditions {library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C")
    cells = library.children("cell")
    if [cell.name for cell in cells] != [args.level]:
        checks.fail(f"cells {[cell.name for cell in cells]}, expected {args.level} alone")
        return checks.finish()
    cell = cells[0]
    supplies = {pin.name: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        checks.fail(f"supply pins {supplies}")

    # Pins against the netlist's ports
    pins = liberty_pins(checks, cell, library)
    for bit, direction in sorted(ports.items()):
        if bit not in pins:
            checks.fail(f"no pin {bit}")
        elif pins[bit].attributes.get("direction") != direction:
            checks.fail(f"pin {bit} is {pins[bit].attributes.get('direction')}, the netlist has {direction}")
    for bit in sorted(set(pins) - set(ports)):
        checks.fail(f"pin {bit} is no port of the netlist")
    checks.note(f"{len(pins)} pins against {len(ports)} port bits")

    # Arcs: a setup and a hold check on every input, clock to output on every
    # output. Ports held constant in the view's mode may have none.
    arcs = 0
    port_arcs = {port: 0 for port in args.arc_ports}
    for bit, pin in sorted(pins.items()):
        port = bit.split("[")[0]
        if port in port_arcs:
            port_arcs[port] += len(pin.children("timing"))
        if bit in args.constant_ports and port not in port_arcs:
            checks.note(f"{bit} is held constant, {len(pin.children('timing'))} timing groups")
            continue
        kinds = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
                 for timing in pin.children("timing")}
        arcs += len(pin.children("timing"))
        direction = pin.attributes.get("direction")
        if bit == "clk":
            if pin.attributes.get("clock") != "true":
                checks.fail("clk is not a clock pin")
            for timing in pin.children("timing"):
                if timing.attributes.get("timing_type") == "minimum_period":
                    period = max(float(number) for table in timing.groups for name, values in table.complex
                                 if name == "values" for number in re.split(r"[\s,\"]+", values) if number)
                    checks.note(f"minimum period {period:.1f} ps against a clock of {args.period:g} ps")
                    if period > args.period:
                        checks.fail(f"minimum period {period:.1f} ps, longer than the clock of {args.period:g} ps")
        elif direction == "input":
            for needed in ("setup_rising", "hold_rising"):
                if ("clk", needed) not in kinds:
                    checks.fail(f"input {bit} has no {needed} arc from clk")
        elif direction == "output":
            if ("clk", "rising_edge") not in kinds:
                checks.fail(f"output {bit} has no rising_edge arc from clk")
        for timing in pin.children("timing"):
            for table in timing.groups:
                for name, values in table.complex:
                    if name != "values":
                        continue
                    for number in re.split(r"[\s,\"]+", values):
                        if number and not math.isfinite(float(number)):
                            checks.fail(f"pin {bit} has a table value {number}")
    checks.note(f"{arcs} timing groups")
    for port, count in port_arcs.items():
        checks.note(f"{port}: {count} timing groups")

    # Read it in the timer and link it into the level above, or a socket
    link_netlist = args.link_netlist
    link_top = args.link_top
    if not link_netlist:
        link_top = f"{args.level}_socket"
        link_netlist = build / f"{link_top}.v"
        declarations = []
        for name in module.port_order:
            direction, width = module.ports[name]
            span = "" if width is None else f" [{width[0]}:{width[1]}]"
            declarations.append(f"    {direction}{span} {name};")
        connections = ",\n".join(f"        .{name}({name})" for name in module.port_order)
        link_netlist.write_text(
            f"module {link_top} ({', '.join(module.port_order)});\n" + "\n".join(declarations) + "\n"
            f"    {args.level} u_{args.level} (\n{connections}\n    );\nendmodule\n")
        checks.note(f"socket {link_netlist}")
    lines = run_tool(checks, args.timer, args.script, {
        "READBACK_VIEW": args.liberty, "READBACK_CELL": args.level,
        "READBACK_KIT_LIBERTY": " ".join(args.kit_liberty), "READBACK_NETLIST": str(link_netlist),
        "READBACK_TOP": link_top, "READBACK_PERIOD": str(args.period),
        "READBACK_ARC_PORTS": " ".join(args.arc_ports)}, build / f"timer_{args.mode}_{args.corner}.log")
    for line in Path(build / f"timer_{args.mode}_{args.corner}.log").read_text().splitlines() if lines else []:
        if line.startswith("worst slack"):
            checks.note(f"{line} ps, with every port at zero delay, not a sign-off figure")

    # Paths through the ports that the mode must time, at the view's clock.
    # Setup must be met with every port at zero delay; hold is only reported.
    timed = {line.split()[1]: line.split() for line in lines if line.startswith("arcs ")}
    for port in args.arc_ports:
        words = timed.get(port)
        if not words or len(words) != 9 or words[6] == "none" or words[8] == "none":
            checks.fail(f"the timer finds no setup and hold path through {port} of {args.level}")
            continue
        checks.note(f"{port}: {words[3]} pins, setup slack {words[6]} ps and hold slack {words[8]} ps "
                    f"at {args.period:g} ps, zero port delays")
        if float(words[6]) < 0:
            checks.fail(f"setup through {port} fails at {args.period:g} ps by {-float(words[6]):.1f} ps")
    linked = [line for line in lines if line.startswith("linked ")]
    if not linked:
        checks.fail("the timer did not link")
    else:
        checks.note(linked[0])
        count = int(linked[0].split(", ")[1].split()[0])
        if count != args.instances:
            checks.fail(f"{count} instances of {args.level} linked, expected {args.instances}")
    return checks.finish()


# Netlist, parasitics and constraints

def check_timing(args):
    checks = Checks(f"timing {args.corner} {args.mode}", args.level)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    log = build / f"timing_{args.corner}_{args.mode}.log"
    lines = run_tool(checks, args.timer, args.script, {
        "READBACK_KIT_LIBERTY": " ".join(args.kit_liberty),
        "READBACK_BLOCK_LIBERTY": " ".join(args.block_liberty), "READBACK_NETLIST": args.netlist,
        "READBACK_TOP": args.level, "READBACK_SPEF": args.spef, "READBACK_MODES": f"{args.mode} {args.sdc}"}, log)
    linked = [line for line in lines if line.startswith("linked ")]
    if linked:
        checks.note(linked[0])
    else:
        checks.fail("the timer did not link the netlist")
    if f"timed {args.mode}" not in lines:
        checks.fail(f"the timer did not time {args.mode} mode")
    for line in log.read_text().splitlines() if log.exists() else []:
        if line.startswith("worst slack"):
            checks.note(f"{line} ps, not a sign-off figure")
    return checks.finish()


# Layout database and DEF

def check_db(args):
    checks = Checks("db", args.level)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        _, ports = netlist_ports(args.netlist, args.level)
    except (OSError, ValueError) as error:
        checks.fail(str(error))
        return checks.finish()

    # Read the database, then the DEF with the kit's and the macros' abstracts
    reports = {}
    for kind, path in (("odb", args.odb), ("def", args.def_file)):
        lines = run_tool(checks, args.layout, args.script, {
            "READBACK_VIEW": path, "READBACK_KIT_LEF": " ".join(args.kit_lef + args.macro_lef)},
            build / f"layout_{kind}.log")
        report = {}
        for line in lines:
            words = line.split()
            if words[0] in ("block", "die", "instances", "nets"):
                report[words[0]] = " ".join(words[1:])
        if len(report) != 4:
            checks.fail(f"the layout tool reports {len(report)} of 4 items for {path}")
            return checks.finish()
        checks.note(f"{kind}: block {report['block']}, die {report['die']}, instances {report['instances']}, "
                    f"nets {report['nets']}")
        reports[kind] = report

    # Both name the level, agree, and have every instance placed and every port
    for key in ("block", "die", "instances", "nets"):
        if reports["odb"][key] != reports["def"][key]:
            checks.fail(f"{key}: {reports['odb'][key]} in the database, {reports['def'][key]} in the DEF")
    if reports["odb"]["block"] != args.level:
        checks.fail(f"block {reports['odb']['block']}, expected {args.level}")
    instances, _, placed = reports["odb"]["instances"].split()
    if instances != placed:
        checks.fail(f"{placed} of {instances} instances are placed")
    port_count = int(reports["odb"]["nets"].split()[2])
    if port_count != len(ports) + 2:
        checks.fail(f"{port_count} ports, the netlist has {len(ports)} and two supplies")
    return checks.finish()


# Abstract

def check_lef(args):
    checks = Checks("lef", args.level)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        _, ports = netlist_ports(args.netlist, args.level)
        die = def_die(args.def_file)
    except (OSError, ValueError) as error:
        checks.fail(str(error))
        return checks.finish()
    checks.note(f"{len(ports)} port bits in {args.netlist}, die {die} in {args.def_file}")

    lines = run_tool(checks, args.layout, args.script, {
        "READBACK_VIEW": args.lef, "READBACK_CELL": args.level,
        "READBACK_KIT_LEF": " ".join(args.kit_lef)}, build / "layout.log")
    macro = None
    pins = {}
    shapes = {}
    obstructions = []
    layer_kinds = {}
    for line in lines:
        words = line.split()
        if words[0] == "macro":
            macro = words[1:]
        elif words[0] == "pin":
            pins[words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            shapes.setdefault(words[1], []).append((words[2], *map(int, words[3:7])))
        elif words[0] == "obstruction":
            obstructions.append((words[1], *map(int, words[3:7])))
            layer_kinds[words[1]] = words[2]
    if macro is None:
        checks.fail("the layout tool reports no macro")
        return checks.finish()

    # Outline
    name, kind, width, height = macro[0], macro[1], int(macro[2]), int(macro[3])
    checks.note(f"macro {name}, class {kind}, {width} x {height} nm")
    if kind != "BLOCK":
        checks.fail(f"class {kind}, not BLOCK")
    if (0, 0, width, height) != die:
        checks.fail(f"outline 0 0 {width} {height}, the final DEF's die is {' '.join(map(str, die))}")

    # Pins against the netlist's ports, and the supplies
    for bit, direction in sorted(ports.items()):
        if bit not in pins:
            checks.fail(f"no pin {bit}")
            continue
        if pins[bit] != (direction.upper(), "SIGNAL"):
            checks.fail(f"pin {bit} is {' '.join(pins[bit])}, the netlist has a {direction}")
        if not shapes.get(bit):
            checks.fail(f"pin {bit} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(supply, (None, None))[1] != use or not shapes.get(supply):
            checks.fail(f"no {use.lower()} pin {supply} with shapes")
    for bit in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
        checks.fail(f"pin {bit} is no port of the netlist")
    checks.note(f"{len(pins)} pins, {sum(len(boxes) for boxes in shapes.values())} pin shapes")

    # Obstructions over the layers that the level routes
    blocked = {layer for layer, *_ in obstructions}
    for layer in args.blocked_layers:
        if layer not in blocked:
            checks.fail(f"no obstruction on {layer}")
    checks.note(f"{len(obstructions)} obstructions on {' '.join(sorted(blocked))}")

    # Obstructions on routing and cut layers only, none on implants or wells
    for layer, kind in sorted(layer_kinds.items()):
        if kind not in ("ROUTING", "CUT"):
            checks.fail(f"obstruction on {layer}, a layer of type {kind}")

    # Every shape inside the outline
    outside = [(owner, box) for owner, boxes in list(shapes.items()) + [("obstruction", obstructions)]
               for box in boxes if box[1] < 0 or box[2] < 0 or box[3] > width or box[4] > height]
    if outside:
        owner, box = outside[0]
        checks.fail(f"{len(outside)} shapes reach outside the outline, such as {owner} on {box[0]} "
                    f"{' '.join(map(str, box[1:]))}")
    return checks.finish()


def def_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA")


# GDS

def parse_lef(path):
    """Outline in microns and pins of the one macro of an abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin]["rects"].append((layer, *map(float, words[1:5])))
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    return size, pins


def check_gds(args):
    checks = Checks("gds", args.level)
    try:
        import klayout.db as db
    except ImportError as error:
        checks.fail(f"KLayout's module does not load: {error}")
        return checks.finish()
    try:
        size, pins = parse_lef(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        checks.fail(str(error))
        return checks.finish()
    checks.note(f"read {args.gds}, {layout.cells()} cells, database unit {layout.dbu} um")

    # One top cell, of the level's name, on the abstract's outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        checks.fail(f"top cells {tops}, expected {args.level} alone")
        return checks.finish()
    top = layout.top_cell()
    box = top.dbbox()
    checks.note(f"top cell {top.name}, extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    outline = db.DBox(0, 0, size[0], size[1])
    if box != outline:
        checks.fail(f"extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um differs from the abstract's "
                    f"SIZE {size[0]:g} BY {size[1]:g}")

    # Every pin of the abstract drawn on its layer's pin datatype, and labelled
    regions = {}
    labels = {}
    for layer, number in METAL_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        regions[layer] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()
        index = layout.find_layer(number, LABEL_DATATYPE)
        labels[layer] = set()
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[layer].add(shape.text_string)
    used = sorted({rect[0] for pin in pins.values() for rect in pin["rects"]})
    checks.note(f"pins on {' '.join(used)}: "
                + ", ".join(f"{layer} {regions.get(layer, db.Region()).count()} pin shapes" for layer in used))
    uncovered = []
    unlabelled = []
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            checks.fail(f"pin {name} has no shape in the abstract")
            continue
        for layer, left, bottom, right, top_edge in pin["rects"]:
            if layer not in regions:
                checks.fail(f"pin {name} is on {layer}, which has no GDS layer here")
                continue
            rect = db.Region(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
            if not (rect - regions[layer]).is_empty():
                uncovered.append(f"{name} on {layer}")
        if not any(name in labels[layer] for layer in {rect[0] for rect in pin["rects"]} if layer in labels):
            unlabelled.append(name)
    if uncovered:
        checks.fail(f"{len(uncovered)} pin shapes of the abstract have no pin shape in the GDS, such as {uncovered[0]}")
    if unlabelled:
        checks.fail(f"{len(unlabelled)} pins have no label on their layer, such as {unlabelled[0]}")
    checks.note(f"{len(pins)} pins of the abstract checked")
    return checks.finish()


# Scan chains

def read_chains(checks, path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if (len(words) != 7 or not words[1].isdigit() or words[2] != f"scan_in[{words[1]}]"
                    or words[3] != f"scan_out[{words[1]}]" or not words[4].isdigit() or words[5] != "out_inverted"
                    or words[6] not in "01"):
                raise ValueError(f"{path}:{number}: chain line does not parse")
            current = {"length": int(words[4]), "inverted": int(words[6]), "flops": [], "line": number}
            if int(words[1]) in chains:
                raise ValueError(f"{path}:{number}: chain {words[1]} is defined twice")
            chains[int(words[1])] = current
        elif current is not None and len(words) == 3 and words[0].isdigit() and words[2] in ("0", "1"):
            if int(words[0]) != len(current["flops"]):
                raise ValueError(f"{path}:{number}: position {words[0]}, expected {len(current['flops'])}")
            current["flops"].append((words[1].replace("\\", ""), int(words[2])))
        else:
            raise ValueError(f"{path}:{number}: flop line does not parse")
    return chains


class Tracer:
    """Chains of a netlist, followed through buffers, inverters and blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}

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
        for _ in range(16):
            later = []
            for net, inversions in front:
                if net == end:
                    return "port", None, inversions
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
        raise ValueError(f"finds neither a scan input nor {end} after net {net}")

    def trace(self, module, index):
        """[(flop, cell, parity at its SI)] and the output parity of chain INDEX."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        parity = 0
        while True:
            kind, stop, inversions = self.next_stop(module, net, end)
            parity ^= inversions & 1
            if kind == "port":
                return flops, parity
            if kind == "flop":
                flops.append((stop.name, stop.cell, parity))
                parity ^= 1
                outputs = stop.pins.get("QN", [])
                if len(outputs) != 1:
                    raise ValueError(f"flop {stop.name} drives no QN net")
                net = outputs[0]
            else:
                instance, position = stop
                block = self.modules[instance.cell]
                inner = int(block.port_bits("scan_in")[position][len("scan_in["):-1])
                inner_flops, inner_parity = self.trace(block, inner)
                flops += [(f"{instance.name}/{name}", cell, parity ^ flop_parity)
                          for name, cell, flop_parity in inner_flops]
                parity ^= inner_parity
                outputs = block.port_bits("scan_out")
                net = instance.pins["scan_out"][outputs.index(f"scan_out[{inner}]")]
            if len(flops) > 100000:
                raise ValueError("does not end")


def check_chains(args):
    checks = Checks("chains", args.level)
    try:
        modules = {}
        for path in args.netlists:
            modules.update(netlist.parse(path))
            checks.note(f"read {path}")
        chains = read_chains(checks, args.chains)
    except (OSError, ValueError) as error:
        checks.fail(str(error))
        return checks.finish()
    if args.level not in modules:
        checks.fail(f"no module {args.level} in the netlists")
        return checks.finish()
    top = modules[args.level]
    checks.note(f"{len(chains)} chains defined in {args.chains}")

    # One chain for each scan input and output, none too long
    width = len(top.port_bits("scan_in")) if "scan_in" in top.ports else 0
    if width == 0 or "scan_out" not in top.ports or len(top.port_bits("scan_out")) != width:
        checks.fail("the level has no scan_in and scan_out ports of one width")
        return checks.finish()
    if sorted(chains) != list(range(width)):
        checks.fail(f"chains {sorted(chains)[:4]}... defined, the level has {width} scan inputs")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            checks.fail(f"chain {index} lists {len(chain['flops'])} flops under a length of {chain['length']}")
        if len(chain["flops"]) > args.max_length:
            checks.fail(f"chain {index} holds {len(chain['flops'])} flops, more than {args.max_length}")

    # Each chain as the netlist connects it, flop by flop
    tracer = Tracer(modules)
    seen = {}
    for index, chain in sorted(chains.items()):
        try:
            traced, parity = tracer.trace(top, index)
        except ValueError as error:
            checks.fail(f"chain {index} {error}")
            continue
        cells = {name: cell for name, cell, _ in traced}
        listed = [name for name, _ in chain["flops"]]
        for name in listed:
            seen[name] = seen.get(name, 0) + 1
        missing = [name for name in listed if name not in cells and not flop_exists(modules, top, name)]
        if missing:
            checks.fail(f"chain {index}: {len(missing)} flops are not in the netlist, such as {missing[0]}")
        not_scan = [name for name, cell, _ in traced if not SCAN_FLOP.match(cell)]
        if not_scan:
            checks.fail(f"chain {index}: {len(not_scan)} flops are no scan flops, such as {not_scan[0]}")
        order = [name for name, _, _ in traced]
        if order != listed:
            first = next((position for position, (a, b) in enumerate(zip(order, listed)) if a != b),
                         min(len(order), len(listed)))
            checks.fail(f"chain {index}: the netlist connects {len(order)} flops, the file lists {len(listed)}, "
                        f"first apart at position {first}")
        elif [bit for _, _, bit in traced] != [bit for _, bit in chain["flops"]]:
            checks.fail(f"chain {index}: the inversion at some scan input differs from the file")
        if parity != chain["inverted"]:
            checks.fail(f"chain {index}: out_inverted {chain['inverted']}, the netlist gives {parity}")
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        checks.fail(f"{len(twice)} flops stand in more than one place, such as {twice[0]}")

    # Every flop of the level, its blocks included, is on a chain
    flops = set(all_flops(modules, top, ""))
    off_chain = sorted(flops - set(seen))
    if off_chain:
        checks.fail(f"{len(off_chain)} of {len(flops)} flops are on no chain, such as {off_chain[0]}")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    if lengths:
        checks.note(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
                    f"{len(flops)} flops in the netlists")
    return checks.finish()


def flop_exists(modules, module, name):
    head, _, rest = name.partition("/")
    if rest:
        instance = next((instance for instance in module.instances if instance.name == head), None)
        return instance is not None and instance.cell in modules and flop_exists(modules, modules[instance.cell], rest)
    return any(instance.name == name and ANY_FLOP.match(instance.cell) for instance in module.instances)


def all_flops(modules, module, prefix):
    for instance in module.instances:
        if instance.cell in modules:
            yield from all_flops(modules, modules[instance.cell], f"{prefix}{instance.name}/")
        elif ANY_FLOP.match(instance.cell):
            yield f"{prefix}{instance.name}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="a timing view in the timer")
    liberty.add_argument("--level", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--mode", default="func", help="func, or a mode whose name the library carries")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--netlist", required=True, help="the level's own netlist, for its ports")
    liberty.add_argument("--link-netlist", help="netlist of the level above; a socket stands in without it")
    liberty.add_argument("--link-top")
    liberty.add_argument("--instances", type=int, default=1, help="instances of the level in the level above")
    liberty.add_argument("--constant-ports", nargs="*", default=[], help="ports held constant in the view's mode")
    liberty.add_argument("--arc-ports", nargs="*", default=[],
                         help="ports that must have arcs in the view's mode, timed through every instance")
    liberty.add_argument("--kit-liberty", nargs="+", required=True)
    liberty.add_argument("--kit-reference", required=True, help="a kit library of the same corner")
    liberty.add_argument("--period", type=float, required=True)
    liberty.add_argument("--timer", required=True)
    liberty.add_argument("--script", required=True)
    liberty.add_argument("--build", required=True)

    lef = commands.add_parser("lef", help="an abstract in the layout tool")
    lef.add_argument("--level", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--blocked-layers", nargs="+", required=True)
    lef.add_argument("--kit-lef", nargs="+", required=True)
    lef.add_argument("--layout", required=True)
    lef.add_argument("--script", required=True)
    lef.add_argument("--build", required=True)

    timing = commands.add_parser("timing", help="netlist, parasitics and one mode's constraints in the timer")
    timing.add_argument("--level", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--kit-liberty", nargs="+", required=True)
    timing.add_argument("--block-liberty", nargs="*", default=[], help="timing views of the blocks inside")
    timing.add_argument("--timer", required=True)
    timing.add_argument("--script", required=True)
    timing.add_argument("--build", required=True)

    database = commands.add_parser("db", help="the layout database and DEF in the layout tool")
    database.add_argument("--level", required=True)
    database.add_argument("--odb", required=True)
    database.add_argument("--def", dest="def_file", required=True)
    database.add_argument("--netlist", required=True)
    database.add_argument("--kit-lef", nargs="+", required=True)
    database.add_argument("--macro-lef", nargs="*", default=[])
    database.add_argument("--layout", required=True)
    database.add_argument("--script", required=True)
    database.add_argument("--build", required=True)

    gds = commands.add_parser("gds", help="a GDS in KLayout")
    gds.add_argument("--level", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)

    chains = commands.add_parser("chains", help="scan chains against the netlist")
    chains.add_argument("--level", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--netlists", nargs="+", required=True, help="the level's netlist, then its blocks'")
    chains.add_argument("--max-length", type=int, required=True)

    args = parser.parse_args()
    checks = {"liberty": check_liberty, "timing": check_timing, "db": check_db, "lef": check_lef, "gds": check_gds,
              "chains": check_chains}
    return checks[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
