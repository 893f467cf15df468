release-1.6: the 1.2 GHz grade with its buffers recovered, from a clean checkout
================================================================================

Commit ``51529e0`` was cloned into a new folder beside the locked limits,
with an empty build folder and an empty home folder, and these ran in it,
one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

Against release 1.5 (commit ``215facd``) the commit makes the placement's
crosstalk cures a setting of the shared stage-8 script, places the 1.2 GHz
grade's top without them and gives its ECO stage's coupled setup repair a
margin of 50 ps (``runs/grade1200-buffers-1.rst``), adds that top's goals on
cell area and power, renews its rows of ``runs/signoff.csv`` and its
committed Liberty views, and corrects the buffer report's tracing.

The first command synthesized and laid out all six levels to GDS and
hand-off views, ran the sign-off command with ``--release`` on each, and ran
the project's own checks on the frozen top, the ECO top, the twelve-tile top
and the 1.2 GHz top, in 125.1 minutes (21:45:05 to 23:50:12). The second
assembled the three hand-off sets and read every view back, in 11.8
minutes (to 00:02:01).

The final DEFs of the tile, the frozen top, the ECO top, the twelve-tile
top and the 1.2 GHz tile are byte-equal to release 1.5's, and the 1.2 GHz
top's final DEF is byte-equal to that of the work build of
``grade1200-buffers-1.rst``, whose picture stands for this run (SHA-256,
first 16 digits):

=================================== ================ =====================
Final DEF                           This run         Equal to
=================================== ================ =====================
``crake_tile``                      c833dde4887b45a1 release 1.5
``crake_oce`` (frozen top)          15c83372c035cc36 release 1.5
``crake_oce_eco``                   1524998c79277dfa release 1.5
``crake_oce_12tile``                ad39a1b2bccefe40 release 1.5
``crake_tile_1200``                 9a9708e8150f9818 release 1.5
``crake_oce_1200``                  1a3c6ca396c35ba1 grade1200-buffers-1
=================================== ================ =====================

.. image:: images/crake_oce_1200_routed.png
   :width: 480

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 309 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 46 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 233 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 10 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

    signoff 1.6d: crake_oce_12tile (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  drc          3 of 3 items passed, 769 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 154 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_12tile: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_tile_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 164 s
    PASS  drc          3 of 3 items passed, 227 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 10 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  drc          3 of 3 items passed, 915 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 202 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 32 passed; not applicable: frozen, antenna

The 1.2 GHz top's goals are four: the outline ceiling, the throughput, and
the two of the recovery (cell area at most 4,890 um2, power at most
260.5 mW). Its record check compared the run with the rows that
``grade1200-buffers-1.rst`` wrote into ``runs/signoff.csv``.

Own checks on the 1.2 GHz top (``make GRADE=1200 own-checks``)::

    scan: crake_oce: 0 failures
    timing: func ss setup worst slack 26.3 ps, ... u_datapath.t1_box_sin[10] -> ... t2_projection2_high[25]
    timing: func ff hold worst slack 10.5 ps, g_row[3].u_sequencer.load_job_step[3] -> ...loaded_step[1]/SI
    timing: func ss skew 36.8 ps across the hierarchy (latency 294.7 to 331.5 ps, limit 100)
    timing: func ff skew 28.5 ps across the hierarchy (latency 189.8 to 218.3 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 9.7 ps, ... result_cost[16] -> ... cost_out[16]
    crosstalk: func coupling x2 ss setup tile worst slack 13.5 ps, ...
    crosstalk: func coupling x0 ff hold top worst slack 7.4 ps, u_ingress.bank_data[18] -> ... wd_in[18]
    crosstalk: func coupling x0 ff hold tile worst slack 9.6 ps, ...
    whole macro: 280451 cells, SLVT 17.0%
    floorplan: block aspect 1.500 (target 1.4 to 1.6)
    drop-in: size 421.2 x 280.8 um, 505 pins, 2351 pin shapes; released 505 pins
    OWN CHECKS PASS

The own checks on the frozen top, the ECO top and the twelve-tile top
passed too (``OWN CHECKS PASS`` four times in all), on layouts byte-equal to
release 1.5's.

The hand-off::

    readback: crake_oce liberty ss: minimum period 749.1 ps against a clock of 833 ps
    readback: crake_oce liberty ff: minimum period 538.7 ps against a clock of 833 ps
    handoff: commit 51529e0212d84d323da6b97692111e39b8bb06f9, clean
    HANDOFF PASS

The 1.067 GHz set (``build/handoff/``), the 1.2 GHz set
(``build/1200/handoff/``) and the derivative's set
(``build/handoff_12tile/``) each ended with ``HANDOFF PASS``. The three
manifests name commit ``51529e0`` with a clean tree.

Figures
-------

From the reports of this run (``build/signoff/*/report.json``). Only the
1.2 GHz top's figures differ from release 1.5's; its earlier values are in
brackets.

========================== ============== ================= ====================== =================== ========================
Figure                     ``crake_tile`` ``crake_oce_eco`` ``crake_oce_12tile``   ``crake_tile_1200`` ``crake_oce_1200``
========================== ============== ================= ====================== =================== ========================
Period                     937 ps         937 ps            937 ps                 833 ps              833 ps
Setup at SS                +47.6 ps       +147.2 ps         +114.6 ps              +35.6 ps            +61.4 ps (+44.6)
Hold at FF                 +10.9 ps       +10.1 ps          +10.1 ps               +8.9 ps             +9.9 ps (+10.3)
Hold at SS                 +29.6 ps       +30.2 ps          +31.2 ps               +29.3 ps            +32.4 ps (+27.5)
Setup in shift mode at SS  +9,110.6 ps    +5,647.7 ps       +5,622.1 ps            +9,202.6 ps         +5,639.7 ps (+5,621.4)
Clock latency at SS        143.5 ps       319.1 ps          290.1 ps               145.0 ps            316.0 ps (319.1)
Port skew                  4.9 ps         10.5 ps           8.9 ps                 5.0 ps              9.3 ps (10.8)
Static IR drop, worst rail 0.22%          1.62%             2.15%                  0.23%               2.07% (1.82%)
Power at TT, workload      7.76 mW        231.0 mW          194.5 mW               8.81 mW             260.4 mW (260.9)
Cells placed               14,783         32,769            24,955                 15,523              32,083 (34,002)
Cell area                  2,196.0 um2    4,903.3 um2       3,830.3 um2            2,248.0 um2         4,883.4 um2 (5,124.8)
Die area                   3,659.9 um2    118,273 um2       92,513 um2             3,659.9 um2         118,273 um2
Mutants, bench alone       28/30, 16/20   28/30, 17/20      27/30, 18/20           28/30, 16/20        28/30, 17/20
========================== ============== ================= ====================== =================== ========================

The frozen top's figures equal release 1.2's.

Not checked: the DRC deck ran on the sign-off command's default sample of
windows of each top. CI (``.ci/run``) passed on a clean clone of this
commit in 23.3 minutes, with an empty home folder, beside the start of the
release run; the clone was outside the locked limits' folder, so its lock
check was not applicable.
