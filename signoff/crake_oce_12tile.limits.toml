# crake_oce_12tile: the specification's limits for the top level of the twelve-tile derivative

kind = "block"
kit = "asap7"

# ceiling of twice the estimate of 13,000 cells in the top's own logic with three row groups
cells = 26000

[limits]
# the top's share of the 3% static IR budget; the tile has 0.8%
ir_drop_pct = 2.2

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

# west stream, from the trajectory sampler
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# east stream, to the ranking unit
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one full trajectory per tile every 1,024 cycles in the sustained workload, with 1% for the edges of its window
[[goal]]
figure = "bench_cycles_per_trajectory"
max = 1034

# outline ceiling: the sixteen-tile block's 421.2 um width with one tile row and one row channel fewer (232.75 um), 98,034 um2 and 0.5%
[[goal]]
figure = "die_area_um2"
max = 98500
