# crake_oce_12tile functional mode

# Hold scan shift off, since functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

set clock_period 937
source constraints/crake_oce_12tile_clocks.sdc
