grade1200-buffers-1: the 1.2 GHz top placed without the crosstalk cures
======================================================================

The 1.2 GHz grade's top (``crake_oce_1200``) placed with the layout tool's
crosstalk cures on, the cause that ``twelve-tile-buffers-2.rst`` found in the
twelve-tile top: the top turns them off from global route on, but the
timing-driven placement (stage 8) and the repair before detailed placement
(stage 9) ran with them. This record gives the grade's top the same fix and
its result. The runs are the work build of the commit that lands this
record; the release run of these sources is ``release-1.6.rst``. The grade's
tile, the 1.067 GHz tops and the derivative were not laid out anew.

The setting
-----------

``flow/place_timing.tcl``, the stage-8 script that every level shares, turns
the cures off before the timing-driven placement when the level sets
``NAME_PLACE_NOISE_CURES = 0``; unset, they stay on, which is the released
behaviour. The derivative sets it, and its own copy of the script went. The
grade's top sets it (``crake_oce_PLACE_NOISE_CURES``, only with
``GRADE=1200``). The setting is kept in the database, so stage 9 and the
clock tree stages follow it.

After the change the tile, the frozen top, the ECO top and the derivative
were rebuilt in the same work build; the derivative's stages all ran again,
since its command line changed. Their final DEFs are byte-equal to release
1.5's, as is the grade's tile after the ECO change below:

=================================== ==================
Final DEF                           SHA-256 (first 16)
=================================== ==================
``crake_tile``                      c833dde4887b45a1
``crake_oce`` (frozen top)          15c83372c035cc36
``crake_oce_eco``                   1524998c79277dfa
``crake_oce_12tile``                ad39a1b2bccefe40
``crake_tile_1200``                 9a9708e8150f9818
=================================== ==================

The grade's tile
----------------

The grade's tile was placed in a scratch folder with the cures off (stages 9
and 10 from its stage-8 checkpoint). Its detailed placement's DEF came out
byte-equal to the released one (SHA-256 e0e6ee84abad2d5e...), and the placed
report gave the same figures: 14,656 cells, 2,171.9 um2, +29.3 ps of setup
and +0.5 ps of hold at FF with ideal clocks. The cures change nothing in the
tile, whose nets are short and run over no macro, so there is no share of
its cell area to recover. The tile stays as released and its configuration
gets no goal.

Judged at placement and global route
------------------------------------

Stage figures of the grade's top (the flow's own reports; placement with
ideal clocks). Release 1.5's placement figures come from the placed report
run on release 1.5's stage-9 database in a scratch folder.

=========================== ============== ==============
Figure                      Release 1.5    This run
=========================== ============== ==============
Placed cells, stage 9       29,310         27,152
Cell area, stage 9          4,575.0 um2    4,335.5 um2
Setup at SS, stage 9        +22.3 ps       +10.8 ps
Hold at FF, stage 9         +1.1 ps        +0.8 ps
Setup at SS, clock tree     -76.9 ps       -43.3 ps
Setup TNS, clock tree       -10,342.5 ps   -254.2 ps
Cells, global route         32,327         29,724
Cell area, global route     4,918.8 um2    4,597.3 um2
Setup at SS, global route   -18.7 ps       +59.9 ps
Setup TNS, global route     -2,936.1 ps    0
Hold at FF, global route    +7.9 ps        +8.3 ps
Congested edges, global     14             2
=========================== ============== ==============

The placer's first repair added 456.4 um2 (+14.2%) against 751.2 um2
(+23.4%). The repair before detailed placement inserted 459 buffers in 418
nets for slew, load and fanout, against 3,543 in 1,894 nets after finding
1,890 long wires; without the cures it found none. Its setup repair then
inserted 1,653 buffers against 1,249. Setup at 833 ps was met at global route with +59.9 ps,
so the layout was routed. The congested edges are those of the global
router's congestion report, whose demand passes the capacity left after the
routing reserve; the router's log says that each of them, in both runs,
still had free tracks, so none was short of real tracks.

Buffers by net class
--------------------

``make LEVEL-buffers`` put no repeater under "row broadcast into tiles" in
the released placements. The cause: ASAP7's scan flop has only an inverted
output, so each register reaches its loads through an inverter of synthesis.
The report walked back only through the repeaters that the layout added, so
it took that inverter as the root net's driver; the inverter is named by a
number, so the report found no unit for it, and the net fell under
"other ->". The corrected report (``flow/report_buffers.tcl``) walks through
buffers and inverters of any origin, back to the first other driver and
forward to the leaf sinks, and gives a gate named by a number the unit of the
nearest named register within three gates of its fan-in (a driver) or
fan-out (a sink).

The same checkpoint, the released 1.067 GHz top's stage 9, before and after
the correction (repeaters by class):

