release-1.3: both speed grades from a clean checkout
====================================================

Commit ``3aae9d8`` was cloned into a new folder beside the locked limits,
with an empty build folder and an empty home folder, and these ran in it,
one after the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

Against release 1.2 (commit ``52b621b``) the commit adds the 1.2 GHz speed
grade: the levels ``crake_tile_1200`` and ``crake_oce_1200`` with their
locked limits, designs, constraints and sign-off configurations, the grade's
copy of the RTL (``grade/rules.mk``), the ECO stage's second setup repair
with scaled couplings, which only the grade's top uses, the drop-in check
and its fault, and the grade's hand-off set. The locked testbench is release
1.2's, unchanged.

The first command synthesized and laid out all five levels to GDS and
hand-off views, ran the sign-off command with ``--release`` on each, and ran
the project's own checks on the frozen top, the ECO top and the 1.2 GHz top,
in 93.7 minutes (23:50 to 01:24). The second
assembled both grades' hand-off sets and read every view back, in
8.0 minutes. A release candidate of the same changes ran beside it
for part of that time, so the times are longer than a run alone.

The 1.067 GHz grade's final DEFs (tile, frozen top and ECO top) are
byte-equal to those of a build of commit ``c484abb``, whose layout scripts,
constraints and RTL equal release 1.2's. The 1.2 GHz grade's final DEFs are
byte-equal to those of run grade1200-route-1, so its picture stands for this
run.

.. image:: images/crake_oce_1200_routed.png
   :width: 480

The first candidate
-------------------

A first candidate, commit ``b615175``, ran the same two commands in another
clone. Every level passed but the ECO top, whose faults ``sram_shift`` and
``sram_guard`` did not build::

    ERROR faults       3 of 5 items passed, 5 s
            error sram_guard: the fault's build failed, which is no catch ...
            make[1]: *** [own.mk:394: plant-sram-shift] Error 1
    SIGNOFF FAIL crake_oce_eco (not signed off): 32 passed; failed: faults; not applicable: antenna

Since the grade switch, the plant target chose the views of the checked top
by ``OWN_LEVEL``, which the ECO configuration's build step does not set, so
it copied the frozen top's netlist onto itself. The target now picks the ECO
top in the released grade and the grade's top in the 1.2 GHz grade (commit
``3aae9d8``). The candidate's other verdicts equal this run's, and its
hand-off gave HANDOFF PASS for both grades.

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 284 s
    PASS  faults       4 of 4 items passed, 30 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  faults       5 of 5 items passed, 196 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 214 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 8 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

    signoff 1.6d: crake_tile_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 116 s
    PASS  faults       4 of 4 items passed, 10 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 192 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks on the 1.2 GHz top (``make GRADE=1200 own-checks``)::

    SRAM SHIFT PASS
    SRAM GUARD PASS
    timing: func ss setup worst slack 26.3 ps, ... u_datapath.t1_box_sin[10] -> ... t2_projection2_high[25]
    timing: func ff hold worst slack 10.6 ps, u_crossbar.g_row[1].read_frame_q -> g_row[1].u_sequencer.box_slot[0]/SI
    timing: func ss skew 39.1 ps across the hierarchy (latency 295.9 to 335.0 ps, limit 100)
    timing: func ff skew 25.8 ps across the hierarchy (latency 191.0 to 216.8 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 10.7 ps, ...
    crosstalk: func coupling x2 ss setup tile worst slack 13.5 ps, ...
    crosstalk: func coupling x0 ff hold top worst slack 9.8 ps, ...
    crosstalk: func coupling x0 ff hold tile worst slack 9.6 ps, ...
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    whole macro: 282370 cells, SLVT 17.0%
    drop-in: size 421.2 x 280.8 um, 505 pins, 2351 pin shapes; released 505 pins
    DROP-IN PASS
    OWN CHECKS PASS

The own checks on the frozen top and on the ECO top passed too, with the
figures of release 1.2.

The hand-off::

    handoff: lef-crake_oce PASS
    handoff: gds-crake_oce PASS
    handoff: chains-crake_oce PASS
    HANDOFF PASS

The 1.067 GHz set (``build/handoff/``) and then the 1.2 GHz set
(``build/1200/handoff/``) each ended so, after 24 read-backs. Both manifests name commit ``3aae9d8`` with a clean tree, and their
``grade`` lines name 1.067 GHz and 1.2 GHz.

Figures
-------

From the reports of this run (``build/signoff/*/report.json``).

========================== ============== ================= =================== ==================
Figure                     ``crake_tile`` ``crake_oce_eco`` ``crake_tile_1200`` ``crake_oce_1200``
========================== ============== ================= =================== ==================
Period                     937 ps         937 ps            833 ps              833 ps
Setup at SS                +47.6 ps       +147.2 ps         +35.6 ps            +44.6 ps
Hold at FF                 +10.9 ps       +10.1 ps          +8.9 ps             +10.3 ps
Hold at SS                 +29.6 ps       +30.2 ps          +29.3 ps            +27.5 ps
Setup in shift mode at SS  +9,110.6 ps    +5,647.7 ps       +9,202.6 ps         +5,621.4 ps
Clock latency at SS        143.5 ps       319.1 ps          145.0 ps            319.1 ps
Port skew                  4.9 ps         10.5 ps           5.0 ps              10.8 ps
Static IR drop, worst rail 0.22%          1.62%             0.23%               1.82%
Power at TT, workload      7.76 mW        231.0 mW          8.81 mW             260.9 mW
Cells placed               14,783         32,769            15,523              34,002
Cell area                  2,196.0 um2    4,903.3 um2       2,248.0 um2         5,124.8 um2
Mutants, bench alone       28/30, 16/20   28/30, 17/20      28/30, 16/20        28/30, 17/20
========================== ============== ================= =================== ==================

The frozen top's figures equal release 1.2's. The 1.2 GHz top's own checks
gave flat setup +26.3 ps and hold +10.6 ps at FF, skew 39.1 ps at SS and
25.8 ps at FF, the crosstalk bound +10.7 ps at the top and +13.5 ps in the
tile, latencies of 15 and 5 cycles, 282,370 cells in the whole macro with
17.0% SLVT, and the drop-in check passed.

Not checked: the DRC deck ran on the sign-off command's default sample of
250 windows of each top. After the run, one further draw on the 1.2 GHz top
in the working build (``--only drc --seed 1``, the same layout) passed with
no marker outside the stock classes.
