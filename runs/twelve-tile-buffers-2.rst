twelve-tile-buffers-2: the twelve-tile top's buffers, cause and recovery
========================================================================

This record closes the diagnosis of ``twelve-tile-buffers-1.rst``: why the
twelve-tile top (``crake_oce_12tile``) was placed with 14,940 buffer cells
against 8,533 in the sixteen-tile top, and what changed to recover them. The
runs are the work build of the commit that lands this record, with the
released tile and the released sixteen-tile layouts, and the sign-off
command's run with ``--record`` on the derivative. The release run of these
sources is ``release-1.5.rst``.

The cause
---------

The layout tool has cures of its own for nets that switching neighbours can
throw: its repairs sharpen and cut nets into blocks and wires that run over
hardened blocks, although no limit of the specification asks for it and
sign-off times without crosstalk. The tops turn these cures off from global
route on (``flow/crake_oce/route.tcl``, through the hook named in
``tools/README.rst``), because over the hardened tiles they once added about
33,000 buffers and overflowed global routing (``top-route-1.rst``). The
timing-driven placement (stage 8) and the repair before detailed placement
(stage 9) ran before that setting, so both ran with the cures on, in both
tops.

The probe of ``twelve-tile-buffers-1.rst`` (the repair for slew, load and
fanout on the stage-7 placement) was run again with the cures turned off
first:

==================================== ============= =============
Repair on stage 7                    Sixteen tiles Twelve tiles
==================================== ============= =============
cures on: buffers inserted           7,278         10,460
cures on: nets buffered              2,965         3,363
cures on: nets cut for length        2,984         3,383
cures off: buffers inserted          3,427         2,222
cures off: nets buffered             2,134         1,529
cures off: nets cut for length       none          none
==================================== ============= =============

With the cures off the twelve-tile top needs fewer buffers than the
sixteen-tile top, as its size says, and the repair cuts no net for length in
either top. The "long wires" of the first record, and the buffering of the
same net from 46 um in one top and not at 70 um in the other, were the
cures' cuts: they go by the wires that run into and over the SRAM banks and
the tiles, which is why unplacing all eight banks stopped them. Why they
cut so much more in the twelve-tile top than in the sixteen-tile top was not
traced further. In the placer's own log the first
repair pass added 1,382.6 um2 (+50.7%) in release 1.4 and 310.7 um2
(+11.4%) without the cures; the placer's total fell from +48.2% to +10.6%.
The tool's lines are excerpted in ``tools/README.rst``.

This buffering is not what the derivative's timing or electrical rules
need: without it the layout meets every limit (below).

The fix
-------

Two settings of the derivative alone; no file that the five released levels
read changed its behaviour.

1. ``flow/crake_oce_12tile/place_timing.tcl`` is the derivative's stage 8:
   the shared ``flow/place_timing.tcl`` with the cures turned off before the
   timing-driven placement. (From release 1.6 this is the shared script's
   setting ``NAME_PLACE_NOISE_CURES``, and the copy is gone;
   ``grade1200-buffers-1.rst``.) The setting is kept in the database, so stage 9
   and the clock tree stages follow it, as the later stages already did.
2. ``crake_oce_12tile_HOLD_COUPLING = 0`` in the derivative's rules has its
   ECO stage repair hold a second time with no coupling counted, as the
   crosstalk bound's hold at FF counts none. ``flow/eco.tcl`` reads it from
   ``FLOW_HOLD_COUPLING``; a level that does not set it runs no second hold
   repair, which is the released behaviour.

