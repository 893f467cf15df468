crake-oce specification
=======================

crake-oce scores candidate ego trajectories against predicted obstacle boxes
for a driving planner. It is an ASAP7 hard macro with one clock, ``clk``, at
937 ps (1.067 GHz). The top level, ``crake_oce``, holds the ingress, ten
SRAMs, the crossbar, four row sequencers, four row repeaters and the egress.
The compute is sixteen placements of one hardened tile, ``crake_tile``, in
four rows of four. Each tile runs one separating-axis test per cycle, so the
engine runs 16 tests per cycle and each tile finishes one trajectory every
1,024 cycles.

Ports, packets and result words are given in the interface document.

Separating-axis test
--------------------

A test compares the ego box at one pose with one obstacle box. Every product
is exact. ``floor11(v)`` is ``v`` shifted right by 11 with truncation toward
minus infinity (an arithmetic shift). ``|v|`` is the absolute value. No
intermediate value wraps for any input.

Inputs:

* pose: ``px, py`` (20-bit signed), ``pc, ps`` (12-bit signed)
* ego half-extents from the configuration: ``L, W`` (11-bit unsigned)
* box: ``bx, by`` (20-bit signed), ``bc, bs`` (12-bit signed),
  ``bl, bw`` (11-bit unsigned), class ``k``, present bit
* inflation radius of the box's class: ``R = radius[k]`` (12-bit unsigned)

Steps:

#. Centre offset: ``dx = bx - px``, ``dy = by - py`` (21-bit signed).
#. Relative rotation: ``rc = floor11(pc*bc + ps*bs)``,
   ``rs = floor11(pc*bs - ps*bc)`` (14-bit signed, magnitudes up to 4,096).
#. Centre projections onto the four axes (ego x, ego y, box x, box y):

   * ``p0 = |floor11(dx*pc + dy*ps)|``
   * ``p1 = |floor11(dy*pc - dx*ps)|``
   * ``p2 = |floor11(dx*bc + dy*bs)|``
   * ``p3 = |floor11(dy*bc - dx*bs)|``

#. Radii, with ``ac = |rc|`` and ``as = |rs|``:

   * box on the ego axes: ``r0 = floor11(bl*ac + bw*as)``,
     ``r1 = floor11(bl*as + bw*ac)``
   * ego on the box axes: ``r2 = floor11(L*ac + W*as)``,
     ``r3 = floor11(L*as + W*ac)``

#. Gaps: ``g0 = p0 - L - r0``, ``g1 = p1 - W - r1``, ``g2 = p2 - bl - r2``,
   ``g3 = p3 - bw - r3``.
#. Margin ``m = max(g0, g1, g2, g3)``. The test is a collision when
   ``m <= 0``.
#. Shortfall ``f = R - m`` when ``m < R``, else no shortfall. A shortfall of
   4,096 or more saturates the cost. Otherwise ``f*f`` is added to the cost,
   and the sum saturates at 16,777,215.

A box that is not present is not tested: it adds no cost and no collision.
Note that a collision has a shortfall unless ``m`` and ``R`` are both 0, so a
deep collision saturates the cost.

Trajectory scoring
------------------

A trajectory starts with a cost of 0. For each step ``s`` from 0 to 15 every
present box of step ``s`` of its frame is tested against pose ``s``. When any
test of step ``s`` is a collision, the trajectory ends after step ``s``: its
result has the cost summed over steps 0 to ``s``, collided 1 and end step
``s``. Otherwise the result after step 15 has collided 0 and end step 15. The
cost sum does not depend on the order of the tests, because every addend is
non-negative and saturation is monotone.

Batches and ordering
--------------------

Trajectories are scored in batches of up to four, one trajectory to a tile of
a row. The ingress puts each trajectory into the open batch, lane 0 first. A
batch closes when it holds four trajectories, when a trajectory carries end
of batch, or when a configuration or object frame packet arrives. Every
trajectory of a batch uses the configuration that was current when its batch
opened, and the object frame that that configuration selects.

The engine holds the west stream (``in_ready`` low) in these cases:

* A configuration packet writes the configuration set that is not current,
  and that set then becomes current. Its payload word is held while any
  closed, reserved or running batch uses that set.
* An object frame packet's first box word is held while any closed,
  reserved or running batch uses the target frame. A batch uses its frame from
  the moment it closes until its last box has been read.
* A trajectory header that would open a new batch is held while all eight
  batch slots are in use. A batch slot is freed once every result of its batch
  has left the east port.
