# Tile clock tree

# Build the tree from SLVT buffers. The top matches its own tree to the tile's
# latency, and these keep it near 150 ps at SS against 200 ps with LVT.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root BUFx12f_ASAP7_75t_SL

# Keep the registers within 15 ps of each other, so that the port registers
# stay near the mean arrival that the port budgets count from
set tree_skew 15
source tools/hooks/clock_tree.tcl
