# Detailed route

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

# Route along the global routes' guides and report what the router leaves
set drc_report $env(FLOW_OUTPUT).drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Save the routes before extraction, which drops the router's patches
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def

# Time on extracted wires
extract_for_timing $env(FLOW_OUTPUT).spef
stage_figures $env(FLOW_OUTPUT)
