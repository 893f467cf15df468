include = ["signoff/crake_oce.limits.toml", "signoff/crake_oce_bumps.toml"]
name = "crake_oce_eco"
design = "designs/crake_oce_eco.json"
patience = 3

# The top after the ECOs (the scan-shift SRAM guard, then the pose store's
# write-ready mend), on the frozen top's final database. The tile is the
# released one.
[vars]
tile_views = "build/crake_tile/views"
tile_final = "build/crake_tile/final"

[files]
synth = "build/crake_oce_eco/synth/crake_oce.v"
def = "build/crake_oce_eco/final/crake_oce.def"
gds = "build/crake_oce_eco/final/crake_oce.gds"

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

# The bench with three monitors bound into macros and cells: the tile clock
# gates and the pose buffers as at the frozen top, and the SRAM enables, which
# must be low at every edge while scan_en is high. The shift run raises scan_en
# in mid-traffic. The monitors reach inside the design, so they run in an extra
# bench, which the mutant draws count outside a release.
[[extra_bench]]
top = "crake_oce_tb"
files = ["tb/crake_oce_tb.sv", "tb/crake_oce_gate_monitor.sv", "tb/crake_oce_pose_monitor.sv",
         "tb/crake_oce_sram_monitor.sv"]
plusargs = ["+test=reset", "+test=extremes", "+test=shift"]

# Deliberate faults
#
# Each is planted in the faults check's copy of the project and build, and
# must turn one of the ECO top's own checks from PASS to FAIL.

# A second register stage in the result repeater
[[fault]]
name = "latency"
patch = "tests/faults/latency_result_stage.patch"
command = "make check-latency OWN_LEVEL=crake_oce_eco"
says = "final update to out_valid takes 6 cycles"

# The tile clock gate held open
[[fault]]
name = "gate_monitor"
patch = "tests/faults/gate_held_open.patch"
command = "make check-monitors OWN_LEVEL=crake_oce_eco"
says = "gated clock open at an edge with every tile idle"

# The object banks' guard taken out of the patched copy. The patch applies to
# that copy alone, so it is a build step, and the copy's stamp is renewed so
# that make keeps the fault.
[[fault]]
name = "sram_monitor"
build = "patch -s -p1 -d build/crake_oce_eco < tests/faults/sram_guard_removed.patch && touch build/crake_oce_eco/rtl/.patched"
command = "make check-monitors OWN_LEVEL=crake_oce_eco"
says = "at an edge with scan_en high"

# The pose store's write-ready mend taken out of the patched copy, as the
# guard fault above takes out the guard
[[fault]]
name = "stream"
build = "patch -s -p1 -d build/crake_oce_eco < tests/faults/pose_write_unmended.patch && touch build/crake_oce_eco/rtl/.patched"
command = "make check-stream OWN_LEVEL=crake_oce_eco"
says = "27 words in 46 cycles"

# The release 1.1 top in place of the ECO top: the SRAM shift check's bad input
[[fault]]
name = "sram_shift"
build = "make plant-sram-shift FAULT_COPY=yes"
command = "make check-sram-shift OWN_LEVEL=crake_oce_eco"
says = "SRAM SHIFT FAIL"
needs = ["build/crake_oce_eco/final/crake_oce.def", "build/crake_oce_eco/final/crake_oce.odb",
         "build/crake_oce_eco/views/crake_oce.v", "build/crake_oce_eco/views/crake_oce.chains",
         "build/crake_oce/views/crake_oce.v", "build/crake_oce/views/crake_oce.chains",
         "build/crake_tile/views/crake_tile.v", "build/crake_tile/views/crake_tile.chains"]

# The release 1.1 top in place of the ECO top: the SRAM guard proof's bad
# input, on which every one of the 20 enable pins differs from its guarded copy
[[fault]]
name = "sram_guard"
build = "make plant-sram-shift FAULT_COPY=yes"
command = "make check-sram-guard OWN_LEVEL=crake_oce_eco"
says = "SRAM GUARD FAIL"
needs = ["build/crake_oce_eco/final/crake_oce.def", "build/crake_oce_eco/final/crake_oce.odb",
         "build/crake_oce_eco/views/crake_oce.v", "build/crake_oce/views/crake_oce.v",
         "build/crake_tile/views/crake_tile_ss.lib"]

# Everything of the frozen top but the ECOs' cells, their nets and the
# fillers beside them
[frozen]
start = "build/crake_oce/final/crake_oce.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# The ECOs' own targets: the guard's 20 AND gates and 2 inverters, derived in
# the plan (runs/eco-1.rst), and the write-ready mend's 9 cells
# (runs/eco-2.rst), nothing of the frozen top removed, moved or resized, and
# the rerouted nets within 1% of the top's 34,500
[[goal]]
figure = "cells_added"
min = 31
max = 31

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 345

# Hand-off views of the top, which is this ECO top, committed by make
# handoff-commit from the set that make handoff assembles. Each must equal the
# copy just built.

[[rebuilt]]
committed = "views/crake_oce/crake_oce.lef"
built = "build/handoff/crake_oce/lef/crake_oce.lef"

[[rebuilt]]
committed = "views/crake_oce/crake_oce_ss.lib"
built = "build/handoff/crake_oce/lib/crake_oce_ss.lib"

[[rebuilt]]
committed = "views/crake_oce/crake_oce_ff.lib"
built = "build/handoff/crake_oce/lib/crake_oce_ff.lib"

[[rebuilt]]
committed = "views/crake_oce/crake_oce_shift_ss.lib"
built = "build/handoff/crake_oce/lib/crake_oce_shift_ss.lib"

[[rebuilt]]
committed = "views/crake_oce/crake_oce_shift_ff.lib"
built = "build/handoff/crake_oce/lib/crake_oce_shift_ff.lib"

[[rebuilt]]
committed = "views/crake_oce/crake_oce.chains"
built = "build/handoff/crake_oce/scan/crake_oce.chains"
