twelve-tile-route-1: the derivative routed, and its crosstalk margin
====================================================================

The trial's placement of ``crake_oce_12tile`` was taken through the clock
tree, routing, the ECO stage and fill with the sixteen-tile top's settings,
and signed off without faults and release bars::

    make crake_oce_12tile-gds crake_oce_12tile-views
    signoff run signoff/crake_oce_12tile.toml --only ...   (every check but faults and record)
    make own-checks OWN_LEVEL=crake_oce_12tile

Every check of the sign-off command passed on that first routed top (29
checks, with ``faults`` and ``record`` not run), and so did every own check.
The crosstalk bound, however, kept only 6.6 ps on the top's paths, against
66.6 ps on the released ECO top::

    crosstalk: func as extracted ss setup top worst slack 116.4 ps, out_ready -> u_egress.out_valid$_DFFE_PP_/D
    crosstalk: func coupling x2 ss setup top worst slack 6.6 ps, g_row[0].u_repeater.box_west[17]$_DFF_P_/QN
        -> g_row[0].g_tile[0].u_tile/u_datapath.t0_box_x[17]$_DFF_P_/D

Cause and fix
-------------

The worst path under the bound is the box bus of the northern row into its
outer west tile, the longest run of the row broadcasts, which the layout's
own repairs see only as extracted. The bound counts the couplings of the
tile's own input wires twice as well, which the top's repair cannot see
behind the tile's timing view. The 1.2 GHz grade met the same case with a
second functional setup repair in the ECO stage, with ``scan_en`` held at 0
and every coupling counted 2.5 times (``runs/grade1200-route-1.rst``). The
derivative takes that repair (``crake_oce_12tile_SETUP_COUPLING = 2.5``).
The stages before the ECO stage gave the same databases, and the repair
resized 13 cells on the northern rows' load and box buses::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    final |       0 |      13 |        0 |      0 |     0 |    +0.0% |   20.525 |        0.0 |      0 | g_row\[0\].u_sequencer.load_data\[11\]$_DFF_P_/D

Figures
-------

Own checks on the final database (``make own-checks OWN_LEVEL=crake_oce_12tile``).

===================================== ================= =================
Figure                                First route       With the repair
===================================== ================= =================
Crosstalk bound, setup at SS, top     +6.6 ps           +66.9 ps
Crosstalk bound, setup at SS, tile    +21.5 ps          +21.5 ps
Crosstalk bound, hold at FF, top      +10.1 ps          +10.1 ps
Flat setup at SS                      +41.3 ps          +41.3 ps
Flat hold at FF                       +10.6 ps          +10.6 ps
Skew across the hierarchy, SS / FF    35.6 / 29.7 ps    35.6 / 29.7 ps
Top as extracted, setup at SS         +116.4 ps         +116.4 ps
===================================== ================= =================

The first route's sign-off figures were setup +128.7 ps at SS, hold
+10.4 ps at FF, static IR 2.15% against the top's 2.2% share, 17,319
synthesized cells against the ceiling of 26,000, and 92,513 um2 against
98,500 um2.

What was not done
-----------------

Only the repair factor of the 1.2 GHz grade was tried. No other layout
setting of the sixteen-tile top was changed for the derivative.
