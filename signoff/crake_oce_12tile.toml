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

# The top's own cell area and power as release 1.5 recovered them, by placing
# without the crosstalk cures (runs/twelve-tile-buffers-2.rst): 3,830.3 um2 and
# 194.48 mW at TT, rounded up by at most 0.5%, so that no later layout gives
# the recovered buffers back. Release 1.4 had 4,871.9 um2 and 196.84 mW.
[[goal]]
figure = "cell_area_um2"
max = 3840

[[goal]]
figure = "power_mw"
max = 195.0

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# Deliberate faults
#
# Each is planted in the faults check's copy of the project and build, and
# must turn one of the derivative's own checks from PASS to FAIL. The
# plant-NAME targets of own.mk overwrite a built file of that copy. Files over
# 1 MB that a check reads are named under needs, since a large build is
# copied in part.

# A second register stage in the result repeater
[[fault]]
name = "latency"
patch = "tests/faults/latency_result_stage.patch"
command = "make check-latency OWN_LEVEL=crake_oce_12tile"
says = "final update to out_valid takes 6 cycles"

# A tile result_valid register without its reset
[[fault]]
name = "reset_x"
patch = "tests/faults/reset_result_valid.patch"
command = "make check-reset-x OWN_LEVEL=crake_oce_12tile"
says = "result_valid is unknown"
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/own_12tile/netlist/crake_oce_12tile.v",
         "build/crake_tile/views/crake_tile.v"]

# The tile clock gate held open, which the gate monitor sees in the idle
# cycles at the end of each run
[[fault]]
name = "gate_monitor"
patch = "tests/faults/gate_held_open.patch"
command = "make check-monitors OWN_LEVEL=crake_oce_12tile"
says = "gated clock open at an edge with every tile idle"

# Pose buffer 1 written at each of its reads, which the pose buffer monitor
# sees as a write to one buffer alone
[[fault]]
name = "pose_monitor"
patch = "tests/faults/pose_write_held.patch"
command = "make check-monitors OWN_LEVEL=crake_oce_12tile"
says = "written alone"

# The object banks' guard taken out of the derivative's patched copy. The
# patch applies to that copy alone, so it is a build step, and the copy's
# stamp is renewed so that make keeps the fault.
[[fault]]
name = "sram_monitor"
build = "patch -s -p1 -d build/crake_oce_12tile < tests/faults/sram_guard_removed.patch && touch build/crake_oce_12tile/rtl/.patched"
command = "make check-monitors OWN_LEVEL=crake_oce_12tile"
says = "at an edge with scan_en high"

# The derivative has no unguarded release, so the bad input of its SRAM shift
# check is its own final netlist with object bank 0's enables on scan_en
[[fault]]
name = "sram_shift"
build = "make plant-sram-shift OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-sram-shift OWN_LEVEL=crake_oce_12tile"
says = "SRAM SHIFT FAIL"
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/crake_oce_12tile/views/crake_oce_12tile.chains",
         "build/crake_tile/views/crake_tile.v", "build/crake_tile/views/crake_tile.chains"]

# The same netlist as the SRAM guard proof's bad input, on which both enable
# pins of object bank 0 differ from their guarded copies
[[fault]]
name = "sram_guard"
build = "make plant-sram-shift OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-sram-guard OWN_LEVEL=crake_oce_12tile"
says = "SRAM GUARD FAIL"
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/crake_tile/views/crake_tile_ss.lib"]

# The first chain pin of tile row 2, south of the band, moved to the north edge
# of the final database
[[fault]]
name = "floorplan"
build = "make plant-floorplan-top OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-floorplan OWN_LEVEL=crake_oce_12tile"
says = "pin scan_in[64] on the north edge, not south"
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_tile/final/crake_tile.odb"]

# Every wire of the tile ten times heavier, at both corners. The clean and
# the broken flat timing runs take over a minute together, so this one runs
# only at a release.
[[fault]]
name = "flat_timing"
build = "make plant-flat-timing OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-flat-timing OWN_LEVEL=crake_oce_12tile"
says = "FAIL func ss setup slack"
release = true
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/own_12tile/netlist/crake_oce_12tile.v",
         "build/crake_tile/views/crake_tile.v",
         "build/crake_oce_12tile/views/crake_oce_12tile_ss.spef", "build/crake_oce_12tile/views/crake_oce_12tile_ff.spef",
         "build/own_12tile/timing/crake_oce_12tile_ss.spef", "build/own_12tile/timing/crake_oce_12tile_ff.spef",
         "build/crake_tile/views/crake_tile_ss.spef", "build/crake_tile/views/crake_tile_ff.spef"]

# The row broadcasts' couplings five times larger in the top's parasitics. The
# clean and the broken bound take over two minutes together, so this one runs
# only at a release.
[[fault]]
name = "crosstalk"
build = "make plant-crosstalk OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-crosstalk OWN_LEVEL=crake_oce_12tile"
says = "CROSSTALK FAIL"
release = true
needs = ["build/crake_oce_12tile/final/crake_oce_12tile.def", "build/crake_oce_12tile/final/crake_oce_12tile.odb",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/own_12tile/netlist/crake_oce_12tile.v",
         "build/crake_tile/views/crake_tile.v",
         "build/crake_oce_12tile/views/crake_oce_12tile_ss.spef", "build/crake_oce_12tile/views/crake_oce_12tile_ff.spef",
         "build/own_12tile/timing/crake_oce_12tile_ss.spef", "build/own_12tile/timing/crake_oce_12tile_ff.spef",
         "build/crake_tile/views/crake_tile_ss.spef", "build/crake_tile/views/crake_tile_ff.spef"]

# The derivative's slow timing view under the released top's library name:
# the library merge check's bad input
[[fault]]
name = "library_merge"
build = "make plant-library-merge OWN_LEVEL=crake_oce_12tile FAULT_COPY=yes"
command = "make check-library-merge OWN_LEVEL=crake_oce_12tile"
says = "Liberty library crake_oce_ss names both views"
needs = ["build/crake_oce_eco/final/crake_oce.gds", "build/crake_oce_eco/views/crake_oce.v",
         "build/crake_oce_eco/views/crake_oce_ss.lib", "build/crake_oce_12tile/final/crake_oce_12tile.gds",
         "build/crake_oce_12tile/views/crake_oce_12tile.v", "build/crake_oce_12tile/views/crake_oce_12tile_ss.lib",
         "build/crake_tile/views/crake_tile.v"]
