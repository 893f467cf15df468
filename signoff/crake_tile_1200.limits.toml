# crake_tile_1200: the specification's limits for the hardened tile of the 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# ceiling of twice the specification's estimate of 26,000 cells
cells = 52000

[limits]
# the tile's share of the 3% static IR budget; the top has 2.2%
ir_drop_pct = 0.8

# 1.2 GHz, the 9,600 MT/s memory rate divided by eight
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the outline of the 1.067 GHz grade's tile, 88.02 x 41.58 um, kept so that the top's floorplan is kept
[[goal]]
figure = "die_area_um2"
max = 3700
