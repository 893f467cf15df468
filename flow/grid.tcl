# Power grid

source flow/open.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of this level
source flow/$design/grid.tcl
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
