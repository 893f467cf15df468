"""DRC window coverage

Lists the windows of the die that each sign-off DRC run drew, from the window
clips that the run leaves in its drc/ folder, and the union over the runs.
A window is named by its column and row on the die's grid of windows.

    $PYTHON_EXE scripts/drc_windows.py --die 421.2 280.8 --windows 1247 RUN_FOLDER ...

With --changed BEFORE.def AFTER.def it also lists the windows that an ECO
touched: those that hold a cell placed only in AFTER, or a routing point or
a stretch of wire of a net whose routing differs between the two, as AFTER
routes it. It then counts how many of those the union covers.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def grid(width, height, total):
    # Find the grid of nearly square windows whose count is the run's total
    side = math.sqrt(width * height / total)
    for columns in range(max(1, round(width / side) - 3), round(width / side) + 4):
        if total % columns == 0:
            rows = total // columns
            if abs(width / columns - height / rows) < 0.5 * side:
                return columns, rows
    raise SystemExit(f"drc windows: no grid of {total} windows fits {width} x {height} um")


def clip_window(path, pitch_x, pitch_y, columns, rows):
    # The window of the grid that the layers' extents cover best. The clip
    # keeps whole shapes that touch its window, so long wires, rails and the
    # edges of a tile reach past it on one side or another, while sparse
    # layers cover only part of it. Each layer whose extent spans a window
    # scores every window by the share of it that the extent covers.
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc windows: {path} has {len(tops)} top cells")
    cell = tops[0]
    scores = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = cell.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty() or box.width() < 0.9 * pitch_x or box.height() < 0.9 * pitch_y:
            continue
        for column in range(max(0, int(box.left // pitch_x)), min(columns, int(box.right // pitch_x) + 1)):
            for row in range(max(0, int(box.bottom // pitch_y)), min(rows, int(box.top // pitch_y) + 1)):
                window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                common = window & box
                if not common.empty():
                    scores[(column, row)] = scores.get((column, row), 0.0) + common.area() / window.area()
    if not scores:
        raise SystemExit(f"drc windows: {path} has no layer that spans its window")
    ranked = sorted(scores.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] > 0.95 * ranked[0][1]:
        raise SystemExit(f"drc windows: {path} fits windows {ranked[0][0]} and {ranked[1][0]} alike")
    return ranked[0][0]


# DEF sections as {name: text}, and the database units
def def_sections(path):
    components, nets = {}, {}
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = components if words[0] == "COMPONENTS" else nets
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section is not None:
                if words[0] == "-":
                    current = words[1]
                    section[current] = []
                if current is None:
                    raise SystemExit(f"drc windows: {path}: unparsed line '{line.strip()}'")
                section[current].append(line.strip())
    if units is None or not components or not nets:
        raise SystemExit(f"drc windows: {path} has no units, components or nets")
    return units, {k: " ".join(v) for k, v in components.items()}, {k: " ".join(v) for k, v in nets.items()}


# Points of a net's routing, as runs of points on one layer: [[(x, y), ...], ...]
def route_runs(text, units):
    runs = []
    run = None
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    position = 0
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            run = []
            runs.append(run)
            last = None
        elif token == "RECT":
            # A patch given as offsets from the last point, which it does not move
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise SystemExit(f"drc windows: unparsed RECT in '{text[:80]}'")
            position += 6
        elif token == "(" and run is not None:
            x, y = tokens[position + 1], tokens[position + 2]
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            last = (x, y)
            run.append(last)
            while tokens[position] != ")":
                position += 1
        elif token in ("+", ";") and tokens[position + 1:position + 2] not in (["ROUTED"], ["FIXED"], ["COVER"]):
            run = None
        position += 1
    return runs


def touched_windows(before_path, after_path, pitch_x, pitch_y, columns, rows):
    units, before_cells, before_nets = def_sections(before_path)
    after_units, after_cells, after_nets = def_sections(after_path)
    if units != after_units:
        raise SystemExit("drc windows: the two DEFs have different units")

    def window(x, y):
        return (min(columns - 1, max(0, int(x // pitch_x))), min(rows - 1, max(0, int(y // pitch_y))))

    touched = set()
    cell_windows = {}
    new_cells = [name for name, text in after_cells.items() if before_cells.get(name) != text]
    for name in new_cells:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", after_cells[name])
        if not place:
            raise SystemExit(f"drc windows: {after_path}: component {name} has no place")
        cell_windows[name] = window(int(place.group(1)) / units, int(place.group(2)) / units)
        touched.add(cell_windows[name])
    changed_nets = [name for name, text in after_nets.items() if before_nets.get(name) != text]
    for name in changed_nets:
        for run in route_runs(after_nets[name], units):
            for (x1, y1), (x2, y2) in zip(run, run[1:] or run):
                steps = int(max(abs(x2 - x1) / pitch_x, abs(y2 - y1) / pitch_y) * 4) + 1
                for step in range(steps + 1):
                    touched.add(window(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps))
    return touched, cell_windows, len(changed_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the run's note gives")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north row first: # drawn, . not")
    parser.add_argument("--changed", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"),
                        help="also count the windows that an ECO touched, and those of them drawn")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, in the order of their draws")
    arguments = parser.parse_args()

    width, height = arguments.die
    columns, rows = grid(width, height, arguments.windows)
    pitch_x = width / columns
    pitch_y = height / rows
    print(f"drc windows: {columns} x {rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um")

    union = set()
    for run in arguments.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not clips:
            raise SystemExit(f"drc windows: {run} holds no window clips")
        drawn = set()
        for clip in clips:
            drawn.add(clip_window(clip, pitch_x, pitch_y, columns, rows))
        if len(drawn) != len(clips):
            raise SystemExit(f"drc windows: {run} has {len(clips)} clips on {len(drawn)} windows")
        new = drawn - union
        union |= drawn
        print(f"drc windows: {run}: {len(drawn)} drawn, {len(new)} new, union {len(union)} of {arguments.windows}"
              f" ({100.0 * len(union) / arguments.windows:.1f}%)")

    if arguments.map:
        for row in reversed(range(rows)):
            print("drc windows: " + "".join("#" if (column, row) in union else "." for column in range(columns)))

    if arguments.changed:
        touched, cell_windows, nets = touched_windows(*arguments.changed, pitch_x, pitch_y, columns, rows)
        if not touched:
            raise SystemExit("drc windows: the two DEFs differ in no cell and no routing")
        covered = touched & union
        print(f"drc windows: ECO: {len(cell_windows)} cells placed anew and {nets} nets routed anew touch {len(touched)} windows;"
              f" {len(covered)} of them drawn ({100.0 * len(covered) / len(touched):.1f}%)")
        cells_in = sorted(name for name, place in cell_windows.items() if place in union)
        cells_out = sorted(name for name, place in cell_windows.items() if place not in union)
        print(f"drc windows: ECO: {len(cells_in)} of the {len(cell_windows)} cells placed anew lie in a drawn window")
        if cells_out:
            print("drc windows: ECO cells in windows not drawn: " + " ".join(cells_out))
        left = sorted(touched - union)
        if left:
            print("drc windows: ECO windows not drawn (column, row): " + " ".join(f"({c},{r})" for c, r in left))
        if arguments.map:
            for row in reversed(range(rows)):
                print("drc windows: ECO " + "".join(
                    ("#" if (column, row) in union else "o") if (column, row) in touched else "."
                    for column in range(columns)))

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"drc windows: {len(missing)} windows not drawn")
    if missing and len(missing) <= 40:
        print("drc windows: not drawn (column, row): " + " ".join(f"({c},{r})" for c, r in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
