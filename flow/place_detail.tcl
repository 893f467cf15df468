# Repair and detailed placement

source flow/open.tcl

# Repair slew, load and fanout, which also builds the scan enable's buffer tree
estimate_parasitics -placement
repair_design

# Repair setup ahead of the clock tree, and hold at the ports
repair_timing -setup
repair_timing -hold

# Legalize, then improve wire length and timing
detailed_placement
improve_placement
global_connect
check_placement

report_design_area
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
