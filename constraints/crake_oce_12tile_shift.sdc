# crake_oce_12tile scan shift mode

# scan_en is timed as an input, with 40% of the shift period on each side,
# on its paths to the scan flops' scan enables, the tiles' scan_en pins and
# the guards of the SRAM enables.

set clock_period 10000
source constraints/crake_oce_12tile_clocks.sdc
