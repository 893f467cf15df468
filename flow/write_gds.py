# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = os.environ["FLOW_INPUT"]
output = os.environ["FLOW_OUTPUT"]
print(f"gds: {source} into {output}")

# Read the DEF with the kit's layer map, the LEFs named here alone (not those
# beside the DEF) and the cells' layouts in place of their LEF views
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
layout = pya.Layout()
layout.read(source, options)

# Stop on a cell that found no layout, rather than stream a hole
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells, not one")

# Write the merged layout
layout.write(output)
print(f"gds: top cell {top.name}, {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")
