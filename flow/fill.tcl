# Filler cells

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

# Fill every gap in the rows, so the wells and rails run unbroken, and join
# the fillers to the supplies. Each threshold voltage has its own implant, so
# a gap takes fillers of its neighbours' kind.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Check that the routes still hold beside the fillers
drt::check_drc -output_file $env(FLOW_OUTPUT).drc.rpt

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def

# Time on extracted wires
extract_for_timing $env(FLOW_OUTPUT).spef
stage_figures $env(FLOW_OUTPUT)
