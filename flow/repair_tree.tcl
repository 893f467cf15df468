# Timing repair behind the clock tree

# Read the constraints with the ports at the registers' mean arrival
set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl

# Estimate the tree's wires as M5 again, since the platform's values replace it
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Give each port a buffer of its own, which sign-off asks of a block, then
# repair slew and load
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
repair_design
repair_timing -setup

# Repair hold at both corners with a margin, because flat timing at the top
# reads hold inside the tile 4 to 6 ps worse than the tile alone
set hold_margin 6
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area
stage_figures $env(FLOW_OUTPUT)
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
