extremes-radius2: the radius 2 test with a long ego
===================================================

In the tile datapath, the ego half-length that feeds the radius 2 and radius
3 products can lose bit 10 (``extent_radius[9:0]`` for
``extent_radius[10:0]``, ``tests/faults/radius2_length_bit10.patch``). With
the cases of commit ``d0f14d9``, all 12 bench runs of the verification plan
passed on the RTL with that patch (table below). The other cases keep the
ego half-length at 320 or less; the ``extremes`` case has a 2,047 x 2,047
ego, whose results the change left as they were.

The ``extremes`` case now ends with the radius 2 test (reference model
document, Single-box tests): a 1,100 x 100 ego heading east meets a 50 x 50
box heading east, 1,100 ahead, in step 15. Its gaps g0 to g3 are -50, -149,
-49 and -149, so gap 2 is the margin and the model gives a collision in step
15 with a cost of 449\ :sup:`2` = 201,601. With the half-length cut to 76,
radius 2 falls from 1,098 to 75, gap 2 becomes 974 and no test collides. The
box stands in frame 1 and in the reloaded frame 0. After the reload and an
idle time of 1,300 cycles, a configuration on frame 0 and four full batches
of the test follow, so that each row takes one and the test runs on all 16
tiles.

``python3 model/gen_cases.py`` regenerated every case; only ``extremes``
changed. It grows from 3,452 to 3,598 words and 16 results are added; its 40
earlier results are unchanged. The generator's estimate is 11,792 cycles.
The model self-test (``make model-test``) passed, 14 of 14.

Runs
----

Each run is the bench on the RTL as ``make sim RUN=...`` runs it, in four
states, with ``+period_ns=0.937``. The patched copy is ``rtl/`` of commit
``d0f14d9`` with the patch applied.

With the cases of commit ``d0f14d9`` (``+cases=`` naming a copy of them), the
12 runs of the verification plan on the patched RTL each ended in BENCH PASS
with no error.

With the new case files:

=================================================== ========= =============================================
Plusargs                                            RTL       Result
=================================================== ========= =============================================
``+test=extremes``                                  unchanged BENCH PASS, last result at cycle 12,245
``+test=extremes +bp=random +stall=50 +seed=5``     unchanged BENCH PASS, last result at cycle 15,521
``+test=extremes``                                  patched   BENCH FAIL, 8 errors, stopped at cycle 12,100
``+test=extremes +bp=random +stall=50 +seed=5``     patched   BENCH FAIL, 8 errors, stopped at cycle 15,356
=================================================== ========= =============================================

From the patched run of ``+test=extremes``::

    ERROR cycle 12028: id f26e2f8d: expected cost 031381 collided 1 step 15, received cost 000000 collided 0 step 15
    ERROR cycle 12029: id 1d21e70a: expected cost 031381 collided 1 step 15, received cost 000000 collided 0 step 15
    ...
    ERROR cycle 12100: id 80eb7bd2: expected cost 031381 collided 1 step 15, received cost 000000 collided 0 step 15
    stopped at cycle 12100: error limit reached
    BENCH FAIL

The eight errors are the test's first two batches; the bench stops at its
error limit before the other two report.

A copy of the bench that also printed the row field of each result (not
kept) ran ``+test=extremes`` on the unchanged RTL and passed. The four
batches of the test left from rows 0, 1, 2 and 3, four results each, at
cycles 12,028 to 12,245.

Fault
-----

The patch is declared as the fault ``radius2_length_bit10`` of the top's
sign-off configuration, which must make the bench fail.
``signoff run signoff/crake_oce.toml --only faults -j 4`` on the same tree
passed, 7 of 7 items in 80 s, with the two faults of a release not planted::

    radius2_length_bit10: caught by bench:run/test=extremes: BENCH FAIL, after:
    ERROR cycle 12028: id f26e2f8d: expected cost 031381 collided 1 step 15,
    received cost 000000 collided 0 step 15

Not run
-------

No mutant draw, netlist simulation or layout ran in this record. The case
changes no design file, so the layouts and ``runs/signoff.csv`` are
unchanged. The test reaches each tile through its lane and row, so a change
in one placement of the tile alone should fail it too; that was reasoned
from the rows above and not simulated.
