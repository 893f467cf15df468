tile-place-2: spreading the tile's logic over its width
=======================================================

The routed tile of release-1 had its east fifth nearly empty, and global
routing left 104 gcell edges inside the router's 25% reserve, all of them
horizontal and all on bit-slice register columns. This run looked for the
cause and took the tile back through sign-off with the fix.

Cause
-----

The congestion report of release-1 put the edges on the columns of T2, T3,
T4 and T5 (x = 35.9, 41.0, 57.0 and 62.7 um), 41 of them on T3's single
column alone. Every row of a full column holds a scan flop with five pins, so
the wires that cross the column horizontally share the tracks that those pins
leave. T3's column stood 2.9 um east of T2's pair, because the gap before each
group followed only the logic that feeds it (62 um2 for T3), with a floor of
2% of the logic total. The pair and the single column made one wall about
9 um wide that all traffic from the multipliers had to cross.

The placement density was 0.65 against a placed utilization of 59.4%. At that
target the placer packs the multiplier logic west of x = 75 um and leaves the
seven short stages (T6 to the result, about 100 um2 of logic in 20 um of
width) nearly alone in the east. By cell count per 5 um strip, release-1 had
700 to 1,100 cells in every strip up to 75 um and 216 and 31 in the last two.

Runs
----

Each variant was taken from the bit-slice stage to global route, and the
chosen one to GDS. Setup is the flow's own at SS after global route and its
repair. Edges are the router's count of gcell edges over the adjusted
capacity after repair; no edge in any run was short of real tracks.

=============================== ======= ============ ===========
Variant                         Edges   Setup (ps)   Hold FF (ps)
=============================== ======= ============ ===========
release-1: floor 2%, 0.65       104     +24.5        +6.5
floor 2%, density 0.62          108     +18.3        +8.7
floor 2%, density 0.60          92      +27.3        +9.2
floor 6%, density 0.65          72      +21.8        +6.2
floor 6%, density 0.62          58      +25.6        +7.8
floor 6%, density 0.60          26      +27.2        +8.7
floor 10%, density 0.60         156     +22.8        +9.3
floor 6%, 2.16 um column gap    151     +14.7        +6.1
=============================== ======= ============ ===========

Density alone moved little. A floor of 6% opened the gap before T3 to 3.3 um
and before each short stage to about 2.4 um, and with a density at the
placed utilization the logic spread into the east (strips at 75 and 80 um
went from 364 and 216 cells to 669 and 308). The two further variants were
tried once each, to see whether more of the same helped: a floor of 10% took
width from the multipliers, whose own columns then carried 48 edges, and a
wider gap inside a group split each pair but left the walls as wide. Both
were dropped.

Fix
---

The bit-slice plan gives each group's gap a floor of 6% of the logic total
(``flow/crake_tile/bitslice_plan.tcl``), and the tile places at a density of
0.60 (``crake_tile_DENSITY`` in the Makefile). The remaining 26 edges lie on
the columns of T4 and T5.

Figures before and after
------------------------

The routed figures are the sign-off command's, from a whole run on the new
tile (``signoff run signoff/crake_tile.toml``).

========================= =============== ===============
Figure                    release-1       tile-place-2
========================= =============== ===============
Global route edges        104             26
Detailed route passes     5 to 0          5 to 0
Setup at SS               +42.5 ps        +40.6 ps
Hold at FF                +10.2 ps        +11.9 ps
Cells placed              14,219          14,587
Cell area                 2,135.1 um2     2,161.5 um2
Wire length               87,633 um       90,033 um
Power                     7.60 mW         7.68 mW
Static IR drop            0.30%           0.20%
========================= =============== ===============

From the run's log::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    FAIL  record       14 of 15 items passed
            fail wire_length_um: 90033, recorded as 87633 (within 1.75e+03)

Every other check passed. The record failed only because the layout changed,
and ``runs/signoff.csv`` was renewed from the final run of both levels. The
setup slack of the tile moved by 1.9 ps, within the run-to-run spread of the
variants above, and the flow's own routed setup went from +33.4 to +34.2 ps.

The top was rebuilt on the new tile's views. Its synthesis reads the tile's
Liberty view, and the small change in the tile's port arcs gave a different
top netlist (worst estimate -103 ps against -22 ps, both before layout). The
top then closed with less room: +57.7 ps of setup at SS against +123.0 ps,
35,461 cells against 32,143, and 120 gcell edges in its routing reserve
against 24, most of them in the central channel. The top's figures at sign-off are in the
release record.

Not checked: the variants were each placed once, with one seed, so the
spread between them is partly placement noise. The new picture is
``images/crake_tile_routed.png``.
