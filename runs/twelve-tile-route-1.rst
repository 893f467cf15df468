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
The stages before the ECO stage gave the same databases. With the couplings
scaled, the repair found two endpoints under its 20 ps margin, on the
northern row's load bus (``g_row[0].u_sequencer.load_data[11]``), and
resized 13 cells, which left them at 20.5 ps.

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

Sign-off
--------

``signoff run signoff/crake_oce_12tile.toml --record`` on the repaired top
gave SIGNOFF PASS with 30 checks passed (faults 9 of 9; the two release-only
faults, flat timing and crosstalk, run at a release) and renewed the
derivative's rows of ``runs/signoff.csv``::

    figures: bench_cycles_per_trajectory=1024 synth_cells=17319 die_area_um2=92513 ... power_mw=196.84
        period_ns=0.937 setup_slack_ns=0.12889 hold_slack_ns=0.010359 ...
    SIGNOFF PASS crake_oce_12tile: 30 passed; not applicable: frozen, antenna, rebuilt, record

Static IR is 2.15% against the top's 2.2% share, with 28 bump sites. Port
skew is 8.9 ps. The default mutant draw caught 29 of 30 and 19 of 20, and
27 of 30 and 18 of 20 with the bench alone. The 34,327 placed cells of the
top and 12 tiles of 14,783 give 211,723 cells in the macro.

What was not done
-----------------

Only the repair factor of the 1.2 GHz grade was tried. No other layout
setting of the sixteen-tile top was changed for the derivative. The IR drop
keeps 0.05 points of its share, and no denser bump array was tried, because
the bump rule of the sixteen-tile top (a centred array at a 50 um pitch)
gives 28 sites here and its bump file is committed for the released top.
