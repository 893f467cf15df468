release-1.4: both speed grades and the twelve-tile derivative from a clean checkout
===================================================================================

Commit ``4d9343d`` was cloned into a new folder beside the locked limits,
with an empty build folder and an empty home folder, and these ran in it,
one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

Against release 1.3 (commit ``3aae9d8``) the commit adds the twelve-tile
derivative ``crake_oce_12tile``: its locked limits, design, constraints,
copy of the RTL (``derivative/``), layout rules, sign-off configuration,
own checks with the library merge check, hand-off set and records. The
released top's layout scripts take the tile row count from the netlist, the
testbench takes the number of row groups, and the 1.2 GHz top's views are
committed with a ``[[rebuilt]]`` check.

The first command synthesized and laid out all six levels to GDS and
hand-off views, ran the sign-off command with ``--release`` on each, and ran
the project's own checks on the frozen top, the ECO top, the twelve-tile top
and the 1.2 GHz top, in 114.2 minutes (05:24 to 07:18). The second assembled the
three hand-off sets and read every view back, in 10.7 minutes. A
clean-checkout CI run of the same commit ran beside the start of the first
attempt (see below).

The final DEFs of the tile, the frozen top and the ECO top are byte-equal to
release 1.3's, and so are the 1.2 GHz grade's final DEFs. The twelve-tile
top's final DEF is byte-equal to that of run twelve-tile-route-1's sign-off
run, so its picture stands for this run.

.. image:: images/crake_oce_12tile_routed.png
   :width: 480

The first attempt
-----------------

A first run of the same commands in another clone stopped 47 minutes in,
when the build disk filled up with earlier scratch builds. The frozen top's
faults ``flat_timing`` and ``crosstalk`` could not copy their parasitics::

    ERROR faults       3 of 5 items passed, 30 s
            error crosstalk: the command fails without the fault: cp: error copying
            'build/crake_oce/views/crake_oce_ss.spef' to 'build/own/timing/crake_oce_ss.spef': No space left on device
    SIGNOFF FAIL crake_oce (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The scratch builds were removed, that run was stopped, and the run above
started again from a new clone and an empty build folder.

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 208 s
    PASS  drc          3 of 3 items passed, 242 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 32 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 430 s
    PASS  drc          3 of 3 items passed, 931 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 223 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 9 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

    signoff 1.6d: crake_oce_12tile (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 177 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_12tile: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_tile_1200 (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 176 s
    PASS  drc          3 of 3 items passed, 199 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 11 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 186 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 32 passed; not applicable: frozen, antenna

Own checks on the twelve-tile top (``make own-checks
OWN_LEVEL=crake_oce_12tile``)::

    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    scan: crake_oce_12tile: 0 failures
    timing: func ss setup worst slack 41.3 ps, ... u_datapath.t1_box_sin[8] -> ... t2_projection2_high[26]
    timing: func ff hold worst slack 10.6 ps, u_egress.g_row[1].slot_delay[4][2] -> u_egress.g_row[1].slot_delay[4][0]/SI
    timing: func ss skew 35.6 ps across the hierarchy (latency 268.8 to 304.4 ps, limit 100)
    timing: func ff skew 29.7 ps across the hierarchy (latency 171.3 to 201.0 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 66.9 ps, ...
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps, ...
    crosstalk: func coupling x0 ff hold top worst slack 10.1 ps, ...
    whole macro: 211723 cells, SLVT 13.1%
    floorplan: block aspect 1.700 (target 1.65 to 1.75)
    merge: 174 GDS cells in both, 186 and 183 in all
    LIBRARY MERGE PASS
    OWN CHECKS PASS

The own checks on the frozen top, the ECO top and the 1.2 GHz top passed too
(``OWN CHECKS PASS`` four times in all), with the figures of release 1.3.

The hand-off::

    handoff: gds-crake_oce_12tile PASS
    handoff: chains-crake_tile PASS
    handoff: chains-crake_oce_12tile PASS
    HANDOFF PASS

The 1.067 GHz set (``build/handoff/``), the 1.2 GHz set
(``build/1200/handoff/``) and the derivative's set
(``build/handoff_12tile/``) each ended with ``HANDOFF PASS`` after 24
read-backs. The three manifests name commit ``4d9343d`` with a clean tree.

Figures
-------

From the reports of this run (``build/signoff/*/report.json``).

========================== ============== ================= ==================== =================== ==================
Figure                     ``crake_tile`` ``crake_oce_eco`` ``crake_oce_12tile`` ``crake_tile_1200`` ``crake_oce_1200``
========================== ============== ================= ==================== =================== ==================
Period                     937 ps         937 ps            937 ps               833 ps              833 ps
Setup at SS                +47.6 ps       +147.2 ps         +128.9 ps            +35.6 ps            +44.6 ps
Hold at FF                 +10.9 ps       +10.1 ps          +10.4 ps             +8.9 ps             +10.3 ps
Hold at SS                 +29.6 ps       +30.2 ps          +31.5 ps             +29.3 ps            +27.5 ps
Setup in shift mode at SS  +9,110.6 ps    +5,647.7 ps       +5,602.7 ps          +9,202.6 ps         +5,621.4 ps
Clock latency at SS        143.5 ps       319.1 ps          284.0 ps             145.0 ps            319.1 ps
Port skew                  4.9 ps         10.5 ps           8.9 ps               5.0 ps              10.8 ps
Static IR drop, worst rail 0.22%          1.62%             2.15%                0.23%               1.82%
Power at TT, workload      7.76 mW        231.0 mW          196.8 mW             8.81 mW             260.9 mW
Cells placed               14,783         32,769            34,327               15,523              34,002
Cell area                  2,196.0 um2    4,903.3 um2       4,871.9 um2          2,248.0 um2         5,124.8 um2
Die area                   3,659.9 um2    118,273 um2       92,513 um2           3,659.9 um2         118,273 um2
Mutants, bench alone       28/30, 16/20   28/30, 17/20      27/30, 18/20         28/30, 16/20        28/30, 17/20
========================== ============== ================= ==================== =================== ==================

The frozen top's figures equal release 1.2's.

Not checked: the DRC deck ran on the sign-off command's default sample of
windows of each top (192 of 960 on the twelve-tile top). CI (``.ci/run``)
passed on a clean clone of this commit in 23.3 minutes beside the first
attempt, with an empty home folder; the clone was outside the locked
limits' folder, so its lock check was not applicable.
