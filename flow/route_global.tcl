# Global route

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl

# Route on this level's layers and report where the routes overflow
source flow/$design/route.tcl
global_route -congestion_report_file $env(FLOW_OUTPUT).congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' parasitics and route the changed nets again
set hold_margin 6
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $env(FLOW_OUTPUT).congestion.rpt
check_placement
estimate_parasitics -global_routing

report_design_area
stage_figures $env(FLOW_OUTPUT)
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
