top-route-1: the top to GDS and sign-off
========================================

The top was taken from its placement (top-place-3) through clock tree,
repair after the tree, global route, detailed route, the ECO stage, fill and
the GDS merge with the tile's GDS, and the sign-off command was run on it in
full.

================= ========= ============= ======= ===========
Stage             Setup SS  Hold SS / FF  Cells   Cell area
================= ========= ============= ======= ===========
placement         +87.7     ideal clocks  28,786  4,545 um2
clock tree        +53.1     -40.2 / -32.1 29,209  4,613 um2
repair after tree +41.5     +23.7 / +7.4  30,653  4,733 um2
global route      +77.3     +27.0 / +9.5  31,698  4,829 um2
detailed route    +118.7    +26.4 / +9.0  31,698  4,829 um2
ECO               +118.7    +30.3 / +9.9  31,838  4,840 um2
sign-off          +122.9    +10.1 (FF)    32,143  4,853 um2
================= ========= ============= ======= ===========

Slacks are in ps; the stage figures are the flow's own extraction, the last
row the sign-off command's.

Three faults were found and fixed on the way:

* Global routing first overflowed by 57,793 tracks. Repair on the global
  routes had added 33,162 buffers, most of them the layout tool's crosstalk
  cures on nets into and over the tiles, which no limit asks for. The cures
  were turned off, and the top keeps less routing reserve on M6 and M7 (0.1
  in place of 0.25). 24 gcell edges then cut into the reserve by 24 tracks in
  all, with no edge short of tracks.
* One M4 spacing fault at the join of the two stacked pose buffers would not
  clear in detailed routing. The buffers now stand 1.92 um apart.
* The static drop was 2.78% on VDD and 3.05% on VSS, over the top's 2.2%
  share. The M7 straps were made twice as dense and the M8 and M9 straps set
  at a 5.4 um pitch, and the bump feed points were written again: 1.62% and
  1.63%.

Fencing the egress east of the banks and a placement density of 0.35 were
both tried and gave worse timing, and were dropped.

The clock tree runs from ``clk`` at the south centre, 398 SLVT buffers with a
20 ps skew bound. The tree builder balanced the tiles' clock pins against the
tiles' internal latency from their timing views, and the SRAMs hang on the
register tree.

====== ============== =============== =============== ============== =========
Corner Top registers  SRAM clock pins Tile clock pins Tile registers Skew
====== ============== =============== =============== ============== =========
SS     336.5 ps       334 to 344 ps   183 to 205 ps   325 to 345 ps  19.5 ps
FF     213.5 ps       211 to 222 ps   120 to 131 ps   212 to 222 ps  16.5 ps
====== ============== =============== =============== ============== =========

The sign-off command's run passed every check but ``record``, which had no
row for the top yet: power 227.5 mW (each tile counted with its own run's
7.6 mW), static drop 1.63%, port skew 9.5 ps against 46.9 ps, clock slew 22 ps
against 60 ps. The SRAM timing rests on the kit's typical-only views and is
an estimate. The picture is ``images/crake_oce_routed.png``.
