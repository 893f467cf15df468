vt-mix-2: power by threshold class in both speed grades
=======================================================

This analysis sets the power of the 1.2 GHz grade beside the 1.067 GHz
grade's, by threshold class, as energy of one separating-axis test. It
changed no layout. The figures come from::

    python3 scripts/vt_power.py --grade 1067 --out ...
    python3 scripts/vt_power.py --grade 1200 --out ...

run in the clone of the first release-1.3 candidate (commit ``b615175``,
see ``runs/release-1.3.rst``) on the reports of its sign-off runs. Its
layouts of all five levels are byte-equal to those of the release run. Each
session reads the level's final netlist, the parasitics that the sign-off
run extracted and, at TT, that run's activity of the ``+test=workload`` run,
which the bench ran at each grade's period. Slack is setup at SS in
functional mode, binned against 5% of each grade's period.

Energy of one test
------------------

Each tile runs one test a cycle in the workload (1,024 cycles a trajectory,
1,024 tests), so a tile's energy of one test is its power times the period,
and the macro's is its power times the period over 16.

================================ ============ ============ ========
Figure                           1.067 GHz    1.2 GHz      Change
================================ ============ ============ ========
Period                           937 ps       833 ps       -11.1%
Tile power at TT                 7.764 mW     8.806 mW     +13.4%
Tile energy of one test          7.275 pJ     7.336 pJ     +0.8%
Macro power at TT                231.01 mW    260.89 mW    +12.9%
Macro energy of one test         13.529 pJ    13.583 pJ    +0.4%
Tile SLVT share                  15.5%        19.0%        +3.5 pt
Tile cell area                   2,196.0 um2  2,248.0 um2  +2.4%
================================ ============ ============ ========

The SRAMs' assumed power scales with the clock (6 mW to 6.75 mW a bank), so
their energy of an access stays the same, and the macro's energy changes by
its logic alone.

The tile by class
-----------------

Energy of one test in pJ, at TT, and leakage at SS in mW.

============== ====== ====== ======== ======== ========== ==========
Class          Cells  Cells  Energy   Energy   SS leakage SS leakage
               1.067  1.2    1.067    1.2      1.067      1.2
============== ====== ====== ======== ======== ========== ==========
LVT logic      12,495 12,567 5.484    5.354    0.124      0.125
SLVT logic     2,191  2,858  0.948    1.137    0.114      0.143
SLVT clock     96     97     0.842    0.843    0.013      0.014
LVT clock gate 1      1      0.002    0.002    0.000      0.000
All            14,783 15,523 7.275    7.336    0.251      0.281
============== ====== ====== ======== ======== ========== ==========

Synthesis at 833 ps put 667 more cells into SLVT, and repair sized others up.
The SLVT logic's energy rose by 0.19 pJ a test, and the LVT logic's fell by
0.13 pJ, because its internal energy a cycle hardly changed while the cycle
shortened. Leakage is 0.5% of the tile's power at TT, so the extra SLVT cells
cost mainly dynamic energy. At SS their leakage rose by 26%, to 0.143 mW a
tile. The clock tree's energy of a test did not change.

At 833 ps, 195 of the tile's 2,955 SLVT cells (6.6%) and 168 of its LVT
cells sit on paths within 5% of the period (41.65 ps), and 2,260 SLVT cells
within 10%. At 937 ps no cell of the tile was within 5% (46.85 ps).

In the terms of "Power Performance Tradeoffs in Design for SoCs" (Zyuban and
Strenski, section I), the hardware intensity of the step from 937 ps to
833 ps is the relative change of energy over the relative change of delay:
0.8% over 11.1%, or about 0.07 for the tile and 0.04 for the macro. The
delay was bought cheaply, because the tile's energy is almost all dynamic and
the shorter cycle cost only the extra SLVT logic and the larger cells on the
paths that set the clock. A balanced design spends delay at the same
marginal energy in every stage. Here 76% of the tile's SLVT cells sit on
paths within 10% of the period, so the extra cells went where the clock is
set, and the 28% limit of the specification was not reached. Which stage
they went to was not counted.

The top
-------

The top's standard cells draw 24.58 mW at 1.2 GHz against 21.82 mW, 12.7%
more for 12.5% more cycles a second, so their energy of a cycle rose by
0.2%.
Its SLVT cells are 198 logic cells and 387 clock buffers, against 52 and 626.
The second setup repair of the grade's ECO stage added about 1,100 buffers,
which are LVT. No cell of the top is within 5% of the period in either grade.

What this leaves out
--------------------

* The SRAMs' power is their Liberty figure plus the assumed 6.75 mW a bank
  and 3.375 mW a pose buffer, so the macro's totals are estimates.
* The activity is that of one workload run, from a simulation without cell
  delays, so glitch power is left out. The tile's activity is that of
  ``g_row[0].g_tile[0]``, and every placement counts with it.
* Dynamic power at SS and FF was not computed.
* The top is timed through the tile's Liberty views, so its bins leave out
  paths inside the tiles.