The second setting came from the first routed layout with the first alone.
That layout passed every check of the sign-off command, but the project's
crosstalk check failed: hold at FF with no coupling was -1.2 ps at the top,
on the west input ``in_valid`` into ``u_ingress.pin_valid``, whose bare
wire's early edge came 11.7 ps sooner without its neighbours' load (10.1 ps
in release 1.4, where the cures had buffered it). The crosstalk bound's
setup at the top was +18.5 ps there. The second hold repair found four ends
below zero (the worst -5.9 ps, an SRAM bank's write data) and added 425 hold
buffers with the hold margin's padding; the bound then gave +10.2 ps hold
and +69.7 ps setup at the top.

The five released levels were rebuilt in the same work build after both
changes (their ECO stages ran again, since ``flow/eco.tcl`` changed). Their
final DEFs are byte-equal to release 1.4's (SHA-256):

=================================== ==================
Final DEF                           SHA-256 (first 16)
=================================== ==================
``crake_tile``                      c833dde4887b45a1
``crake_oce`` (frozen top)          15c83372c035cc36
``crake_oce_eco``                   1524998c79277dfa
``crake_tile_1200``                 9a9708e8150f9818
``crake_oce_1200``                  70162db355a74461
=================================== ==================

Judged at placement and global route
------------------------------------

Stage figures of the derivative (the flow's own reports; placement with
ideal clocks):

=========================== ============== ==============
Figure                      Release 1.4    This run
=========================== ============== ==============
Placed cells, stage 9       32,274         21,623
Buffer cells, stage 9       14,940         1,830
Cell area, stage 9          4,661.0 um2    3,523.4 um2
Setup at SS, stage 9        +78.5 ps       -10.2 ps
Cells, global route         33,878         23,933
Cell area, global route     4,847.3 um2    3,760.6 um2
Setup at SS, global route   +102.0 ps      +67.8 ps
Hold at FF, global route    +7.7 ps        +8.5 ps
Congested edges, global     7              19
=========================== ============== ==============

The worst path at placement was a top chain's output port in functional
mode, ``u_ingress.pin_data[26]`` to ``scan_out[116]``, whose port buffer
drove a 255 ps slew; the repairs after the clock tree met it, and global
route kept +67.8 ps, so the layout was routed. The congested edges are those
of the global router's congestion report, which lists gcell edges whose
demand passes the capacity left after the routing reserve; the detailed
router ended with no violation in both layouts.

Before and after
----------------

Release 1.4's figures are its release run's; this run's are the sign-off
run with ``--record`` on this commit's work build, and the project's own
checks on the same layout (``make own-checks OWN_LEVEL=crake_oce_12tile``,
OWN CHECKS PASS).

============================================ ================== ==================
Figure                                       Release 1.4        This run
============================================ ================== ==================
Placed cells (sign-off)                      34,327             24,955
Buffer cells in the final layout (``BUF*``)  16,546             5,078
``cell_area_um2``                            4,871.94 um2       3,830.27 um2
Power at TT, workload                        196.84 mW          194.48 mW
of which the top's own cells                 19.43 mW           16.85 mW
of which tiles and SRAMs                     177.41 mW          177.63 mW
Energy of one test (12 a cycle at 937 ps)    15.37 pJ           15.19 pJ
Static IR drop, worst rail                   2.15% (15.07 mV)   2.15% (15.02 mV)
Setup at SS (sign-off)                       +128.9 ps          +114.6 ps
Hold at SS, at FF (sign-off)                 +31.5 ps, +10.4 ps +31.2 ps, +10.1 ps
Flat timing, setup SS and hold FF            +41.3 ps, +10.6 ps +41.3 ps, +10.7 ps
Skew across the hierarchy, SS and FF         35.6 ps, 29.7 ps   35.4 ps, 29.0 ps
Crosstalk bound, setup top and tile          +66.9 ps, +21.5 ps +69.7 ps, +21.5 ps
Crosstalk bound, hold FF top and tile        +10.1 ps, +11.1 ps +10.2 ps, +11.1 ps
Wire length of the top (routed)              717,880 um         674,259 um
Vias                                         431,377            374,639
Wire capacitance at SS                       115.4 pF           106.4 pF
Congested edges at global route              7                  19
Router violations                            0                  0
SLVT share, top and whole macro              1.1%, 13.1%        1.6%, 13.8%
Whole macro cells                            211,723            202,351
============================================ ================== ==================

The top's own cells draw 2.58 mW (13%) less, but the total falls only by
2.36 mW, because the tiles and SRAMs draw 91% of it. Their figure rose by
0.22 mW: each tile counts with the fixed 7.764 mW of its own run, so the
rise is in the SRAMs' Liberty power, and its cause was not looked into. The
IR drop stays at 2.15%, which suggests that the SRAMs and tiles set it; no
map of the drop was read. The top's own power is the sign-off total less the macros'
power; ``twelve-tile-power-1.rst`` gave 19.0 mW for release 1.4 by another
split, from the tiles' 7.764 mW each and the SRAMs' 84.0 mW.

By net class
------------

Repeaters (buffers and inverters the layout added) by the class of the net
they drive, from ``make LEVEL-buffers STAGE=S``; the sixteen-tile column
without cures is a scratch placement (below). In the released placements the
report put no net under "row broadcast into tiles", whose repeaters there
fall under the unnamed classes; why its tracing sorts them so was not looked
into.

======================================= ======== ======== ======== ======== ======== ========
Class                                   16 tiles 16 tiles 12 tiles 12 tiles 12 tiles 12 tiles
                                        stage 8  stage 8, stage 8  stage 8  final    final
                                                 no cures r1.4              r1.4
======================================= ======== ======== ======== ======== ======== ========
all                                     8,399    5,682    14,806   4,292    16,691   7,531
scan                                    1,073    640      2,027    533      2,205    1,335
SRAM pins                               976      207      2,219    220      3,137    985
row broadcast into tiles                0        1,160    0        368      29       681
tile results into the result repeater   280      141      789      152      863      309
result repeater into the egress         249      158      496      145      645      176
input ports                             4        2        14       2        684      562
output ports                            96       65       146      64       222      165
unnamed cells into tiles (other ->)     3,411    1,541    4,703    1,332    4,672    1,216
unnamed cells among themselves          1,221    761      1,905    620      1,376    540
repeater area, all classes (um2)        698.8    382.8    1,325.8  296.3    1,647.7  615.9
======================================= ======== ======== ======== ======== ======== ========

Against release 1.4 the recovery is largest on the SRAM pins (2,219 to 220
at placement), the tile pins and the scan nets, the nets that run into or
over the banks and tiles. The later stages add more than before (3,239
repeaters from stage 8 to the end, against 1,885), most on the SRAM pins
(765, where the second hold repair found the banks' write data short) and
the input ports (560, against 670 in release 1.4). Which stage added each
was not counted.

The sixteen-tile tops
---------------------

The same cause is in the sixteen-tile tops of both grades, which place with
the cures on. A scratch placement of the 1.067 GHz top (stage 7 of the
released build, the derivative's stage-8 script and the shared stage 9, in
a scratch folder; not routed, not in any release) gave at stage 9:

=========================== ================== ================
Figure                      Released placement Without cures
=========================== ================== ================
Placed cells                29,030             26,892
Buffer cells                8,533              2,866
Cell area                   4,556.7 um2        4,340.8 um2
Setup at SS (ideal clocks)  +36.1 ps           +64.5 ps
Hold at FF (ideal clocks)   -0.7 ps            +0.2 ps
=========================== ================== ================

So the cures cost the sixteen-tile top about 5,700 buffer cells and 216 um2
at placement, 4.7% of its placed cell area, and some setup margin; what they
cost once routed, and in power, was not measured. Recovering them would take
a new layout of each sixteen-tile top (the frozen top, with the ECO redone
on it, and the 1.2 GHz top), with the second hold repair where the
crosstalk bound needs it, new hand-off views and a new release of both
grades. Nothing was changed in them.

Goals
-----

The derivative's configuration (``signoff/crake_oce_12tile.toml``, not the
locked limits) now holds two goals: ``cell_area_um2`` at most 3,840
(3,830.27 rounded up by 0.26%) and ``power_mw`` at most 195.0 (194.48 by
0.27%), both under release 1.4's 4,871.94 um2 and 196.835 mW. The sign-off
run with ``--record`` passed them (goals, 4 of 4 items).

From the run's log
------------------

The sign-off command with ``--record`` on the derivative::

    PASS  ir           2 of 2 items passed, 496 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3830.3 wire_length_um=6.7426e+05 power_mw=194.48
      period_ns=0.937 setup_slack_ns=0.11461 hold_slack_ns=0.010066 ...
    SIGNOFF PASS crake_oce_12tile: 30 passed; not applicable: frozen, antenna, rebuilt, record

The crosstalk check of the first routed layout, with the placement fix
alone::

    crosstalk: func ff hold top 10.6 ps as extracted, -1.2 ps at the bound (-11.7)
    crosstalk: FAIL func coupling x0 ff hold, 1 ends of the top below zero
    CROSSTALK FAIL

and of this layout::

    crosstalk: func ss setup top 109.1 ps as extracted, 69.7 ps at the bound (-39.5)
    crosstalk: func ff hold top 10.7 ps as extracted, 10.2 ps at the bound (-0.5)
    OWN CHECKS PASS

Not run
-------

- The sixteen-tile tops were not routed without the cures.
- The routing congestion was read from the global router's report; its
  edges were not split into those that only cut into the reserve and those
  short of real tracks.
- The hold repair with no coupling was taken with the ECO stage's 6 ps hold
  margin; no smaller margin was tried.
