include = ["signoff/crake_oce.limits.toml", "signoff/crake_oce_bumps.toml"]
design = "designs/crake_oce.json"
patience = 3

# The tile's views and GDS as its own flow writes them. A run can point them
# elsewhere with -D.
[vars]
tile_views = "build/crake_tile/views"
tile_final = "build/crake_tile/final"

[files]
synth = "build/crake_oce/synth/crake_oce.v"
def = "build/crake_oce/final/crake_oce.def"
gds = "build/crake_oce/final/crake_oce.gds"

# Drivers and loads of every port, and the budgets that the locked limits
# leave open: the reset comes with the west stream, scan ports take 40% of
# the period in each mode, and the streams keep their budgets in shift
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
sdc = ["constraints/crake_oce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crake_oce_shift.sdc"]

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

# The bench with two monitors bound into macros and cells, which keep their
# names when the design is flattened: one in each tile clock gate cell
# (tb/crake_oce_gate_monitor.sv) and one in each pose buffer
# (tb/crake_oce_pose_monitor.sv). They reach inside the design, so they run
# in an extra bench, which the mutant draws count outside a release.
[[extra_bench]]
top = "crake_oce_tb"
files = ["tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv", "tb/crake_oce_pose_monitor.sv"]
plusargs = ["+test=reset", "+test=extremes"]

# Deliberate faults
#
# Each is planted in the faults check's copy of the project and build, and
# must turn one of the project's own checks from PASS to FAIL. The plant-NAME
# targets of own.mk overwrite a built file of that copy. Files over 1 MB that
# a check reads are named under needs, since a large build is copied in part.

# A second register stage in the result repeater
[[fault]]
name = "latency"
patch = "tests/faults/latency_result_stage.patch"
command = "make check-latency"
says = "final update to out_valid takes 6 cycles"

# The tile clock gate held open, which the gate monitor of the extra bench
# sees in the idle cycles at the end of each run
[[fault]]
name = "gate_monitor"
patch = "tests/faults/gate_held_open.patch"
command = "make check-monitors"
says = "gated clock open at an edge with every tile idle"

# Pose buffer 1 written at each of its reads, which the pose buffer monitor
# of the extra bench sees as a write to one buffer alone
[[fault]]
name = "pose_monitor"
patch = "tests/faults/pose_write_held.patch"
command = "make check-monitors"
says = "written alone"

# Row 0 walks every early-ended batch to step 15, as mutants 104 of the
# seed-1 draw and 107 of the seed-3 draw do, which the bench's turnover check
# sees after an early end
[[fault]]
name = "turnover_walk_on"
patch = "tests/cases/turnover_walk_on_1_104.patch"
fails = "bench"

[[fault]]
name = "turnover_walk_on_reset"
patch = "tests/cases/turnover_walk_on_3_107.patch"
fails = "bench"

# A row starts its next batch a cycle late after an early end. The bench
# allows that much for other rows, so the turnover figure check at the row
# sequencers catches it.
[[fault]]
name = "turnover_late_start"
patch = "tests/cases/turnover_late_start.patch"
command = "make check-turnover"
says = "TURNOVER FAIL"

# The tile's ego half-length loses bit 10 in the box-axis radii. The radius 2
# test of the extremes case, with a 1,100 x 100 ego, then misses a collision
# on every tile.
[[fault]]
name = "radius2_length_bit10"
patch = "tests/faults/radius2_length_bit10.patch"
fails = "bench"

# Every wire of the tile ten times heavier, at both corners. The clean and
# the broken flat timing runs take over a minute together, so this one runs
# only at a release.
[[fault]]
name = "flat_timing"
build = "make plant-flat-timing FAULT_COPY=yes"
command = "make check-flat-timing"
says = "FAIL func ss setup slack"
release = true
needs = ["build/crake_oce/final/crake_oce.def", "build/crake_oce/final/crake_oce.odb",
         "build/crake_oce/views/crake_oce.v", "build/own/netlist/crake_oce.v", "build/crake_tile/views/crake_tile.v",
         "build/crake_oce/views/crake_oce_ss.spef", "build/crake_oce/views/crake_oce_ff.spef",
         "build/own/timing/crake_oce_ss.spef", "build/own/timing/crake_oce_ff.spef",
         "build/crake_tile/views/crake_tile_ss.spef", "build/crake_tile/views/crake_tile_ff.spef"]

# The row broadcasts' couplings five times larger in the top's parasitics. The
# clean and the broken bound take three minutes together, so this one runs
# only at a release.
[[fault]]
name = "crosstalk"
build = "make plant-crosstalk FAULT_COPY=yes"
command = "make check-crosstalk"
says = "CROSSTALK FAIL"
release = true
needs = ["build/crake_oce/final/crake_oce.def", "build/crake_oce/final/crake_oce.odb",
         "build/crake_oce/views/crake_oce.v", "build/own/netlist/crake_oce.v", "build/crake_tile/views/crake_tile.v",
         "build/crake_oce/views/crake_oce_ss.spef", "build/crake_oce/views/crake_oce_ff.spef",
         "build/own/timing/crake_oce_ss.spef", "build/own/timing/crake_oce_ff.spef",
         "build/crake_tile/views/crake_tile_ss.spef", "build/crake_tile/views/crake_tile_ff.spef"]

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0
