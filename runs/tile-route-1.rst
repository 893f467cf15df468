tile-route-1: the tile to GDS and sign-off
==========================================

The tile was taken from its placement through clock tree, repair after the
tree, global route, detailed route, the ECO stage, fill and the GDS merge,
and the sign-off command was run on it in full. It decided that the tile's
views can be handed to the top.

================= ============ ============= ======= ============= ======
Stage             Setup SS     Hold SS / FF  Cells   Cell area     Util
================= ============ ============= ======= ============= ======
placed, ideal     +48.0        +9.2 / +0.3   13,562  2,063 um2     59.4%
clock tree        +29.6        -22.3 / -22.2 13,645  2,078 um2     59.8%
repair after tree +30.1        +24.8 / +6.5  14,016  2,114 um2     60.9%
global route      +24.5        +25.0 / +6.5  14,151  2,130 um2     61.3%
detailed route    +33.8        +24.9 / +8.3  14,151  2,130 um2     61.3%
ECO               +33.4        +33.8 / +9.2  14,218  2,135 um2     61.5%
================= ============ ============= ======= ============= ======

Slacks are in ps, from the flow's own extraction. The clock tree uses SLVT
buffers with a 15 ps skew bound: 145 ps of latency at SS and 92 ps at FF,
against about 200 ps with LVT buffers. Detailed routing went from 1,489
violations to 0 in five passes, and the ECO added 67 hold buffers and ended
with 0.

Global routing left 104 gcell edges inside the router's 25% reserve, by 105
tracks in all and at most 2 an edge, on the full bit-slice register columns,
where each flop brings data, scan, scan-enable and clock wires across. No
edge was short of tracks, and detailed routing was clean.

From the sign-off command's run (``build/signoff/crake_tile``)::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: 11092 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    figures: power_mw=7.5986 setup_slack_ns=0.042547 hold_slack_ns=0.010235
    SIGNOFF PASS crake_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 36 of the die's 45 windows. The LVS check traced metal
and vias to the cells' pins, since ASAP7 has no LVS deck. The picture is
``images/crake_tile_routed.png``.
