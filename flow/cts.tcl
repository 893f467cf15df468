# Clock tree

source flow/open.tcl
source flow/stage_figures.tcl

# Estimate the tree's wires as M5, where its trunks run
set_wire_rc -clock -layer M5

# Build this level's tree
source flow/$design/cts.tcl
report_cts

# Time the ports against the registers' mean arrival, as sign-off does
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_latency -scenes ff

stage_figures $env(FLOW_OUTPUT)
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