============================================= ======== ========
Class                                         Before   After
============================================= ======== ========
all                                           8,532    8,532
row broadcast into tiles                      0        3,574
SRAM pins                                     1,261    1,322
scan                                          868      653
tile results into the result repeater         319      319
result repeater into the egress               260      306
sequencer load bus into the row repeaters     0        246
crossbar into the row repeaters               0        182
input ports                                   112      112
output ports                                  86       89
driven by a gate of no unit ("other ...")     5,158    47
every other class                             468      1,682
============================================= ======== ========

The scan class fell because a register's net and the nets after its inverter
are now one root: where that root reaches functional sinks as well as the
next flop's scan input, it counts under its functional class.

With the corrected report, the grade's top (release 1.5 against this run):

======================================= ======== ======== ======== ========
Class                                   stage 9  stage 9  final    final
                                        r1.5              r1.5
======================================= ======== ======== ======== ========
all                                     8,698    6,840    13,079   11,454
row broadcast into tiles                3,403    2,657    4,067    4,299
SRAM pins                               1,349    499      2,192    1,583
scan                                    1,119    1,473    1,372    1,133
tile results into the result repeater   420      195      626      499
result repeater into the egress         250      208      359      267
sequencer load bus into the row repeat. 307      158      387      217
crossbar into the row repeaters         186      25       342      66
input ports                             97       93       787      723
output ports                            53       43       148      129
every other class                       1,514    1,489    2,799    2,538
repeater area, all classes (um2)        747.7    511.5    1,271.5  1,043.1
======================================= ======== ======== ======== ========

The recovery is largest on the SRAM pins and the crossbar's and sequencer's
buses, the nets that run into or over the banks. The row broadcasts end with
more repeaters than before: the ECO stage's coupled setup repair, which now
keeps a larger margin (below), drives most of them again.

The first routed layout
-----------------------

With the placement setting alone, the routed top passed every check of the
sign-off command but the record, whose recorded cell area it no longer
matched (4,821.2 um2). The hand-off copies that this run's rebuilt check
compared were not assembled again first, so they were release 1.5's; the
check is repeated below on this layout's own. The project's crosstalk check
failed at four ends of the top, with every coupling counted twice for setup:

======================================================================== =========
End (from -> to)                                                         At bound
======================================================================== =========
tile (0,0) ``result_step[1]`` -> ``g_row[0].u_result_repeater.step_out[1]``  -11.9 ps
``u_pose_store.write_pending`` -> ``u_ingress.in_ready``                  -6.9 ps
``u_pose_store.write_pending`` -> ``u_ingress.open_count[1]``             -6.2 ps
tile (3,0) ``result_cost[16]`` -> ``g_row[3].u_result_repeater.cost_out[16]`` -2.1 ps
======================================================================== =========

Hold at FF with no coupling counted was +7.1 ps at the top, so these paths
gave no reason for the second hold repair, and the grade has none.

The paths, timed flat as the check times them:

- The two tile result ends lose most of their slack inside the tile. The
  result register's inverter drives 18.6 fF to the tile's output buffer, and
  with the tile's own couplings counted once instead of twice the first end
  has +37.6 ps and the second +42.1 ps. The ECO stage's coupled repair
  times the tile through its timing view, which holds the tile's wires at
  their extracted coupling, so it cannot see this share (49.5 ps on the
  first end) and left the ends at +20.7 ps or more at 2.5 times the top's
  couplings.
- The two ``in_ready`` ends are the top's alone (the same -6.9 and -6.2 ps
  with the tiles' couplings counted once). Their path runs through five
  buffers that the coupled repair inserted, and the wires of those new nets
  were routed after the repair, without the spacing rule that the long
  wires got at global route.

The change: the ECO stage's coupled setup repair keeps a margin of its own,
``NAME_COUPLED_SETUP_MARGIN``, 50 ps in the grade's top (``flow/eco.tcl``;
unset, it keeps the level's setup margin, which is the released behaviour).
50 ps covers the 49.5 ps that the tile view hides on the worst tile end, and
the loss of the ends routed after the repair. The couplings stay counted
2.5 times. The repair found 381 ends below the margin and inserted 1,837
buffers, against 213 ends and 1,396 buffers at 20 ps.

This layout's crosstalk check passed: +9.7 ps at the top (the tile (3,0)
``result_cost[16]`` end) and +7.4 ps hold at FF with no coupling.

Before and after
----------------

Release 1.5's figures are its release run's; this run's are the sign-off
run with ``--record`` on this commit's work build (SIGNOFF PASS), the
project's own checks on the same layout (``make GRADE=1200 own-checks``,
OWN CHECKS PASS) and its hand-off read-back (``make GRADE=1200
handoff-readback``, HANDOFF PASS).

