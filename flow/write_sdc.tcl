# Constraints of one mode as the layout reads them

set clock_tree_built 1
source flow/open.tcl

# Read the constraints again on the routed wires, so that the ports count from
# the register nearest the mean arrival as extracted
read_spef $env(FLOW_SPEF)
read_sdc $env(FLOW_SDC)
write_sdc $env(FLOW_OUTPUT)
