# Global placement, first pass

source flow/open.tcl

# Place for wire length alone, to give the scan chains their order
set density $env(FLOW_DENSITY)
global_placement -density $density

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
