vt-mix-1: power and slack by threshold class
============================================

This analysis splits the power of the release-1 layouts by threshold class and
counts the SLVT cells that sit on paths within 5% of the period. It changed no
layout. The figures come from one run of::

    python3 scripts/vt_power.py --out build/vt_power

which runs ``scripts/vt_power.tcl`` in OpenSTA (sta 3.1.0) twice a level. Each
session reads the level's final netlist (``build/LEVEL/views/LEVEL.v``), the
parasitics that the sign-off run extracted (``build/signoff/LEVEL/parasitics``)
and, at TT, that run's activity of the workload (``build/signoff/LEVEL/activity``,
the bench's ``+test=workload`` run, 5,302 ns). These sign-off reports are the
ones of the release-1 build. Power is at TT, the corner of the sign-off power
check, since neither configuration sets ``[power] corner``. Slack is setup at
SS in functional mode, with the constraints' 5% OCV and 28 ps uncertainty.
Leakage at SS is given for comparison.

The question
------------

"Power Performance Tradeoffs in Design for SoCs" (Zyuban and Strenski,
section I, hardware intensity) shows that energy spent to shorten delay
should have the same marginal cost in every pipeline stage, because the
aggregate hardware intensity is the energy-weighted sum of the stages'. "Design
and Optimization of Processors for Energy Efficiency" (Azizi, section 4.1.2)
notes that the threshold voltage moves dynamic energy and leakage differently.
For this design the question is whether the SLVT cells sit on the paths that
need their speed, and what they cost in leakage and dynamic power where slack
is left over.

Power by class
--------------

The clock network is listed apart from the logic, because the clock tree is
built from SLVT buffers. A cell counts as clock network when an output carries
a clock. Neither level has RVT cells. Figures are in mW at TT.

Tile, one placement:

================ ====== ======== ========= ======= ======= ===== ==========
Class            Cells  Internal Switching Dynamic Leakage Total SS leakage
================ ====== ======== ========= ======= ======= ===== ==========
LVT logic        12,204 3.528    2.262     5.790   0.0136  5.803 0.121
LVT clock gate   1      0.001    0.001     0.002   0.0000  0.002 0.000
SLVT logic       1,931  0.479    0.427     0.907   0.0173  0.924 0.098
SLVT clock tree  83     0.320    0.547     0.867   0.0021  0.869 0.012
All              14,219 4.328    3.237     7.566   0.0330  7.599 0.231
================ ====== ======== ========= ======= ======= ===== ==========

The total equals the sign-off command's ``power_mw`` of 7.5986 mW to 0.1 uW.

Top level:

=========================== ====== ======== ========= ======= ======= ======= ==========
Class                       Cells  Internal Switching Dynamic Leakage Total   SS leakage
=========================== ====== ======== ========= ======= ======= ======= ==========
LVT logic                   31,663 10.712   5.406     16.117  0.0432  16.161  0.394
SLVT logic                  57     0.005    0.015     0.020   0.0008  0.021   0.004
SLVT clock tree             423    1.854    3.130     4.983   0.0095  4.993   0.057
Standard cells              32,143 12.570   8.550     21.121  0.0536  21.174  0.455
``crake_tile``, 16 at 7.599                                           121.578
SRAMs by their Liberty view 10     28.734   0.000     28.734  1.289   30.023
SRAMs, ``power.macro_mw``   10                                        54.000
All                                                                   226.775
=========================== ====== ======== ========= ======= ======= ======= ==========

The sign-off command gives 227.536 mW. Of the 0.76 mW (0.3%) between them,
0.45 mW is switching on the SRAMs' read data, which this analysis gives as
zero, and 0.31 mW is spread over 4,691 of the top's standard cells, at most
2.3 uW a cell and most of it in long-wire buffers. The sign-off run reads its
own copies of the SRAM and tile timing views, whose clock-to-output arcs are
written differently from the views read here. That is the likely cause, and
it was not traced further.

Over the whole macro (16 tiles and the top), the SLVT logic draws 14.8 mW,
the SLVT clock tree 18.9 mW and the LVT cells 109.0 mW. Leakage at TT is
0.28 mW in SLVT logic, 0.04 mW in the SLVT clock tree and 0.26 mW in LVT,
which is 0.25% of the macro's power.

