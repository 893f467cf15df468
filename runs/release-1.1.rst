release-1.1: both levels from a clean checkout, with the monitors' checks
========================================================================

Commit ``0c48b8e`` was cloned into a new folder with an empty build folder,
and these ran in it, one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

The commit adds the monitors of the mutant draws' extra bench, the own check
``monitors`` and the faults ``gate_monitor`` and ``pose_monitor`` to
release 1.0 (commit ``0f1d392``). Neither the RTL nor the layout scripts
changed. The first command synthesized and laid out both levels to GDS and
hand-off views, ran the sign-off command with ``--release`` on each level
and ran the project's own checks, in 29.5 minutes. The second assembled the
hand-off set and read every view back, in 3 minutes. Both final DEFs are
byte-equal to release-1.0's, so the layout pictures of ``runs/images/``
stand for this run too.

From the run's log::

    PASS  mutants      2 of 2 items passed, 218 s
    PASS  faults       4 of 4 items passed, 26 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 423 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 184 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 32 passed; not applicable: frozen, antenna
    monitors: clock gates: 16 gates, 336 edges in reset seen open, 1584 idle edges seen closed, 0 misses
    monitors: pose buffers: 2 buffers, 155 edges with a write, 0 misses
    timing: func ss setup worst slack 41.3 ps
    timing: func ff hold worst slack 10.2 ps
    timing: func ss skew 34.9 ps across the hierarchy (latency 295.0 to 329.9 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 66.6 ps
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps
    crosstalk: func coupling x0 ff hold top worst slack 10.2 ps
    crosstalk: func coupling x0 ff hold tile worst slack 11.1 ps
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    whole macro: 269275 cells, SLVT 13.8%
    OWN CHECKS PASS
    HANDOFF PASS

The top's faults check planted its five faults; the two new ones failed the
monitors' check as declared::

    pose_monitor pass the command exited with 2 and printed 'written alone'
    gate_monitor pass the command exited with 2 and printed 'gated clock open at an edge with every tile idle'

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
Mutants, default draw, bench   28/30, 16/20    28/30, 17/20
alone (the release's score)
DRC markers outside the stock  0 (36 windows)  0 (250 windows)
============================== =============== ===============

Every figure equals release-1.0's. The release scores the mutants with the
bench alone, since the sign-off command does not count an extra bench at a
release. The draws with the monitors are in ``mutants-draws.rst`` (Monitors
in an extra bench). Both ``record`` checks passed against ``signoff.csv``.

Not checked: the DRC deck's other windows in this run (the draws of
``drc-coverage-1.rst`` ran on the same layouts), devices in LVS (ASAP7 has no
LVS deck), the SRAMs' timing and power beyond their typical-only views, and
the monitors on netlists.
