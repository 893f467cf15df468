top-crosstalk-2: closing the crosstalk bound at the top
=======================================================

top-crosstalk-1 bounded the release-1 layouts and found no top path below
zero. After the tile was spread (tile-place-2), the top was synthesized again
on the new tile's views and gave a slower netlist, and the same bound then
failed at the top. This run found the causes and fixed them in the top's
layout scripts. Every figure is from ``make check-crosstalk`` on the layouts
of each step, in functional mode, in ps.

Failing paths
-------------

On the tile-place-2 layouts the bound left 9 ends of the top below zero::

    crosstalk: func coupling x2 ss setup top -33.5 ps, g_row[3].u_repeater.load_data_west[20]$_DFF_P_/QN
        -> g_row[3].g_tile[0].u_tile/u_sets.load_input_data[20]$_DFF_P_/D
    crosstalk: func coupling x2 ss setup top -29.0 ps, u_ingress.skid_count[1]$_DFF_P_/QN
        -> u_ingress.id_value[8]$_DFFE_PP_/D
    crosstalk: func coupling x2 ss setup top -25.6 ps, g_row[3].u_repeater.load_data_west[33]$_DFF_P_/QN ...
    crosstalk: func coupling x2 ss setup top -16.7 ps, g_row[0].u_repeater.box_west[28]$_DFF_P_/QN ...

Two kinds of path failed. The row broadcasts ran from the repeater in the
central channel to the outer tiles, about 310 um behind an INVx1 and a chain
of BUFx2 and BUFx3, with bus bit beside bus bit on M6 and M7. With each
coupling counted twice, their slews reached 150 to 220 ps. The ingress's ID
registers (``u_ingress.id_value``) had been placed at x = 319 um beside the
egress, which reads them, so the parser's logic path from the skid buffer's
count ran 280 um through seven buffers to reach them. The plan has the egress
keep its own copy of the IDs so that this wire runs from register to
register (review finding R9), but the placer had moved the ingress's end.

Fixes
-----

Each fix was taken to GDS and bounded again.

============================================ ======= ======= ======= =======
Step                                         Top     Top     Tile    Top
                                             as ext. x2      x2      hold x0
============================================ ======= ======= ======= =======
tile-place-2 layouts                         +67.5   -33.5   +18.0   +4.5
long wires spaced twice on M6 and M7         +63.2   -2.4    +18.0   +8.0
the same, three times for the tile buses     +65.8   -17.4   +18.0   +6.6
twice, and 20 ps setup margin in repair      +69.7   -41.7   +18.0   +7.3
the same, and ID registers by the ingress    +71.1   +9.3    +18.0   +7.8
the same, and the outline and cell fixes     +150.4  +66.6   +21.5   +10.2
============================================ ======= ======= ======= =======

Double spacing on M6 and M7 (``flow/crake_oce/route.tcl``) goes to every net
between a tile's box, load or result pins and the registers behind the
buffers on the way, and to every other signal net whose pins span 60 um or
more. It took the top's coupled share from 44.7% to 39.8% and the broadcasts
from -33.5 to -2.4 ps. Three times the spacing on the tile buses gave no
further gain and was dropped. The setup margin of 20 ps in the repairs after
global route (``crake_oce_SETUP_MARGIN``) makes repair keep room for the
bound on every path within reach. On its own it moved the worst end to the
ingress path, which the placement caused, and guiding the 32 ID registers
into a region beside the ingress (``flow/crake_oce/macros.tcl``) closed that.
A tried slew limit of 100 ps in the top's repair added about 10,000 buffers
and lost 80 ps of setup, and was dropped.

The last row of the table is the final layout. Between the two last rows the
top's rows and grid were moved one row inside the south and north edges, and
the clock inverters were barred from data repair, which changed the tile's
repair and with it the tile's views. The top was synthesized again on those
views, and this netlist closed with far more room (+150.4 ps as extracted
against +71.1 ps). Much of the last row's gain therefore comes from the new
netlist, not from the fixes above.

Figures at the final layout
---------------------------

::

    coupling: the 20 most coupled nets carry 321.6 of 652.4 fF coupled (49.3%)
    crosstalk: func top wires 160385 fF, coupled 63122 fF (39.4%)
    crosstalk: func coupling x2 ss setup top worst slack 66.6 ps, g_row[3].u_repeater.box_west[50]$_DFF_P_/QN
        -> g_row[3].g_tile[0].u_tile/u_datapath.t0_box_cos[10]$_DFF_P_/D
    crosstalk: func coupling x2 ss setup tile worst slack 21.5 ps
    crosstalk: func coupling x0 ff hold top worst slack 10.2 ps
    crosstalk: func coupling x0 ff hold tile worst slack 11.1 ps
    CROSSTALK PASS

The tiles' own paths are now judged by the check as well, and meet the bound.

Not checked: the variants were each routed once, so part of the spread
between them is placement noise. What the bound leaves out is listed in
top-crosstalk-1 and holds here too.