Slack of SLVT cells
-------------------

Cells are binned by the worst setup slack at SS over their outputs, against
5% of the period (46.85 ps) and 10% (93.7 ps). For a clock buffer this is the
worst slack of the paths that it clocks. The timer's worst slack is +42.55 ps
on the tile and +123.3 ps on the top, against the sign-off run's +42.5 ps and
+123.0 ps.

===== =============== ====== ============= =============== ========= ===========
Level Class           Cells  Under 5%      5% to 10%       Over 10%  Not timed
===== =============== ====== ============= =============== ========= ===========
tile  SLVT logic      1,931  97            1,301           533       0
tile  SLVT clock tree 83     14            36              33        0
tile  LVT             12,205 43            3,112           8,967     83
top   SLVT            480    0             0               480       0
top   LVT             31,663 0             0               30,944    719
===== =============== ====== ============= =============== ========= ===========

In the tile, 111 of the 2,014 SLVT cells (5.5%) sit on paths within 5% of the
period, 97 of them logic. In the top, none of the 480 do. Over the macro this
is 1,776 of 32,704 SLVT cells (5.4%). The cell counts equal those of the
project's Vt check (tile 14.2% SLVT, top 1.5%).

Findings
--------

At the workload's activity and TT, leakage is 0.4% of the tile's power, so the
SLVT cells cost power mainly through their dynamic energy, and half of that is
the clock tree. The SLVT logic is 13.6% of the tile's cells, 12% of its power
and 52% of its leakage (42% at SS).

Only 5% of the SLVT logic is on paths within 5% of the period, and 28% has more
than 10% left. In the terms of the reference, most of the tile's SLVT cells
spend leakage and internal energy on paths that do not set the clock, so their
marginal cost is higher than that of the few near-critical ones. The leakage
at stake is small: the SLVT logic outside the margin leaks 0.016 mW a tile at
TT (0.26 mW over the macro, 0.11% of its power) and 0.092 mW a tile at SS. A swap to LVT also changes delay, and 1,301 of those cells lie within 10%
of the period, so any recovery needs its own timing run. That is later work.

The top's SLVT cells are its clock tree, 423 of 480, and no top path is within
5% of the period.

What this leaves out
--------------------

* The SRAMs have typical-only views. Their power is the Liberty figure plus
  the assumed 6 mW a bank and 3 mW a pose buffer of ``power.macro_mw``, which
  the sign-off command adds to the Liberty figure, so each bank counts about
  9 mW. The top's totals are estimates.
* One workload: the activity is that of the ``+test=workload`` run, from a
  simulation without cell delays, so glitch power is left out. The tile's
  activity is that of ``g_row[0].g_tile[0]``, and every placement counts with
  it.
* Dynamic power at SS and FF was not computed, and hold slack was not binned.
* The top is timed through the tile's Liberty views, so its bins leave out
  paths inside the tiles, and no path was binned flat across the hierarchy.

The release-1.0 layouts
-----------------------

The same script ran again on the release-1.0 build, after the tile was spread
and the top rebuilt (``python3 scripts/vt_power.py --out build/vt_power`` in
the clean checkout of ``0f1d392``). Power is at TT, in mW.

============= ====== ======== ========= ======= ======= ================
Level, class  Cells  Internal Switching Leakage Total   Within 5% of the
                                                        period
============= ====== ======== ========= ======= ======= ================
tile LVT      12,496 3.554    2.286     0.0139  5.854   0
tile SLVT     2,191  0.532    0.460     0.0202  1.012   0
tile SLVT clk 96     0.338    0.558     0.0023  0.898   0
top LVT       32,069 10.768   5.658     0.0443  16.470  0
top SLVT      52     0.012    0.013     0.0008  0.025   0
top SLVT clk  626    2.164    3.141     0.0098  5.315   0
============= ====== ======== ========= ======= ======= ================

The tile's standard cells total 7.7642 mW, equal to the sign-off command's
``power_mw``. The tile's worst setup slack is now 47.6 ps, just over the 5%
margin of 46.85 ps, so no cell of either level sits on a path within it;
1,204 of the tile's 2,287 SLVT cells lie within 10% of the period. SLVT logic
is 14.9% of the tile's cells without the clock tree and 55% of its leakage at
TT, and the top's SLVT cells are nearly all its clock tree.
