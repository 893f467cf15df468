# Timing view of one corner

set clock_tree_built 1
source flow/open.tcl

# Time the extracted routes at this session's one corner. The library takes
# the file's name, so that the views of the two modes can be told apart.
set corner [lindex $corners 0]
read_spef $env(FLOW_SPEF)
set library [file rootname [file tail $env(FLOW_OUTPUT)]]
write_timing_model -corner $corner -library_name $library -cell_name $design $env(FLOW_OUTPUT)
