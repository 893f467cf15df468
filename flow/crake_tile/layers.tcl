# Tile routing layers

# Keep signals on M2 to M5 and the clock on M4 and M5, under the top's M6
set_routing_layers -signal M2-M5 -clock M4-M5
