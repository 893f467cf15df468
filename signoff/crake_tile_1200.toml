# The hardened tile of the 1.2 GHz speed grade, built with make GRADE=1200 in
# build/1200/ from the grade's copy of the RTL and its own constraints
include = "signoff/crake_tile_1200.limits.toml"
design = "designs/crake_tile_1200.json"

[files]
synth = "build/1200/crake_tile/synth/crake_tile.v"
def = "build/1200/crake_tile/final/crake_tile.def"
gds = "build/1200/crake_tile/final/crake_tile.gds"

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
sdc = ["constraints/crake_tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crake_tile_1200_shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL declares the ports and ties scan_out low"

# The bench with two monitors bound into macros and cells, which keep their
# names when the design is flattened: one in each tile clock gate cell
# (tb/crake_oce_gate_monitor.sv) and one in each pose buffer
# (tb/crake_oce_pose_monitor.sv). They reach inside the design, so they run
# in an extra bench, which the mutant draws count outside a release.
[[extra_bench]]
top = "crake_oce_tb"
files = ["build/1200/rtl/crake_oce.v", "build/1200/rtl/crake_ingress.v", "build/1200/rtl/crake_object_store.v", "build/1200/rtl/crake_pose_store.v", "build/1200/rtl/crake_sram_256x128.v", "build/1200/rtl/crake_sram_256x64.v", "build/1200/rtl/crake_crossbar.v", "build/1200/rtl/crake_row_sequencer.v", "build/1200/rtl/crake_row_repeater.v", "build/1200/rtl/crake_egress.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv", "tb/crake_oce_pose_monitor.sv"]
plusargs = ["+test=reset", "+test=extremes"]

# Deliberate faults
#
# Each is planted in the faults check's copy of the project and build, and
# must turn one of the project's own checks from PASS to FAIL. The plant-NAME
# targets of own.mk overwrite a built file of that copy. Files over 1 MB that
# a check reads are named under needs, since a large build is copied in part.

# A tile result_valid register without its reset
[[fault]]
name = "reset_x"
patch = "tests/faults/reset_result_valid.patch"
command = "make GRADE=1200 check-reset-x"
says = "result_valid is unknown"
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/1200/own/netlist/crake_oce.v", "build/1200/crake_tile/views/crake_tile.v"]

# One flop of tile chain 5 that takes D while shifting
[[fault]]
name = "scan"
build = "make GRADE=1200 plant-scan FAULT_COPY=yes"
command = "make GRADE=1200 check-scan"
says = "crake_tile: FAIL chain 5"
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/1200/crake_oce/views/crake_oce.chains",
         "build/1200/own/netlist/crake_oce.v", "build/1200/crake_tile/views/crake_tile.v"]

# Half of the tile's LVT cells made SLVT
[[fault]]
name = "vt"
build = "make GRADE=1200 plant-vt FAULT_COPY=yes"
command = "make GRADE=1200 check-vt"
says = "FAIL crake_tile: SLVT share"
needs = ["build/1200/crake_tile/final/crake_tile.def", "build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb"]

# A tile port moved to the north edge
[[fault]]
name = "floorplan"
build = "make GRADE=1200 plant-floorplan FAULT_COPY=yes"
command = "make GRADE=1200 check-floorplan"
says = "pin box_valid on the north edge"
needs = ["build/1200/crake_tile/final/crake_tile.odb", "build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb"]
