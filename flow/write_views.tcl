# Timing view of one corner

set clock_tree_built 1
source flow/open.tcl

# Time the extracted routes at this session's one corner
set corner [lindex $corners 0]
read_spef $env(FLOW_SPEF)
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $env(FLOW_OUTPUT)
