# Tile routing settings

# Keep a quarter of each layer's tracks from the global router, as the kit's
# platform does, so that the detailed router finds room for pin access
set_global_routing_layer_adjustment M2-M5 0.25
