# Constraints of one mode as the layout reads them

set clock_tree_built 1
source flow/open.tcl

# Read the constraints again on the routed wires, so that the ports count from
# the register nearest the mean arrival as extracted
read_spef $env(FLOW_SPEF)
read_sdc $env(FLOW_SDC)
write_sdc $env(FLOW_OUTPUT)

# Drop the slow library's name from the input drivers, so that the file reads
# at the fast corner too, where only the fast libraries are loaded
set handle [open $env(FLOW_OUTPUT)]
set text [read $handle]
close $handle
set handle [open $env(FLOW_OUTPUT) w]
puts -nonewline $handle [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
close $handle
