grade1200-trial-1: both levels at 833 ps with release 1.2's RTL
==================================================================

The 1.2 GHz grade was first synthesized and placed with release 1.2's RTL
unchanged (the committed sources with the SRAM scan-shift guard patch, and no
grade patch), the grade's constraints (833 ps, 28 ps and 8 ps of uncertainty,
5% OCV) and the released layout scripts, with scan flops and clock gates in::

    make GRADE=1200 crake_tile-report crake_oce-place
    make GRADE=1200 crake_tile-paths crake_oce-paths STAGE=...

The released grade was placed by the same scripts from commit ``c484abb`` in
a clean clone, for the figures at 937 ps. Both levels of the new grade were
then taken on to the routed database with the released settings, to see
whether the placed slack holds.

Placed figures
--------------

Setup at SS in functional mode, from the placement estimate.

=========================== ================= =================
Figure                      937 ps (released) 833 ps (trial)
=========================== ================= =================
Tile worst setup slack      +47.7 ps          +29.3 ps
Tile cells                  13,785            14,656
Tile SLVT share             14.5%             18.8%
Tile cell area              2,100.6 um2       2,171.9 um2
Top worst setup slack       +36.1 ps          +22.3 ps
Top cells                   29,030            29,310
Top SLVT share              0.2%              0.7%
Top cell area               4,556.7 um2       4,575.0 um2
=========================== ================= =================

Synthesis of the tile at 833 ps reported the clock met with 6 ps to spare
by its own estimate, for 13,024 cells and 1,876 um2 (12,411 cells and 1,817 um2 at
937 ps, met there with 3 ps to spare). It took the extra
speed from SLVT cells and larger drives on the projection and radius sums,
so the tile kept 3.5% of the period at placement without any change to the
RTL.

Worst paths by class
--------------------

Tile, placed, by pipeline stage (``10_place_detail_func.classes.rpt``)::

    t1 -> t2                                                     29.3 ps    124 endpoints
    t3 -> t4                                                     31.7 ps     69 endpoints
    t0 -> t1                                                     32.2 ps     39 endpoints
    t2 -> t3                                                     35.7 ps     18 endpoints
    t8 -> t9                                                     38.3 ps      7 endpoints

The worst tile path is still the T1 box sine into the T2 projection, a
QN of the sine register, an AND3 of fanout 15 and a chain of four full adders
into the projection's high half. At 937 ps the same class had +48.1 ps.

Top, placed, by unit (``9_place_detail_func.classes.rpt``)::

    u_pose_store.g_buffer -> u_pose_store.g_buffer               22.3 ps      8 endpoints
    u_egress.g_tile -> u_egress                                  28.8 ps     24 endpoints
    g_row.u_sequencer -> u_pose_store.g_buffer                   49.7 ps      8 endpoints
    out_ready -> u_egress                                        51.1 ps      1 endpoints

The named classes of the top, from the unit path report
(``reports/unit_paths.rpt``):

===================== ================= ================
Path                  937 ps            833 ps
===================== ================= ================
pose buffer select    over 80 ps        +22.3 ps
into the pose SRAM
result arbiter        +46.8 ps          +28.8 ps
row repeater into     +228.7 ps         +150.5 ps
the tile
SRAM read with the    +385.8 ps         +267.2 ps
bank rotation
bank address          +332.1 ps         +176.3 ps
===================== ================= ================

The pose buffer's worst path runs from ``last_row`` of buffer 1 through its
read address select to ``addr_in[7]`` of the pose SRAM, with three BUFx2
repeaters on the last 60 um. The row repeater stages keep 150 ps or more, so
their register count stays as it is, and the SRAM read with the bank rotation
keeps 267 ps.

Routed with the released settings
---------------------------------

============================ =============== ===============
Stage (flow's own figures)   Tile            Top
============================ =============== ===============
Clock tree                   +14.3 ps        -76.9 ps
Global route, repaired       +18.5 ps        -18.7 ps
Detailed route               +26.4 ps        -1.6 ps
ECO stage                    +26.3 ps        +16.2 ps
Hold at FF, routed           +8.2 ps         +10.6 ps
============================ =============== ===============

The top's flow figures include ``scan_en`` at the functional period, because
the layout reads the clocks file with ``scan_en`` free. At global route every
failing endpoint of the top started at ``scan_en`` (281 in the egress, 20 in
its tile slots, 14 in the ingress), with 40% of the period taken by the
port's budget. The functional paths alone were at -1.9 ps at most there, and
at the routed database their worst is +21.8 ps (``out_ready`` into the
egress). Sign-off's functional mode holds ``scan_en`` at 0. Its shift mode
held ``scan_en`` at 1 until release 1.8, so no sign-off mode timed these
paths then. From release 1.8 the shift mode times ``scan_en`` as an input at
10 ns, and its paths meet it at every level (``runs/release-1.8.rst``).

The tile's sign-off run on this routed database gave setup +35.6 ps and hold
+8.9 ps at FF.

Plan that followed
------------------

No class needs pipelining or a change to the RTL. The grade keeps release
1.2's RTL and the released layout scripts, and takes its speed from synthesis
and repair at the tighter clock. The plan is in the specification, under
"The 1.2 GHz speed grade".
