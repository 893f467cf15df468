# The twelve-tile derivative: three row groups of the released tile under a
# top of its own, from the derivative's copy of the RTL, which holds the
# release's SRAM scan-shift guard
include = ["signoff/crake_oce_12tile.limits.toml", "signoff/crake_oce_12tile_bumps.toml"]
design = "designs/crake_oce_12tile.json"
patience = 3

# The released tile's views and GDS as its own flow writes them
[vars]
tile_views = "build/crake_tile/views"
tile_final = "build/crake_tile/final"

[files]
synth = "build/crake_oce_12tile/synth/crake_oce_12tile.v"
def = "build/crake_oce_12tile/final/crake_oce_12tile.def"
gds = "build/crake_oce_12tile/final/crake_oce_12tile.gds"

# Drivers and loads of every port, and the budgets that the locked limits
# leave open, as for the sixteen-tile top
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3748]
output_ns = [0.0, 0.3748]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/crake_oce_12tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crake_oce_12tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "crake_tile"
lef = "$tile_views/crake_tile.lef"
gds = "$tile_final/crake_tile.gds"
lib = { slow = "$tile_views/crake_tile_ss.lib", typical = "$tile_views/crake_tile_tt.lib", fast = "$tile_views/crake_tile_ff.lib" }

# scan chains of the top are stitched in the layout; tile chains pass through
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL declares the ports and ties the top's own scan_out bits low"

# The top bit of the result word is always zero
[[allow]]
what = "constant_output"
names = ["out_data[63]"]
reason = "bit 63 of the result word is zero by the interface definition, so the egress ties it low"

# The bench at three row groups with the three monitors bound into cells and
# macros, as at the ECO top: the twelve tile clock gates, the pose buffers,
# and the SRAM enables, which must be low at every edge while scan_en is high.
# The monitors reach inside the design, so they run in an extra bench, which
# the mutant draws count outside a release.
[[extra_bench]]
top = "crake_oce_tb"
files = ["tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv", "tb/crake_oce_pose_monitor.sv",
         "tb/crake_oce_sram_monitor.sv"]
defines = ["CRAKE_TILE_ROWS=3"]
plusargs = ["+test=reset", "+test=extremes", "+test=shift"]

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0
