release-1.2: every level from a clean checkout, with the ECO top handed off
==========================================================================

Commit ``52b621b`` was cloned into a new folder beside the locked limits, with
an empty build folder and an empty home folder, and these ran in it, one after
the other::

    make -k signoff SIGNOFF_FLAGS=--release
    make handoff

Against release 1.1 (commit ``0c48b8e``) the commit adds:

* the ECO top, ``crake_oce_eco``: the SRAM scan-shift guard, as a patch to a
  copy of the RTL and one layout stage on the frozen top's final database
  (``runs/eco-1.rst``), with its own sign-off configuration;
* the own checks ``sram-shift`` (a shift of the top's netlist) and
  ``sram-guard`` (an equivalence proof with ``scan_en`` free, added after run
  eco-1), counted for the ECO top only, and the ECO configuration's faults
  ``sram_monitor``, ``sram_shift`` and ``sram_guard``;
* shift-mode Liberty views at SS and FF for both levels, and abstracts with
  obstructions on routing and cut layers only.

The tile's and the frozen top's RTL, layout scripts and settings did not
change. The first command synthesized and laid out the tile, the frozen top
and the ECO top to GDS and hand-off views, ran the sign-off command with
``--release`` on each of the three, and ran the project's own checks on the
frozen top and on the ECO top, in 44.0 minutes (16:21 to 17:05). The second
assembled the hand-off set from the tile and the ECO top and read every view
back, in 3.2 minutes.

The tile's and the frozen top's final DEFs are byte-equal to release-1.1's,
and the ECO top's final DEF is byte-equal to the one of run eco-1. So the
layout pictures of ``runs/images/`` stand for this run:
``crake_oce_eco_routed.png`` for the handed-off top (the run drew it anew,
byte-equal to the committed one), ``crake_tile_routed.png`` for the tile.

.. image:: images/crake_oce_eco_routed.png
   :width: 480

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 181 s
    PASS  faults       4 of 4 items passed, 29 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 159 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 107 s
            note: compared only with scan_en = 0
    PASS  frozen       6 of 6 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  drc          3 of 3 items passed, 735 s
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 6 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

Own checks on the ECO top (``make own-checks OWN_LEVEL=crake_oce_eco``)::

    monitors: SRAMs: 10 macros, 668 edges with scan_en high, 0 misses
    sram: crake_oce: 0 of 20 enable pins asserted during the shift
    sram: crake_oce: 0 of 10 SRAMs changed by the shift
    SRAM SHIFT PASS
    sram-guard: 10 SRAMs, 20 enable pins; reference in build/own_eco/sram_guard/in/reference.v
    sram-guard: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming boxes, compared at their pins alone: 26; ...
    SRAM GUARD PASS
    timing: func ss setup worst slack 41.3 ps, ...
    timing: func ff hold worst slack 10.2 ps, ...
    timing: func ss skew 34.9 ps across the hierarchy (latency 295.0 to 329.9 ps, limit 100)
    timing: func ff skew 27.1 ps across the hierarchy (latency 188.1 to 215.2 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 66.6 ps, ...
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps, ...
    crosstalk: func coupling x0 ff hold top worst slack 10.2 ps, ...
    crosstalk: func coupling x0 ff hold tile worst slack 11.1 ps, ...
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    whole macro: 269297 cells, SLVT 13.8%
    OWN CHECKS PASS

The own checks on the frozen top passed too (``OWN CHECKS PASS``, eight
checks, with 269,275 cells in the whole macro); their timing, crosstalk and
latency figures equal the ECO top's. The hand-off::

    handoff: liberty-shift-ss-crake_oce PASS
    handoff: liberty-shift-ff-crake_oce PASS
    handoff: timing-ss-shift-crake_oce PASS
    handoff: timing-ff-shift-crake_oce PASS
    handoff: lef-crake_tile PASS
    handoff: lef-crake_oce PASS
    HANDOFF PASS

The manifest names commit ``52b621b`` with a clean tree. Against release
1.1's it adds the four shift views and the SRAM monitor among the testbench
files, has the ECO top's database, DEF, GDS, abstract, views, netlist and SPEF
in the top's folder, and the tile's new abstract (routing and cut layers
only); the tile's other files differ only in the GDS's time stamps.

Figures
-------

From the reports of this run (``build/signoff/*/report.json``).

============================== =============== =============== ===============
Figure                         ``crake_tile``  ``crake_oce``   ``crake_oce_eco``
                                               (frozen)        (handed off)
============================== =============== =============== ===============
Setup at SS                    +47.6 ps        +158.6 ps       +147.2 ps
Hold at FF                     +10.9 ps        +10.1 ps        +10.1 ps
Hold at SS                     +29.6 ps        +30.2 ps        +30.2 ps
Setup in shift mode at SS      +9,110.6 ps     +5,647.8 ps     +5,647.7 ps
Clock latency at SS            143.5 ps        319.1 ps        319.1 ps
Port skew                      4.9 ps          10.5 ps         10.5 ps
Static IR drop, worst rail     0.22%           1.62%           1.62%
Power at TT, workload          7.76 mW         231.0 mW        231.0 mW
Cells placed                   14,783          32,747          32,769
Cell area                      2,196.0 um2     4,901.4 um2     4,903.3 um2
Die area                       3,659.9 um2     118,273 um2     118,273 um2
Wire length                    89,965 um       912,244 um      912,786 um
Mutants, default draw, bench   28/30, 16/20    28/30, 17/20    28/30, 17/20
alone (the release's score)
DRC markers outside the stock  0 (36 windows)  0 (250 windows) 0 (250 windows)
Frozen: cells added, removed,  --              --              22, 0, 0, 0;
moved, resized; nets rerouted                                  278
============================== =============== =============== ===============

The tile's and the frozen top's figures equal release-1.1's, and the ECO top's
equal run eco-1's. The ECO's worst setup path is pose buffer 1's ``ce_in``
through its guard (``runs/eco-1.rst``). The release scores the mutants with
the bench alone, since the sign-off command counts no extra bench at a
release; run eco-1 drew 30 of 30 and 18 of 20 with the ECO's extra bench. All
three ``record`` checks passed against ``runs/signoff.csv``.

Not checked: the DRC deck's other windows in this run, devices in LVS (ASAP7
has no LVS deck), the SRAMs' timing and power beyond their typical-only views,
the monitors on netlists, and ``scan_en`` switching at the functional period in
any view (the guard stage's own report times it: setup +2.4 ps at SS, hold
+38.6 ps at FF, ``runs/eco-1.rst``). Equivalence against the RTL holds
``scan_en`` at 0; the guard itself is proved by the own check ``sram-guard``.
