release-1.0: both levels from a clean checkout, with the release bars
=====================================================================

Commit ``0f1d392`` was cloned into a new folder with an empty build folder,
and these ran in it, one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

The first synthesized and laid out the tile and the top to GDS and hand-off
views, ran the sign-off command with ``--release`` on each level and ran the
project's own checks. It took 35 minutes, with other runs on the machine. The
second assembled the hand-off set and read every view back, in 4 minutes.
Commits after ``0f1d392`` change only documents and run records.

What a release run adds is given in ``release-checks.rst``: every check runs,
an item on the pending list fails (``signoff/pending`` has no rows), and the
planted faults marked ``release = true`` run too.

From the run's log::

    PASS  faults       4 of 4 items passed, 28 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 215 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 32 passed; not applicable: frozen, antenna
    timing: func ss setup worst slack 41.3 ps
    timing: func ff hold worst slack 10.2 ps
    timing: func ss skew 34.9 ps across the hierarchy (latency 295.0 to 329.9 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 66.6 ps
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps
    crosstalk: func coupling x0 ff hold top worst slack 10.2 ps
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    whole macro: 269275 cells, SLVT 13.8%
    OWN CHECKS PASS
    HANDOFF PASS

Figures
-------

============================== =============== ===============
Figure                         ``crake_tile``  ``crake_oce``
============================== =============== ===============
Setup at SS                    +47.6 ps        +158.6 ps
Hold at FF                     +10.9 ps        +10.1 ps
Hold at SS                     +29.6 ps        +30.2 ps
Setup in shift mode at SS      +9,110.6 ps     +5,647.8 ps
Clock latency at SS            143.5 ps        319.1 ps
Port skew                      4.9 ps          10.5 ps
Static IR drop, worst rail     0.22%           1.62%
Power at TT, workload          7.76 mW         231.0 mW
Cells placed                   14,783          32,747
Cell area                      2,196.0 um2     4,901.4 um2
Die area                       3,659.9 um2     118,273 um2
Wire length                    89,965 um       912,244 um
Mutants, default draw          28/30, 16/20    28/30, 17/20
DRC markers outside the stock  0 (36 windows)  0 (250 windows)
============================== =============== ===============

Flat timing across the hierarchy gave +41.3 ps of setup at SS and +10.2 ps of
hold at FF, with 34.9 ps of skew at SS and 27.1 ps at FF. The top's power
holds 124.2 mW in the sixteen tiles, 84.6 mW in the SRAMs (an estimate) and
22.2 mW in the top's own cells. Both ``record`` checks passed, so the clean
rebuild gave the layouts that wrote ``signoff.csv`` in closure-1.

The first attempt at this run, at commit ``6c61262``, failed the tile's
faults check: its four faults run own checks that read the top's netlist and
DEF, which a clean checkout had not built yet when the tile was signed off.
Commit ``0f1d392`` builds both levels before the tile's sign-off, and the run
above followed.

Not checked: the DRC deck's other windows in this run (the draws of
``drc-coverage-1.rst`` ran on the same layouts), devices in LVS (ASAP7 has no
LVS deck), and the SRAMs' timing and power beyond their typical-only views.
