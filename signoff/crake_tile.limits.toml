# crake_tile: the specification's limits for the hardened tile

kind = "block"
kit = "asap7"

# ceiling of twice the specification's estimate of 26,000 cells
cells = 52000

[limits]
# the tile's share of the 3% static IR budget; the top has 2.2%
ir_drop_pct = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at RTL freeze: 88.02 x 41.58 um (2.12:1), the core sized for 60% utilization of the placed cells
[[goal]]
figure = "die_area_um2"
max = 3700
