# The top level of the 1.2 GHz speed grade, built with make GRADE=1200 in
# build/1200/ from the grade's copy of the RTL, which holds the release's SRAM
# scan-shift guard and the pose store's write-ready mend, and its own
# constraints, with the grade's tile inside. The layout starts from a copy
# without the mend, which a scripted stage makes on the routed database; the
# synthesis of the mended copy is the reference.
include = ["signoff/crake_oce_1200.limits.toml", "signoff/crake_oce_bumps.toml"]
design = "designs/crake_oce_1200.json"
patience = 3

# The tile's views and GDS as its own flow writes them. A run can point them
# elsewhere with -D.
[vars]
tile_views = "build/1200/crake_tile/views"
tile_final = "build/1200/crake_tile/final"

[files]
synth = "build/1200/crake_oce/reference/crake_oce.v"
def = "build/1200/crake_oce/final/crake_oce.def"
gds = "build/1200/crake_oce/final/crake_oce.gds"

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
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]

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
sdc = ["constraints/crake_oce_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crake_oce_1200_shift.sdc"]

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
# the grade's tile is signed off as crake_tile_1200
report = "build/signoff/crake_tile_1200/report.json"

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

# Hand-off views of the grade's top, committed by make GRADE=1200
# handoff-commit from the set that make GRADE=1200 handoff assembles. Each
# must equal the copy just built.

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce.lef"
built = "build/1200/handoff/crake_oce/lef/crake_oce.lef"

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce_ss.lib"
built = "build/1200/handoff/crake_oce/lib/crake_oce_ss.lib"

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce_ff.lib"
built = "build/1200/handoff/crake_oce/lib/crake_oce_ff.lib"

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce_shift_ss.lib"
built = "build/1200/handoff/crake_oce/lib/crake_oce_shift_ss.lib"

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce_shift_ff.lib"
built = "build/1200/handoff/crake_oce/lib/crake_oce_shift_ff.lib"

[[rebuilt]]
committed = "views/crake_oce_1200/crake_oce.chains"
built = "build/1200/handoff/crake_oce/scan/crake_oce.chains"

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
command = "make GRADE=1200 check-latency"
says = "final update to out_valid takes 6 cycles"

# The tile clock gate held open, which the gate monitor of the extra bench
# sees in the idle cycles at the end of each run
[[fault]]
name = "gate_monitor"
patch = "tests/faults/gate_held_open.patch"
command = "make GRADE=1200 check-monitors"
says = "gated clock open at an edge with every tile idle"

# Pose buffer 1 written at each of its reads, which the pose buffer monitor
# of the extra bench sees as a write to one buffer alone
[[fault]]
name = "pose_monitor"
patch = "tests/faults/pose_write_held.patch"
command = "make GRADE=1200 check-monitors"
says = "written alone"

# The object banks' guard taken out of the grade's patched copy. The patch
# applies to that copy alone, so it is a build step, and the copy's stamp is
# renewed so that make keeps the fault.
[[fault]]
name = "sram_monitor"
build = "patch -s -p1 -d build/1200 < tests/faults/sram_guard_removed.patch && touch build/1200/rtl/.patched"
command = "make GRADE=1200 check-monitors"
says = "at an edge with scan_en high"

# The pose store's write-ready mend taken out of the grade's patched copy, as
# the guard fault above takes out the guard
[[fault]]
name = "stream"
build = "patch -s -p1 -d build/1200 < tests/faults/pose_write_unmended.patch && touch build/1200/rtl/.patched"
command = "make GRADE=1200 check-stream"
says = "27 words in 46 cycles"

# The release 1.1 top, without the guard, in place of the grade's top: the
# SRAM shift check's bad input
[[fault]]
name = "sram_shift"
build = "make GRADE=1200 plant-sram-shift FAULT_COPY=yes"
command = "make GRADE=1200 check-sram-shift"
says = "SRAM SHIFT FAIL"
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/1200/crake_oce/views/crake_oce.chains",
         "build/crake_oce/views/crake_oce.v", "build/crake_oce/views/crake_oce.chains",
         "build/1200/crake_tile/views/crake_tile.v", "build/1200/crake_tile/views/crake_tile.chains"]

# The release 1.1 top in place of the grade's top: the SRAM guard proof's bad
# input
[[fault]]
name = "sram_guard"
build = "make GRADE=1200 plant-sram-shift FAULT_COPY=yes"
command = "make GRADE=1200 check-sram-guard"
says = "SRAM GUARD FAIL"
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/crake_oce/views/crake_oce.v",
         "build/1200/crake_tile/views/crake_tile_ss.lib"]

