# Top routing settings

# Keep a quarter of the lower layers' tracks from the global router, as in the
# tile, so that the detailed router finds room for pin access. M6 and M7 carry
# the long wires over the tiles and SRAMs and reach few pins, so they keep less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Repair for the limits and timing that sign-off checks, without crosstalk cures
source tools/hooks/noise_cures.tcl
