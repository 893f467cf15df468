# Twelve-tile top routing layers

# Keep signals on M2 to M7 and the clock on M4 to M7, since M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
