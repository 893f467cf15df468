# crake_oce_12tile scan shift mode

# Hold scan shift on, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set clock_period 10000
source constraints/crake_oce_12tile_clocks.sdc
