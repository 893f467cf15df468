# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = os.environ["FLOW_INPUT"]
output = os.environ["FLOW_OUTPUT"]
print(f"gds: {source} into {output}")

# Read the DEF with the kit's layer map, the LEFs named here and in FLOW_LEFS
# alone (not those beside the DEF) and the cells' layouts in place of their LEF
# views. KLayout finds a relative LEF path from the DEF's folder, so the paths
# are made absolute.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.abspath(lef) for lef in os.environ.get("FLOW_LEFS", "").split()]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
layout = pya.Layout()
layout.read(source, options)

# Merge the layouts of hardened blocks (FLOW_GDS) into their empty cells. A cell
# that is there already, such as a standard cell, keeps its own layout, so the
# blocks' instances share the library cells with the top.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for block in os.environ.get("FLOW_GDS", "").split():
    layout.read(block, merge)
    print(f"gds: merged {block}")

# Stop on a cell that found no layout, rather than stream a hole. Macros named
# in FLOW_EMPTY_CELLS have no layout in the kit and stay empty cells.
top = layout.top_cell()
allowed = os.environ.get("FLOW_EMPTY_CELLS", "").split()
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in allowed]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells, not one")

# Write the merged layout
layout.write(output)
print(f"gds: top cell {top.name}, {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")
