# Timing view of one corner

source flow/open.tcl

# Time the placement's estimated wires at this session's one corner
set corner [lindex $corners 0]
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $env(FLOW_OUTPUT)
