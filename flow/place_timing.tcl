# Global placement, timing driven

source flow/open.tcl

# Place again from the first pass, now weighting nets by slack
set density $env(FLOW_DENSITY)
global_placement -timing_driven -skip_initial_place -density $density

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
