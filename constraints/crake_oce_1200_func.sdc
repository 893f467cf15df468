# crake_oce functional mode, 1.2 GHz speed grade

# Hold scan shift off, since functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

set clock_period 833
source constraints/crake_oce_1200_clocks.sdc
