# crake_oce_1200: the specification's limits for the top level of the 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# ceiling of twice the specification's estimate of 16,000 cells in the top's own logic
cells = 32000

[limits]
# the top's share of the 3% static IR budget; the tile has 0.8%
ir_drop_pct = 2.2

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

# west stream, from the trajectory sampler, whose output delay does not scale with the grade
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# east stream, to the ranking unit across the cluster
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

# the outline of the 1.067 GHz grade, 421.2 x 280.8 um, kept so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 119500
