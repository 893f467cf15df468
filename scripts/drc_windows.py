"""DRC window coverage

Lists the windows of the die that each sign-off DRC run drew, from the window
clips that the run leaves in its drc/ folder, and the union over the runs.
A window is named by its column and row on the die's grid of windows.

    $PYTHON_EXE scripts/drc_windows.py --die 421.2 280.8 --windows 1247 RUN_FOLDER ...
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


def clip_centre(path, pitch_x, pitch_y):
    # Centre of the smallest layer extent that still spans a window. The clip
    # keeps whole shapes that touch its window, so long wires and rails reach
    # past it, while sparse layers cover only part of it.
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc windows: {path} has {len(tops)} top cells")
    cell = tops[0]
    best = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = cell.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty() or box.width() < 0.9 * pitch_x or box.height() < 0.9 * pitch_y:
            continue
        if best is None or box.area() < best.area():
            best = box
    if best is None:
        raise SystemExit(f"drc windows: {path} has no layer that spans its window")
    centre = best.center()
    return centre.x, centre.y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the run's note gives")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north row first: # drawn, . not")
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
            x, y = clip_centre(clip, pitch_x, pitch_y)
            drawn.add((min(columns - 1, int(x // pitch_x)), min(rows - 1, int(y // pitch_y))))
        if len(drawn) != len(clips):
            raise SystemExit(f"drc windows: {run} has {len(clips)} clips on {len(drawn)} windows")
        new = drawn - union
        union |= drawn
        print(f"drc windows: {run}: {len(drawn)} drawn, {len(new)} new, union {len(union)} of {arguments.windows}"
              f" ({100.0 * len(union) / arguments.windows:.1f}%)")

    if arguments.map:
        for row in reversed(range(rows)):
            print("drc windows: " + "".join("#" if (column, row) in union else "." for column in range(columns)))

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"drc windows: {len(missing)} windows not drawn")
    if missing and len(missing) <= 40:
        print("drc windows: not drawn (column, row): " + " ".join(f"({c},{r})" for c, r in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
