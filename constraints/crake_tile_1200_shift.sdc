# crake_tile scan shift mode, 1.2 GHz speed grade

# Hold scan shift on, so every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

set clock_period 10000
source constraints/crake_tile_1200_clocks.sdc