* The word after one that closes a batch (a configuration or frame header
  that closes the open batch, or the last word of a batch's last trajectory)
  is held for one cycle while the batch closes.
* The word after a trajectory word is held while sequencer reads of the pose
  buffers win over that word's write (see Memories).

Because of these holds, every result equals that of scoring the packets one
after another in arrival order: each trajectory against the configuration
that was current at its header and the frame contents written before it.

A batch that ends at its fourth trajectory or at end of batch counts as closed
once the last word of that trajectory has been written to the pose buffers.
With no word waiting ahead of it and no sequencer read in the way, that is two
edges after the west port takes the word: the batch is closed in the cycle
that begins at the second edge after the transfer. Rows reserve closed
batches in the order in which they closed. Which row takes a batch is free.
The east port picks one result at a time, round-robin over the tiles in the
order of their index ``4g + c`` (row ``g``, lane ``c``), starting after the
last tile picked, so a waiting result leaves within one pass over the tiles
that hold results. The results of one tile leave in the order of its
batches.

Tile interface
--------------

Every tile of a row sees the same box bus and load bus, driven by the row
repeater. Each tile has its own ``load_valid``.

=================== === =============== ======================================================
Port                Dir Width           Use
=================== === =============== ======================================================
``clk``             in  1               clock
``rst_n``           in  1               registered reset from the top, active low
``scan_en``         in  1               scan shift enable
``scan_in``         in  ``TILE_CHAINS`` scan chain inputs
``scan_out``        out ``TILE_CHAINS`` scan chain outputs
``box_valid``       in  1               a box is on the bus
``box_first``       in  1               first box of a step
``box_last``        in  1               last box of a step
``box_step``        in  4               step of the box
``box_pose_set``    in  1               pose set that the test uses
``box_config_set``  in  1               configuration set that the test uses
``box_data``        in  90              box, in the box word's bit order (bits 89:0)
``load_valid``      in  1               a load word for this tile
``load_kind``       in  2               0 pose, 1 configuration word A, 2 configuration word B
``load_set``        in  1               destination pose or configuration set
``load_data``       in  64              load word
``result_valid``    out 1               one-cycle pulse, a trajectory has ended
``result_cost``     out 24              its cost
``result_collided`` out 1               its collided flag
``result_step``     out 4               its end step
=================== === =============== ======================================================

The box bus is 99 bits wide. The sequencer alone chooses the sets: a step's
tests carry the pose set that holds that step's pose, and a batch's tests
carry the configuration set that holds that batch's configuration.

================ ======= =====================================================
Load kind        Bits    Field
================ ======= =====================================================
0, pose          63:0    x, y, cosine, sine, as in a trajectory word's pose
1, word A        10:0    ego half-length
1, word A        21:11   ego half-width
1, word A        57:22   inflation radii of classes 0 to 2, 12 bits each
2, word B        59:0    inflation radii of classes 3 to 7, 12 bits each
2, word B        60      lane active: the batch has a trajectory in this lane
================ ======= =====================================================

A tile starts a trajectory at a box with ``box_first`` set and ``box_step``
0. The lane-active bit of that box's configuration set decides whether the
tile scores the batch. At the last box of step ``s`` the tile ends the
trajectory when a test of step ``s`` collided or when ``s`` is 15, and pulses
``result_valid`` for one cycle with the result. After that it ignores boxes
until the next trajectory starts. A tile whose lane is not active gives no
result.

A set must not be written while a test in flight uses it. The sequencer
writes a pose set only after the last test that selected it has passed stage
T8, and a configuration set likewise, and before the first box that selects
it.

Units
-----

================================ ====== =========================================================
Unit                             Level  Contents
================================ ====== =========================================================
``crake_ingress``                top    input skid buffer, packet parser, configuration sets,
                                        batch slots and closed-batch queue, holds
``crake_object_store``           top    eight ``crake_sram_256x128`` wrappers, bank address muxes
``crake_pose_store``             top    two ``crake_sram_256x64`` wrappers, read arbiter
``crake_crossbar``               top    bank rotation, frame select, one box register per row
``crake_row_sequencer`` (4)      top    batch reservation, step and object walk, pose and
                                        configuration loads, set selection
``crake_row_repeater`` (4)       top    one register stage for the row's box and load buses,
                                        one copy for each side of the central channel
``crake_result_repeater`` (4)    top    one register stage for the row's results
``crake_egress``                 top    two result slots per tile, ID copy and lookup,
                                        round-robin arbiter, output skid buffer
``crake_reset_pipe``             both   registered reset distribution
``crake_clock_gate``             both   wrapper around the ASAP7 integrated clock gate
``crake_tile`` (16)              tile   pose and configuration sets, separating-axis datapath,
                                        cost accumulator
================================ ====== =========================================================

Memories
--------

=================== ===== ================================================================
Memory              Count Organization
=================== ===== ================================================================
``fakeram_256x128`` 8     object banks; frame ``f`` uses banks ``4f`` to ``4f+3``; box
                          ``(s, o)`` in bank ``4f + (o mod 4)`` at address ``16s + o/4``
``fakeram_256x64``  2     pose buffers; buffer 0 holds even steps, buffer 1 odd steps;
                          pose of step ``s``, lane ``l``, batch slot ``b`` at address
                          ``32b + 8l + s/2``
=================== ===== ================================================================

The SRAM timing models are typical-only views, so every timing figure that
involves an SRAM pin is an estimate. For simulation the project uses its own
models of both memories with a plain write, because the kit's behavioural
models OR each write into the old word.

Row ``g`` reads bank ``4f + ((g + c) mod 4)`` of its frame ``f`` in global
cycle ``c``, so two rows never meet on one bank, whatever their frames. In the
``j``-th cycle of a step a row reads address ``16s + j/4`` of the bank that the
rotation gives it, which visits every object once a step whatever the phase at
which the step starts. The ingress writes only a frame that no closed,
reserved or running batch reads, so a bank is never read and written in one
cycle.

A trajectory word writes both pose buffers in the same cycle. Sequencer reads
of the pose buffers have priority over ingress writes. A write that loses
waits, and the west word after the trajectory word is held while it waits. A
row asks again at least four cycles after a grant and reads at most four
poses in a load job, so reads can win in consecutive cycles for at most 16
cycles with four row groups, and for at most 3 with three. The pending write
register takes the next trajectory word in the cycle in which its own word is
written, so with no read in the way the trajectory words of a packet are
taken one a cycle.

Pipeline and latency
--------------------

==== ====================================== ==============================
Edge Register                               Place
==== ====================================== ==============================
0    sequencer bank address                 band, beside the banks
1    SRAM address latch                     band
2    crossbar box register, one per row     band centre
3    row repeater                           central channel, at the row
4    tile T0                                tile, at its pin edge
5-15 tile T1 to T11 (T11 accumulates)       tile
16   tile result register                   tile
17   result repeater, one per row           central channel, at the row
18   egress result slot                     band, east
19   arbiter and ID lookup                  band, east
20   output register (``out_valid``)        band, at the east pins
==== ====================================== ==============================

The bound from the object-store address register to the accumulator update
is 17 cycles. The design uses 15. The bound from the final accumulator update
to ``out_valid`` is 5 cycles without contention. The design uses all 5: the
spare cycle holds the result repeater, because the first placement of the top
showed tile results reaching the egress about 470 ps after leaving the tile.

The row repeater keeps two copies of its box and load registers, one for the
two tiles west of the central channel and one for the two east of it. The
first placement of the top showed the single copy reaching the outer tiles
about 560 ps after the clock, against the tile's input budget of 300 ps.

======= ============================================================================
Stage   Work
======= ============================================================================
T0      input register: box, present, step, first and last of step, set selects
T1      centre offset ``dx``, ``dy``; relative rotation products, partial
T2      relative cosine and sine; the eight centre projection products, partial
T3      projection sums, floor shift, absolute values
T4      the eight radius products, partial
T5      radius sums, floor shift
T6      four gaps
T7      margin, the largest gap; collision when at or below zero
T8      shortfall, radius of the class minus the margin; saturation when 4,096 or more
T9-T10  square of the shortfall
T11     saturating 24-bit cost accumulate and collision record
======= ============================================================================

Each tile holds two pose sets, used by alternate steps, and two configuration
sets, used by alternate batches. A load word leaves the sequencer's load
register, passes the row repeater and the tile's load register, and is written
into its set three edges after it left the sequencer. A tile reads its sets only
between T0 and T8. The sequencer therefore sends a load word at least 10
cycles after the address of the last box that uses the old contents, and no
later than one cycle after the address of the first box that uses the new
contents.

A row reserves its next closed batch at the second box of step 15 of its
running batch, or as soon as all four lanes have ended (an empty lane counts
as ended). It reserves only when every result of the batch before the running
one has left the east port. It then loads that batch's configuration and
step-0 poses into the free sets, and its first box follows the last box of
step 15 with no gap. With two result slots per tile, a result always finds a
free slot, even while ``out_ready`` is held low.

Turnover after an early end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last lane of a row's batch ends in a step ``S`` before step 15, the
row's next batch starts ``G`` cycles after the address of the last box of step
``S``, as follows, where ``n`` is the number of trajectories of the next
batch. The figures hold when that batch is already closed when the row asks
for it, and the rule on the results of the batch before does not hold the
reservation. Cycles are counted between the cycles in which the registers
concerned are high (here the sequencer's box address register).

=============== ================================ ====================
Last end step   ``G``                            ``n`` = 4, 3, 2, 1
=============== ================================ ====================
``S`` <= 13     32 + 3n, plus 1 when n < 4       44, 42, 39, 36
``S`` = 14      13 + 3n, plus 1 when n < 4,      25, 23, 21, 21
                and at least 21
``S`` = 15      1                                1, 1, 1, 1
=============== ================================ ====================

The figures follow from the sequencer's schedule. The last lane's result
reaches the sequencer 17 cycles after the address of its last box (edge 17 of
the pipeline), is registered and recorded as the lane's end in the next two
cycles, and the walk stops in the cycle after that, 19 cycles after the box.
Until then the row walks on into step ``S`` + 1, and these boxes are ignored
by the tiles. A row whose running batch has stopped asks for the next batch
in the cycle after the stop, 21 cycles after the box, and the ingress grants
it one cycle later. From the grant, the loads take ``10 + 3n`` cycles, plus 1
when a lane is empty: configuration word A, word B for the active lanes, word
B for the empty lanes when there are any, one pose read of four cycles for
each trajectory and one cycle for each empty lane, and the start of the walk.
At ``S`` = 14 the walk reaches step 15 before the last lane's result arrives,
so the row asks for the next batch at the second box of step 15, 2 cycles
after the box, and the loads run while the walk goes on. A batch then starts
no earlier than the cycle after the walk stops, which gives the floor of 21.

When the rule on the results of the batch before holds the reservation, the
row asks for the next batch 4 cycles after the last of those results leaves
the east port (the cycle in which ``out_valid`` and ``out_ready`` are both
high), and the first box follows ``11 + 3n`` cycles after the request, plus 1
when a lane is empty, or the figure above if that is later. The waits below
add to it in the same way.

Other rows can delay the turnover. The ingress grants one batch a cycle,
lowest row first, and each pose buffer serves one read a cycle, round-robin
between the rows that ask for it. Because a row asks again at least four
cycles after a grant, a request waits at most ``TILE_ROWS`` - 1 cycles. Each
cycle of waiting delays the first box by at most one cycle. From step ``S`` + 1
to its first box a row makes one batch request and ``n`` pose reads for the
next batch, and at ``S`` <= 13 up to four pose reads for step ``S`` + 2 that
the walk into step ``S`` + 1 starts, which the loads wait for. The first box
therefore comes no earlier than ``G`` and at most ``(TILE_ROWS - 1) (n + 5)``
cycles after it at ``S`` <= 13, or ``(TILE_ROWS - 1) (n + 1)`` cycles after
it at ``S`` = 14. At ``S`` = 15 the loads run during step 15 and finish well
before its last box, so the waits do not change the figure.

Clocks, reset and modes
-----------------------

====== =============== ==============================================
Mode   ``clk`` period  ``scan_en``
====== =============== ==============================================
func   937 ps          held at 0 by case analysis
shift  10 ns           timed as an input, 4.0 ns on each side
====== =============== ==============================================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV
on cells and nets. Setup is met at SS (0.63 V, 100 C), hold at SS and FF.

``rst_n`` is sampled by one register at the west pins. From there a reset
pipeline of four registers feeds the top's logic, and a pipeline of two
registers in the top and two in each tile feeds the tiles' logic, so every
flop of both levels enters and leaves reset on the same edge, five edges after
the pin. Valid bits, counters, pointers and state machines have a synchronous
reset. Datapath registers, the configuration sets and the memories have none.
The ``in_ready`` and ``out_valid`` registers are reset straight from the first
reset register, so no port accepts or offers a transfer while the logic
behind it is in reset. The interface gives the edges (Reset).

``rst_n`` must be held low for at least 4 cycles. Every register of both levels
is then in reset together for at least 4 edges, which covers the tile clock
gate, whose enable reaches the gated stages through its latch in the cycle of
the reset, and every valid bit, counter and handshake, each of which a single
edge in reset clears.

After a reset the configuration is undefined until the next configuration
packet, batches in flight are lost with their results, and a frame whose
packet the reset cut short is undefined. The sampler abandons its packet when
the engine is reset, and its next word is a header.

Each tile has one clock gate on T1 to T11. Its enable is the OR of the valid
bits of T0 to T11 and the tile's registered reset, so a box in T11 always
gets the edge that moves it on, and reset always reaches the gated stages. T0,
the load registers, the pose and configuration sets and the result register
are clocked without the gate, with load enables, so an idle tile still takes
its next batch's loads and first box. The gate's test enable is ``scan_en``.

Every flop is a scan flop. Each scan chain holds at most 300 flops. Each tile
has ``TILE_CHAINS`` chains, and each tile chain runs between its own pair of
top-level ports. The top has ``TOP_CHAINS`` chains of its own.

In the ECO top of release 1.2 the SRAMs are held off while ``scan_en`` is
high. Each SRAM wrapper (``crake_sram_256x128``, ``crake_sram_256x64``) takes
``scan_en`` from the top and passes ``ce & ~scan_en`` and ``we & ~scan_en``
to its macro. At every rising edge of ``clk`` with ``scan_en`` high, all ten
macros therefore see ``ce_in`` and ``we_in`` low, and keep their words. The
read data holds the last word read and is meaningless while shifting. With
``scan_en`` low the macros see the functional enables, one AND gate later.
A capture cycle is an edge with ``scan_en`` low between two shifts, and it is
functional: the enables that the loaded flops produce may read or write any
SRAM. The SRAM contents are kept across a shift but not across a capture.
Release 1.1 has no such guard, and a shift there can read and write every
SRAM.


Sizes and tile count
--------------------

The first synthesis of each level, at SS with LVT and SLVT cells, gave these
counts (the synthesis tool of tools/README.rst, before scan, clock tree and repair):

=========== ====== ====== ===================================================
Level       Cells  Flops  Note
=========== ====== ====== ===================================================
crake_tile  12,411 1,830  21 multipliers, 12 stages, sets and load registers
crake_oce   19,514 5,673  tile as a black box; the egress holds 40% of it
=========== ====== ====== ===================================================

Sixteen tiles give about 218,000 cells in all, and twelve about 168,000. The
requirements estimated 26,000 cells a tile and 430,000 in all, and sixteen
tiles come nearest, so ``TILE_ROWS`` is 4, its largest value. The planned size
is corrected to what synthesis gives at that value: about 12,400 cells a tile
and 20,000 in the top, and about 260,000 placed in all once scan, the clock
tree and repair are in. No logic is added to reach the earlier estimate. Only
valid bits, counters, pointers and state machines carry a reset, which keeps
the tile's reset logic to a few dozen flops (review finding R12).

After the result repeaters and the second row-repeater copy were added, the
top holds 6,829 flops, which fill ``TOP_CHAINS`` = 24 chains of at most 285
flops. Each tile's 1,830 flops fill ``TILE_CHAINS`` = 8 chains of at most 229.

Floorplan
---------

======================== ===================================================
Item                     Size
======================== ===================================================
tile                     88.02 x 41.58 um (2.12:1), 60.5% utilization placed
block                    421.2 x 280.8 um (1.50:1)
band                     97.2 um high, between the second and third tile rows
central channel          24.95 um
plain tile channels      9.99 um between columns, 6.47 um between rows
======================== ===================================================

The tile is sized from its placed cell area. Synthesis gives about 1,820 um2
of cells, and scan flops, taps and repair bring it to about 2,090 um2, so a
core of 86.4 x 40.5 um (3,500 um2) holds it at 60%. All tile pins are on its
west edge. The two tiles west of the central channel are mirrored (MY), so
every tile's pin edge faces the channel. Inside the tile the pipeline
registers stand in one column group a stage, with bit rows in bit order, and
data flows away from the pin edge. The gap before each group follows the area
of the logic that feeds it, with a floor of 6% of the logic total, and the
tile is placed at a density of 0.60, its placed utilization, so the logic
fills the core's width up to the east edge.

The band holds, from west to east, the ingress at the west pins, the two pose
buffers, the object banks in four facing pairs (frame 0 bank ``b`` mirrored
against frame 1 bank ``b``, with their pins facing a 20 um channel that holds
the bank's address and read-data logic) and the egress at the east pins. The
block is as wide as the four tile columns with their channels, and is then
widened to 3:2. Rows are removed outside the band and the central channel,
and around every macro within a 2 um halo, so the top's logic stays in the
band and the channel. The top's rows and grid stop one row (0.27 um) inside
the south and north edges, so nothing stands outside the outline. The 32
registers of the ingress's trajectory-ID copy are kept in a region beside the
ingress, so that the wire to the egress's own copy runs between two
registers.

The row broadcasts and result returns run 100 to 300 um side by side on M6
and M7 over the tiles. They route with twice the spacing on M6 and M7, as
does every other top net whose pins span 60 um or more, and the top's repairs
after global route keep 20 ps of setup in hand. With every coupling counted
twice, the top's worst path then keeps about 67 ps (the crosstalk estimate of
the verification plan).

Power
-----

=========== ================= =============================== ===============
Level       Signal layers     Supply                          Static IR share
=========== ================= =============================== ===============
crake_tile  M1 to M5          M1 and M2 rails, M5 straps/pins 0.8%
crake_oce   M1 to M7          rails, M5 to M7 straps, M8/M9   2.2%
                              mesh
=========== ================= =============================== ===============

The two shares add to the 3% budget, because a tile's own drop comes on top
of the top level's drop at its supply pins. The top is fed at 40 bump sites on
the M9 straps at a 50 um pitch, alternating VDD and VSS. For IR analysis each
object bank draws 6 mW and each pose buffer 3 mW at 1.067 GHz, and 6.75 mW and
3.375 mW at 1.2 GHz, since their power scales with the access rate.

Vt mix
------

Cells are LVT, with SLVT only where synthesis or repair needs it, up to 28% of
cells. Following the energy-delay balance of "Power Performance Tradeoffs in
Design for SoCs" (Zyuban and Strenski, section I, hardware intensity), SLVT
goes to the cells on the paths with the least slack rather than to whole
stages, and repair keeps each cell's threshold voltage. The first placement
gave 14.5% SLVT in the tile and 0.2% in the top.

The 1.2 GHz speed grade
-----------------------

A second grade of the block runs synchronous with a 9,600 MT/s memory fabric,
at that rate divided by eight: 1.2 GHz, or 833 ps. It is a drop-in
replacement for the 1.067 GHz grade. Its function is release 1.2's, with the
SRAM scan-shift guard, and it keeps the outline, the tile's outline and
placements, the pins with their names, layers, shapes and places, the scan
chains' ports and the cell names ``crake_oce`` and ``crake_tile``, so the
SoC's floorplan and netlist stay the same. Its levels are ``crake_tile_1200``
and ``crake_oce_1200``, built with ``make GRADE=1200`` into ``build/1200/``.

================================= ========================= =========================
Item                              1.067 GHz grade           1.2 GHz grade
================================= ========================= =========================
``clk`` period in ``func``        937 ps                    833 ps
``clk`` period in ``shift``       10 ns                     10 ns
West and east stream budgets      375 ps, 470 ps            375 ps, 470 ps
Scan port budget in ``func``      374.8 ps                  333.2 ps
Tile port budgets                 300 ps in, 420 ps out     300 ps in, 420 ps out
Object bank power for IR analysis 6 mW                      6.75 mW
Pose buffer power for IR analysis 3 mW                      3.375 mW
RTL                               ``rtl/``, guard as an ECO copy with the guard
Constraints                       ``crake_*_func.sdc``      ``crake_*_1200_func.sdc``
================================= ========================= =========================

Every other target is the same in both grades: the uncertainties, OCV,
corners, skew, latency, scan, Vt mix, IR shares, outline, channels, layers and
bit-slice placement. The stream budgets are the neighbours' own delays and do
not scale with the grade. The tile's port budgets are wire, repeater and skew
figures of the top's floorplan, which the grade keeps. At 833 ps they leave
505 ps from a tile input to its first register and 385 ps from a result
register to the tile's pins, and both are a register and a wire. An SRAM's
power scales with its access rate, one access a cycle at full rate, so the
IR analysis takes the 1.067 GHz figures times 1.125, the ratio of the
periods (937 ps to 833 ps). The logic's power in that analysis comes from the
workload's activity at 833 ps.

The grade reads a copy of the RTL in ``build/1200/rtl/``: ``rtl/`` with the
guard and write-ready patches of ``eco/``, then the grade's own patches in
``grade/``, in the order of their names. Its top is laid out from a second
copy without the write-ready patch, and a stage on the routed database makes
that mend (``runs/eco-3.rst``), as on the ECO top. A patch was chosen over parameters because the released
levels read ``rtl/`` as committed, and the top's design instantiates the tile
without a parameter override. A patch leaves every file that the released
grade reads unchanged, so its netlists and layouts cannot move. The trial at
833 ps (``runs/grade1200-trial-1.rst``) needed no RTL change, and ``grade/``
holds no patch. The grade's RTL is therefore exactly the released ECO top's.

Synthesis, placement and repair run with the released scripts and settings
at the tighter clock. Synthesis takes the speed from SLVT cells and larger
drives. At placement every class of path kept positive slack: 29 ps in the
tile (T1 sine into the T2 projection) and 22 ps in the top (a pose buffer's
read address into its SRAM). The top's figure is an estimate, because the
SRAMs have typical-only views. No stage was pipelined, so both latency bounds
keep their two and zero spare cycles (15 of 17, 5 of 5). If an SRAM view at
SS takes that margin, the pose buffer's address path is the first to get a
register. The row repeaters keep 150 ps and the SRAM read with the bank
rotation 267 ps, so both keep their register counts. The tile's SLVT share
rose from 14.5% to 18.8% at placement, against the 28% limit. Throughput
stays at 1,024 cycles a trajectory a tile, which is 853 ns at 833 ps.

The layout reads the clocks file with ``scan_en`` free, as in the released
grade, so that the shift paths get hold repair. It therefore also times
``scan_en`` at 833 ps, against the 333.2 ps port budget, and the repairs
serve those paths beside the functional ones. Sign-off holds ``scan_en`` at 0
in functional mode and times it as an input at 10 ns in shift mode, on its
paths to the scan flops, the tiles' clock gates and the SRAM guards.

The row broadcasts lose most to coupling. At the trial's routed top, the
load bus of the northern row into its outer west tile kept 108 ps as
extracted and lost 150 ps with every coupling counted twice, because weak
drivers (an INVx1 and BUFx2 repeaters) drive 14 to 22 fF of wire. The
grade's ECO stage therefore repairs the functional paths a second time with
``scan_en`` held at 0 and every coupling counted 2.5 times, and then hold
with the couplings as extracted (``crake_oce_SETUP_COUPLING``). The estimate
counts them twice, and the extra half covers the changes to the couplings
when the repaired nets are routed again. The released grade repairs as
extracted.

Both grades are held to the same checks: the sign-off command with the
locked limits and the locked testbench of release 1.2, run unchanged, and
the own checks of the verification plan, with the SRAM shift check and the
SRAM guard proof. The 1.2 GHz top also has a drop-in check, which compares
its abstract with release 1.2's committed one, pin by pin, for the size and
each pin's name, direction, use, layers and shapes.

Hold at FF keeps the released margin: the repairs hold 6 ps, and the tile's
sign-off hold at the trial's routed database was 8.9 ps at FF. Flat timing
read hold inside a tile 4 to 6 ps worse than the tile alone in the released
grade's closure, so the own flat timing check decides whether the tile's
hold margin must rise. More SLVT cells shorten the fast corner's data paths
and clock-to-output together, so the hold repairs may add buffers, which
the cell ceilings (52,000 and 32,000) leave room for.

The twelve-tile derivative
--------------------------

The twelve-tile engine serves a planning SoC with a lower trajectory rate in
a smaller outline. It is the released engine with three row groups of four
tiles (``TILE_ROWS`` = 3) under a top of its own, ``crake_oce_12tile``, at
1.067 GHz. Its function is release 1.2's with the SRAM scan-shift guard, as
the 1.2 GHz grade reads it, and every trajectory's result is the same as in
the sixteen-tile engine. It runs twelve tests a cycle, and each tile still
finishes one trajectory every 1,024 cycles. The macro has its own cell name,
so an integrator's library can hold both engines of the 1.067 GHz grade. The
engines share the cells of the released tile and the kit, which are the same
layouts in both. The 1.2 GHz grade's tile is another layout under the same
name ``crake_tile``, as its top is under ``crake_oce``, so the derivative
does not go into one library with the 1.2 GHz grade.

================================= ========================= =========================
Item                              Sixteen tiles             Twelve tiles
================================= ========================= =========================
Cell name                         ``crake_oce``             ``crake_oce_12tile``
Tile rows                         4, two each side of band  3, two north, one south
Tests a cycle                     16                        12
Outline                           421.2 x 280.8 um (1.50:1) 396.576 x 233.28 um (1.70:1)
Area                              118,273 um2               92,513 um2
Channels between tile columns     9.99 um                   7.61 um
Channels between tile rows        6.47 um                   6.47 um
Tile chains                       128                       96
Top chains                        24 of at most 285 flops   24 of at most 239 flops
Bump sites                        40                        28
Cell ceiling of the top           32,000                    26,000
================================= ========================= =========================

The tile is the released ``crake_tile``, hardened once. The derivative reads
its views and GDS from the ``crake_tile`` level and has no tile level of its
own. Every target other than the outline and the top's cell ceiling is that
of the sixteen-tile block: the clock, uncertainties, OCV, corners, stream
budgets, skew, both latency bounds, scan, Vt mix, layers and the IR shares.

RTL
~~~

The derivative reads a copy of the RTL in ``build/crake_oce_12tile/rtl/``:
``rtl/`` with the guard patch of ``eco/``, then
``derivative/crake_oce_12tile.patch``, which names the top module
``crake_oce_12tile`` and sets the default of ``TILE_ROWS`` to 3. A patch was
chosen for the same reasons as in the 1.2 GHz grade. The released levels read
``rtl/`` unchanged, so their netlists cannot move, and the top stands in its
design without a parameter override. The units already take the row count as
a parameter. With three rows the crossbar still rotates over the four banks
of a frame, so each cycle at most three of the four banks are read and every
row meets every bank in turn. The bank that no row is given in a cycle is
enabled only if the ingress writes it. The pose buffers' round-robin turn
wraps at three rows, and the egress's arbiter masks twelve tiles, so no
pointer has a value without a requester. Synthesis of the top gave 17,341
cells and 5,736 flops, against 20,539 and 6,829 for the sixteen-tile top.

Floorplan
~~~~~~~~~

The outline follows from the same rules as the sixteen-tile block, with the
tile row count taken from the netlist by the layout scripts. The height is
two edge margins, three tile rows, one row channel and the band:
2 x 2.16 + 3 x 41.58 + 6.48 + 97.2 = 232.74 um, rounded to 233.28 um on the
2.16 um grid. The width is the larger of the four tile columns with their
channels (394.4 um) and the band's run from the ingress over the pose
buffers and bank pairs to the egress (396.2 um), rounded up to 396.576 um on
the site grid. The band's run sets the width, so the plain channels between
tile columns take the spare 2.2 um and are 7.61 um, within the 10 um limit.
In the sixteen-tile block the widening to 3:2 gave them 9.99 um.

The derivative is 1.70:1. A 3:2 outline under the ceiling of 98,500 um2
would be at most 384.4 um wide, less than the band's run, and at this width
3:2 needs 265.68 um of height and 105,362 um2. The tallest outline under the
ceiling at this width is 246.24 um (1.61:1, 97,653 um2), and its extra
12.96 um would hold no cell, so the derivative keeps the height that its
rows and band need. The rows snap to the M4 track grid, so the band is
97.76 um high between the tiles' edges. Its 92,513 um2 is 78% of the
sixteen-tile block's.

The third row goes south of the band, and rows 0 and 1 stay north of it as
in the sixteen-tile block. Row 2 then abuts the band, and the farthest row
(row 0) stands about as far from the band's centre as rows 0 and 3 of the
sixteen-tile block (117.7 um against 117.45 um). The row broadcasts, load buses and result returns
therefore keep their lengths and their repeater and result-repeater
registers, and the latency stays at 15 of 17 cycles to the accumulator and
5 of 5 to the east port. The band, 97.76 um high after the rounding, holds
the same macros in the same order, and its logic fills 15.8% of the band
outside the SRAMs at placement.

The west and east stream pins are centred on the band, as before. Each
row's tile chains leave on the nearer of the north and south edges beside
the tile's pin edge, so rows 0 and 1 use the north edge and row 2 the south
edge. The top's 24 chains start and end at the west ends of the north and
south edges. The ports are the sixteen-tile block's with 120 scan bits in
place of 152: ``scan_in[8T+k]`` and ``scan_out[8T+k]`` are chain ``k`` of
tile ``T`` = 4g + c (row ``g``, column ``c``), and bits 96 to 119 are the
top's own chains. The power grid keeps its layers, widths and pitches. The
top is fed at 28 bump sites, a centred 7 x 4 array at a 50 um pitch on the
M9 straps, alternating VDD and VSS in both directions (14 of each), which
``flow/crake_oce/report.tcl`` writes from the placed top.

Verification
~~~~~~~~~~~~

The top-level testbench takes the number of row groups, and at four it runs
exactly as before. The derivative's design runs the same twelve tests at
three row groups against the same expected results, matched by trajectory
ID, and the workload's run measures the cycles a trajectory a tile. The
level ``crake_oce_12tile`` has its own locked limits (the outline and cell
ceilings above, every other target the sixteen-tile top's) and sign-off
configuration, and every own check of the verification plan runs on its
top. A library merge check reads the derivative's and the released top's
GDS, abstract, Liberty and netlists and fails on any name that both use for
different contents. CI runs the derivative's sources through sign-off and
its top through placement with the early checks.

Trial
~~~~~

The first placement (``runs/twelve-tile-trial-1.rst``) kept +78.5 ps of
setup at SS, against +36.1 ps for the sixteen-tile top, and every class of
path between units kept more than 120 ps. The result arbiter over twelve
tiles kept 124 ps (47 ps over sixteen), the SRAM read with the bank rotation
333 ps, the row repeaters 183 ps into the tiles and the pose buffer read
385 ps. No stage needs a register more or fewer than in the sixteen-tile
top.

The first routed derivative met every target, but its crosstalk bound kept
only 6.6 ps, on the northern row's box bus into its outer west tile. Its ECO
stage therefore repairs the functional paths a second time with every
coupling counted 2.5 times, as the 1.2 GHz grade's does
(``crake_oce_12tile_SETUP_COUPLING``), which took the bound to 66.9 ps
(``runs/twelve-tile-route-1.rst``).

Release 1.4's derivative top held 14,940 placed buffers against 8,533 in the
sixteen-tile top. Their cause was the layout tool's crosstalk cures, which
the tops turn off from global route on but which were still on in the
timing-driven placement and the repair before detailed placement, where
they cut the nets into and over the SRAM banks and tiles. The derivative's
top now turns them off before its timing-driven placement, and its ECO
stage repairs hold a second time with no coupling counted
(``crake_oce_12tile_HOLD_COUPLING``), as the crosstalk bound's hold at FF
reads it. That took the top to 24,955 placed cells, 3,830.3 um2 and
194.5 mW at TT, with setup at +114.6 ps and the bound at +69.7 ps setup and
+10.2 ps hold (``runs/twelve-tile-buffers-2.rst``). The sixteen-tile tops
keep their released placement.

RTL freeze
----------

The RTL is frozen at commit ``5b7c7d9``, after the first placement of the top
led to the result repeaters and the second row-repeater copy. Every later
RTL change needs a reason from a report, a review or a failing test, named in
its commit. Coverage of the bench at freeze is 100% of lines and branches.
