twelve-tile-trial-1: the derivative's top with three row groups
================================================================

The twelve-tile top was synthesized and placed from the derivative's copy of
the RTL (``rtl/`` with the SRAM scan-shift guard patch and
``derivative/crake_oce_12tile.patch``), the released top's constraints under
their own names, and the released top's layout scripts, which now count the
tile rows in the netlist. The tile is the released one::

    make crake_oce_12tile-place
    make crake_oce_12tile-paths STAGE=9_place_detail

The released sixteen-tile top was built again by the changed scripts, and
its DEFs at every stage from the floorplan to the final database are
byte-equal to release 1.3's, so the scripts' generalization moves nothing of
it.

Outline and floorplan
---------------------

The floorplan report (``reports/floorplan.json``) gave the outline that the
specification derives.

=========================== ===================== =====================
Figure                      Sixteen tiles         Twelve tiles
=========================== ===================== =====================
Outline                     421.2 x 280.8 um      396.576 x 233.28 um
Aspect                      1.50                  1.70
Die area                    118,273 um2           92,513 um2
Band                        91.79 to 189.02 um    43.74 to 141.50 um
Band use outside the SRAMs  13.8%                 15.8%
Tile column channels        9.99 / 24.95 / 9.99   7.61 / 24.95 / 7.61
Row channels                6.47 / 97.24 / 6.47   97.76 / 6.47
Bump sites                  40                    28
=========================== ===================== =====================

Placed figures
--------------

Setup at SS in functional mode, from the placement estimate.

=========================== ================= =================
Figure                      Sixteen tiles     Twelve tiles
=========================== ================= =================
Synthesized cells           20,539            17,341
Flops                       6,829             5,736
Worst setup slack           +36.1 ps          +78.5 ps
Hold at FF before the tree  -0.7 ps           +0.8 ps
Placed cells                29,030            32,274
Buffers                     8,533             14,940
SLVT share                  0.2%              0.2%
Top chains                  24 of 285 flops   24 of 239 flops
=========================== ================= =================

The timing-driven placement of the twelve-tile top added 48% to the cell
area in buffers and sizes, by the placer's own count, against 22% for the
sixteen-tile top, so it ends with 6,400 more buffers than the larger top,
12,561 of them named as rebuffers. The worst path still keeps 78 ps. The
buffers cost area in a band that is 84% empty and leakage at the top's 0.2%
SLVT share. The top's own cells still draw less than the sixteen-tile
top's (run twelve-tile-power-1).

Worst paths by class
--------------------

Only one endpoint was under 80 ps (``9_place_detail_func.classes.rpt``)::

    u_ingress -> u_ingress                                       78.5 ps      1 endpoints

That path runs from the ingress's ``slot_reading`` through the slot select
into the trajectory-ID copy, with three repeaters on its last wire into the
region that keeps the copy beside the ingress.

The named classes of the top, from the unit path report
(``reports/unit_paths.rpt``):

===================== ================= ================
Path                  Sixteen tiles     Twelve tiles
===================== ================= ================
result arbiter        +46.8 ps          +124.3 ps
ID select into the    +86.4 ps          +128.9 ps
east register
row repeater into     +228.7 ps         +183.5 ps
the tile
SRAM read with the    +385.8 ps         +333.3 ps
bank rotation
bank address          +332.1 ps         +339.2 ps
pose buffer read      +509.2 ps         +384.9 ps
into the sequencer
crossbar into the     +559.5 ps         +582.7 ps
row repeater
===================== ================= ================

The result arbiter over twelve tiles gains most, because it selects among
three rows' result repeaters. The classes that lose slack (row repeater into
the tile, SRAM read, pose read) keep over 180 ps, and none is near a reason
to add or remove a register. No unit has a path from a tile to the egress in
one cycle (``result_collection``), as in the sixteen-tile top, because the
result repeaters register every row's results.

Routed with the released settings
---------------------------------

The trial was taken on through the clock tree, routing, the ECO stage and
fill with the released top's settings (``make crake_oce_12tile-final``).

============================ =================
Stage (flow's own figures)   Twelve tiles
============================ =================
Clock tree, setup            +102.0 ps
Detailed route, setup        +119.2 ps
Fill, hold at FF             +10.6 ps
Detailed route DRC           0
============================ =================

Plan that followed
------------------

No class needs pipelining or an RTL change beyond the derivative's patch.
The derivative keeps the released top's layout scripts and settings, with the
row count taken from the netlist. The plan is in the specification, under
"The twelve-tile derivative".
