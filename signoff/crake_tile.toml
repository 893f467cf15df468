include = "signoff/crake_tile.limits.toml"
design = "designs/crake_tile.json"

[files]
synth = "build/crake_tile/synth/crake_tile.v"
def = "build/crake_tile/final/crake_tile.def"
gds = "build/crake_tile/final/crake_tile.gds"

# Port budgets from the top's pipeline: box and load inputs come from the row
# repeater's registers beside the pin edge, results go to the egress's result
# slots in the band, about 200 um away
[[timing.port]]
name = ["box_*", "load_*", "rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["result_*", "scan_out*"]
output_ns = [0.0, 0.420]
load_ff = 4

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[mode]]
name = "func"
sdc = ["constraints/crake_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crake_tile_shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL declares the ports and ties scan_out low"
