# crake_tile scan shift mode, 1.2 GHz speed grade

# scan_en is timed as an input, with the port budget of the other broadcast
# inputs, on its paths to the scan flops' scan enables and the clock gates'
# test enables.

set clock_period 10000
source constraints/crake_tile_1200_clocks.sdc