============================================ ================== ==================
Figure                                       Release 1.5        This run
============================================ ================== ==================
Placed cells (sign-off)                      34,002             32,083
Buffer cells in the final layout (``BUF*``)  13,007             7,121
``cell_area_um2``                            5,124.83 um2       4,883.35 um2
Power at TT, workload                        260.894 mW         260.392 mW
of which the top's own cells                 25.01 mW           24.31 mW
of which the 16 tiles (8.806 mW each)        140.90 mW          140.90 mW
of which the SRAMs                           94.99 mW           95.18 mW
Energy of one test (16 a cycle at 833 ps)    13.58 pJ           13.56 pJ
Static IR drop, worst rail                   1.82% (12.76 mV)   2.07% (14.49 mV)
Setup at SS (sign-off)                       +44.6 ps           +61.4 ps
Hold at SS, at FF (sign-off)                 +27.5 ps, +10.3 ps +32.4 ps, +9.9 ps
Flat timing, setup SS and hold FF            +26.3 ps, +10.6 ps +26.3 ps, +10.5 ps
Skew across the hierarchy, SS and FF         39.1 ps, 25.8 ps   36.8 ps, 28.5 ps
Crosstalk bound, setup top and tile          +10.7 ps, +13.5 ps +9.7 ps, +13.5 ps
Crosstalk bound, hold FF top and tile        +9.8 ps, +9.6 ps   +7.4 ps, +9.6 ps
Minimum period of the read-back, SS and FF   776.9 ps, 553.3 ps 749.1 ps, 538.7 ps
Wire length of the top (routed)              909,443 um         892,607 um
Vias                                         570,634            573,923
Wire capacitance at SS                       150.2 pF           146.3 pF
Congested edges at global route              14                 2
Router violations                            0                  0
============================================ ================== ==================

The top's own part is the sign-off total less the macros' power; the tiles
count with the 8.806 mW of the tile's own run, and the SRAMs with what their
Liberty and the configuration's ``macro_mw`` give.

The top's own cells draw 0.70 mW (2.8%) less, and the total falls by only
0.50 mW: the tiles and SRAMs draw 91% of it, and the recovered cell area is
mostly small repeaters with little activity. The SRAMs' part rose by
0.19 mW. The kit's SRAM Liberty gives each pin's internal energy as a table
flat in the input slew, and no internal power on the read outputs, so slews
cannot move it: the SRAMs' internal power is 32.32 mW in both runs, and
their leakage equal too. The rise is the switching power of the nets that
the SRAMs' read outputs drive, which the power report books to the SRAM
instances: 0.627 mW in release 1.5 and 0.818 mW here, since with fewer
buffers near the banks those outputs drive longer wires.

The static IR drop rose from 1.82% to 2.07% while the power fell; the map of
the drop was not read and the cause was not traced. It stays within the
specification's limit, which the sign-off command checks.

Views
-----

The grade's top's committed Liberty views in ``views/crake_oce_1200/`` are
new (``make GRADE=1200 handoff-commit``). Its abstract and its 152 chains'
definitions came out byte-equal to release 1.5's: the chains are stitched at
stage 7, before the changed stage, so their flop order did not change.

Goals
-----

The grade's configuration (``signoff/crake_oce_1200.toml``, not the locked
limits) now holds two goals: ``cell_area_um2`` at most 4,890 (4,883.35
rounded up by 0.14%) and ``power_mw`` at most 260.5 (260.392 by 0.04%), both
under release 1.5's 5,124.83 um2 and 260.894 mW. They were added after the
run with ``--record``; the release run checks them.

From the run's log
------------------

The sign-off command with ``--record`` on the grade's top::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  ir           2 of 2 items passed, 633 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4883.4 wire_length_um=8.9261e+05 power_mw=260.39
      period_ns=0.833 setup_slack_ns=0.061427 hold_slack_ns=0.009926 ...
    SIGNOFF PASS crake_oce_1200: 31 passed; not applicable: frozen, antenna, record

The crosstalk check of the first routed layout::

    crosstalk: FAIL func coupling x2 ss setup, 4 ends of the top below zero
    crosstalk: func coupling x2 ss setup top -11.9 ps, g_row[0].g_tile[0].u_tile/u_datapath.result_step[1]$_DFF_P_/QN -> g_row[0].u_result_repeater.step_out[1]$_DFF_P_/D
    CROSSTALK FAIL

and of this layout::

    crosstalk: func ss setup top 51.3 ps as extracted, 9.7 ps at the bound (-41.6)
    crosstalk: func ff hold top 10.5 ps as extracted, 7.4 ps at the bound (-3.1)
    CROSSTALK PASS

Not run
-------

- The sixteen-tile 1.067 GHz top is not laid out again: its frozen top
  carries the handed-off ECO, whose frozen comparison a new base layout would
  void. Its cost stays in ``doc/open_items.rst``.
- The IR drop's rise was not traced.
- No coupled-repair margin other than 20 ps and 50 ps was routed.
- The buffer report is still not seen to fail on a bad input; it gates
  nothing.
