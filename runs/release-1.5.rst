release-1.5: the twelve-tile derivative with its buffers recovered, and both speed grades, from a clean checkout
=================================================================================================================

Commit ``215facd`` was cloned into a new folder beside the locked limits,
with an empty build folder and an empty home folder, and these ran in it,
one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

Against release 1.4 (commit ``4d9343d``) the commit places the twelve-tile
top without the layout tool's crosstalk cures and repairs its hold a second
time with no coupling counted in its ECO stage
(``runs/twelve-tile-buffers-2.rst``), adds the derivative's goals on cell
area and power, renews its rows of ``runs/signoff.csv``, and returns the
README to its short form with the open items in ``doc/open_items.rst``.

The first command synthesized and laid out all six levels to GDS and
hand-off views, ran the sign-off command with ``--release`` on each, and ran
the project's own checks on the frozen top, the ECO top, the twelve-tile top
and the 1.2 GHz top, in 117.3 minutes (16:24:35 to 18:21:53). The second
assembled the three hand-off sets and read every view back, in 11.8 minutes
(to 18:33:40).

The final DEFs of the five released levels are byte-equal to release 1.4's,
and the twelve-tile top's final DEF is byte-equal to that of the work build
of ``twelve-tile-buffers-2.rst``, whose picture stands for this run
(SHA-256, first 16 digits):

=================================== ================ =====================
Final DEF                           This run         Equal to
=================================== ================ =====================
``crake_tile``                      c833dde4887b45a1 release 1.4
``crake_oce`` (frozen top)          15c83372c035cc36 release 1.4
``crake_oce_eco``                   1524998c79277dfa release 1.4
``crake_oce_12tile``                ad39a1b2bccefe40 twelve-tile-buffers-2
``crake_tile_1200``                 9a9708e8150f9818 release 1.4
``crake_oce_1200``                  70162db355a74461 release 1.4
=================================== ================ =====================

.. image:: images/crake_oce_12tile_routed.png
   :width: 480

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 35 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 433 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 192 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  frozen       6 of 6 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 429 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 9 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

    signoff 1.6d: crake_oce_12tile (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 162 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_12tile: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_tile_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  drc          3 of 3 items passed, 256 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 13 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 430 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 198 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 32 passed; not applicable: frozen, antenna

The derivative's goals are four: the outline ceiling, the throughput, and
the two of the recovery (cell area at most 3,840 um2, power at most
195.0 mW). Its record check compared the run with the rows that
``twelve-tile-buffers-2.rst`` wrote into ``runs/signoff.csv``.

Own checks on the twelve-tile top (``make own-checks
OWN_LEVEL=crake_oce_12tile``)::

    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    scan: crake_oce_12tile: 0 failures
    timing: func ss setup worst slack 41.3 ps, ... u_datapath.t1_box_sin[8] -> ... t2_projection2_high[26]
    timing: func ff hold worst slack 10.7 ps, u_egress.g_row[2].slot_delay[12][2] -> ...slot_delay[13][2]/SI
    timing: func ss skew 35.4 ps across the hierarchy (latency 273.1 to 308.4 ps, limit 100)
    timing: func ff skew 29.0 ps across the hierarchy (latency 176.2 to 205.2 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 69.7 ps, ...
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps, ...
    crosstalk: func coupling x0 ff hold top worst slack 10.2 ps, ...
    crosstalk: func coupling x0 ff hold tile worst slack 11.1 ps, ...
    whole macro: 202351 cells, SLVT 13.8%
    floorplan: block aspect 1.700 (target 1.65 to 1.75)
    merge: 175 GDS cells in both, 186 and 183 in all
    LIBRARY MERGE PASS
    OWN CHECKS PASS

The own checks on the frozen top, the ECO top and the 1.2 GHz top passed too
(``OWN CHECKS PASS`` four times in all), on layouts byte-equal to release
1.4's.

The hand-off::

    readback: crake_oce_12tile liberty ss: minimum period 827.9 ps against a clock of 937 ps
    readback: crake_oce_12tile liberty ff: minimum period 512.3 ps against a clock of 937 ps
    handoff: chains-crake_oce_12tile PASS
    HANDOFF PASS

The 1.067 GHz set (``build/handoff/``), the 1.2 GHz set
(``build/1200/handoff/``) and the derivative's set
(``build/handoff_12tile/``) each ended with ``HANDOFF PASS``. The three
manifests name commit ``215facd`` with a clean tree.

Figures
-------

From the reports of this run (``build/signoff/*/report.json``). Only the
derivative's figures differ from release 1.4's; its earlier values are in
brackets.

========================== ============== ================= ======================== =================== ==================
Figure                     ``crake_tile`` ``crake_oce_eco`` ``crake_oce_12tile``     ``crake_tile_1200`` ``crake_oce_1200``
========================== ============== ================= ======================== =================== ==================
Period                     937 ps         937 ps            937 ps                   833 ps              833 ps
Setup at SS                +47.6 ps       +147.2 ps         +114.6 ps (+128.9)       +35.6 ps            +44.6 ps
Hold at FF                 +10.9 ps       +10.1 ps          +10.1 ps (+10.4)         +8.9 ps             +10.3 ps
Hold at SS                 +29.6 ps       +30.2 ps          +31.2 ps (+31.5)         +29.3 ps            +27.5 ps
Setup in shift mode at SS  +9,110.6 ps    +5,647.7 ps       +5,622.1 ps (+5,602.7)   +9,202.6 ps         +5,621.4 ps
Clock latency at SS        143.5 ps       319.1 ps          290.1 ps (284.0)         145.0 ps            319.1 ps
Port skew                  4.9 ps         10.5 ps           8.9 ps                   5.0 ps              10.8 ps
Static IR drop, worst rail 0.22%          1.62%             2.15%                    0.23%               1.82%
Power at TT, workload      7.76 mW        231.0 mW          194.5 mW (196.8)         8.81 mW             260.9 mW
Cells placed               14,783         32,769            24,955 (34,327)          15,523              34,002
Cell area                  2,196.0 um2    4,903.3 um2       3,830.3 um2 (4,871.9)    2,248.0 um2         5,124.8 um2
Die area                   3,659.9 um2    118,273 um2       92,513 um2               3,659.9 um2         118,273 um2
Mutants, bench alone       28/30, 16/20   28/30, 17/20      27/30, 18/20             28/30, 16/20        28/30, 17/20
========================== ============== ================= ======================== =================== ==================

The frozen top's figures equal release 1.2's.

Not checked: the DRC deck ran on the sign-off command's default sample of
windows of each top (192 of 960 on the twelve-tile top). CI (``.ci/run``)
passed on a clean clone of this commit in 22.2 minutes, with an empty home
folder, beside the start of the release run; the clone was outside the
locked limits' folder, so its lock check was not applicable.
