# Pins

source flow/open.tcl

source flow/$design/pins.tcl

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