# The grade's top abstract with one pin moved: the drop-in check's bad input
[[fault]]
name = "drop_in"
build = "make GRADE=1200 plant-drop-in FAULT_COPY=yes"
command = "make GRADE=1200 check-drop-in"
says = "FAIL pin out_valid moved"
needs = ["build/1200/crake_oce/views/abstract/crake_oce.lef", "views/crake_oce/crake_oce.lef"]

# Every wire of the tile ten times heavier, at both corners. The clean and
# the broken flat timing runs take over a minute together, so this one runs
# only at a release.
[[fault]]
name = "flat_timing"
build = "make GRADE=1200 plant-flat-timing FAULT_COPY=yes"
command = "make GRADE=1200 check-flat-timing"
says = "FAIL func ss setup slack"
release = true
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/1200/own/netlist/crake_oce.v", "build/1200/crake_tile/views/crake_tile.v",
         "build/1200/crake_oce/views/crake_oce_ss.spef", "build/1200/crake_oce/views/crake_oce_ff.spef",
         "build/1200/own/timing/crake_oce_ss.spef", "build/1200/own/timing/crake_oce_ff.spef",
         "build/1200/crake_tile/views/crake_tile_ss.spef", "build/1200/crake_tile/views/crake_tile_ff.spef"]

# The row broadcasts' couplings five times larger in the top's parasitics. The
# clean and the broken bound take three minutes together, so this one runs
# only at a release.
[[fault]]
name = "crosstalk"
build = "make GRADE=1200 plant-crosstalk FAULT_COPY=yes"
command = "make GRADE=1200 check-crosstalk"
says = "CROSSTALK FAIL"
release = true
needs = ["build/1200/crake_oce/final/crake_oce.def", "build/1200/crake_oce/final/crake_oce.odb",
         "build/1200/crake_oce/views/crake_oce.v", "build/1200/own/netlist/crake_oce.v", "build/1200/crake_tile/views/crake_tile.v",
         "build/1200/crake_oce/views/crake_oce_ss.spef", "build/1200/crake_oce/views/crake_oce_ff.spef",
         "build/1200/own/timing/crake_oce_ss.spef", "build/1200/own/timing/crake_oce_ff.spef",
         "build/1200/crake_tile/views/crake_tile_ss.spef", "build/1200/crake_tile/views/crake_tile_ff.spef"]

# Everything of the released layout but the write-ready stage's cells, their
# nets and the fillers beside them, and the seven repeaters of the pending
# flag's tree that the stage leaves without a load and removes
[frozen]
start = "build/1200/crake_oce/15_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer6352", "rebuffer6353", "rebuffer11493", "rebuffer13375", "rebuffer18059", "rebuffer18835",
          "rebuffer18904"]
reason = "the write-ready stage removes these repeaters of the pending flag's tree once no reader is left behind them (runs/eco-3.rst)"

# The write-ready stage's own figures (runs/eco-3.rst): 11 cells added and the
# 7 repeaters removed, nothing else of the released layout removed, moved or
# resized. Its detailed route closed only with the router's further starts,
# which routed 1,797 nets again around the change; the bound of 1,800 is that
# run's figure, which keeps a later run from spreading further, and no
# requirement.
[[goal]]
figure = "cells_added"
min = 11
max = 11

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800

# The top's own cell area and power as release 1.6 recovered them, by placing
# without the crosstalk cures (runs/grade1200-buffers-1.rst): 4,883.35 um2 and
# 260.392 mW at TT, rounded up by at most 0.5%, so that no later layout gives
# the recovered buffers back. Release 1.5 had 5,124.83 um2 and 260.894 mW.
# The power bound is held as the energy of the workload: 260.5 mW over its
# 4,713.531 ns up to release 1.8 is 1,227.87 nJ. With the write-ready mend
# the same workload ends in 4,621.901 ns at about the same energy, so its
# mean power rises by 2% with no change of the layout (runs/eco-3.rst).
[[goal]]
figure = "cell_area_um2"
max = 4890

[[goal]]
figure = "workload_energy_nj"
max = 1227.87

# SRAM power at the grade's access rate: the specification's 6 mW a bank and
# 3 mW a pose buffer at 1.067 GHz, times 1.2/1.067 (doc/specification.rst)
[power]
macro_mw.fakeram_256x128 = 6.75
macro_mw.fakeram_256x64 = 3.375
