twelve-tile-buffers-1: where the twelve-tile top's buffers come from
====================================================================

Diagnosis of the twelve-tile top's buffering against the sixteen-tile top's,
on the work build of release 1.4's sources (commit 3349a0e, whose layouts are
release 1.4's). This record is a diagnosis in progress: the cause is narrowed
but not closed, no fix has been taken to routing, and no layout changed.

Tools written for it
--------------------

``flow/report_buffers.tcl``, run by ``make LEVEL-buffers STAGE=S`` (for
``crake_oce`` and ``crake_oce_12tile``), traces every buffer and inverter that
the layout added back to the net that its first non-repeater driver drives,
and counts them by the class of that net (``reports/S.buffers.rpt``, and the
200 root nets with most repeaters in ``reports/S.buffer_nets.rpt``). Its
classes name the row broadcasts, tile results, SRAM pins, scan and the band's
units; cells that synthesis left without a unit name fall under ``other``.
The check has not yet been seen to fail on a bad input: it is a report, not a
pass or fail check, and nothing gates on it.

The other probes below were scratch scripts in the session's build folder and
are not committed; their figures stand only as read here.

Buffers by stage
----------------

Buffer cells (``BUF*``) in each stage's DEF, taps and fill aside.

=================== ============= =============
Stage               Sixteen tiles Twelve tiles
=================== ============= =============
7_scan_stitch       25            25
8_place_timing      8,400         14,807
9_place_detail      8,533         14,940
15_fill             11,729        16,546
=================== ============= =============

Nearly all of the twelve-tile top's extra buffers are in place after the
timing-driven placement (stage 8). By name, 14,797 there come from the
placer's own repair, which its log puts at +50.7% of the cell area in its
first pass against +29.5% for the sixteen-tile top. The clock tree, global
route and ECO stages add about the same in both tops (3,200 and 1,600).

By net class, after the timing-driven placement
-----------------------------------------------

From ``make LEVEL-buffers STAGE=8_place_timing`` (repeaters, buffers and
inverters the layout added, by the class of the root net):

==================================== ============= =============
Class                                Sixteen tiles Twelve tiles
==================================== ============= =============
all                                  8,399         14,806
scan (of which scan_en's tree)       1,073 (720)   2,027 (717)
SRAM pins                            976           2,219
tile results into result repeater    280           789
result repeater into the egress      249           496
unnamed cells into tiles             3,411         4,703
unnamed cells among themselves       1,221         1,905
==================================== ============= =============

By pin, with the same path lengths
----------------------------------

Repeaters in front of each SRAM and tile input pin, and behind each output
pin, with the mean distance from the root driver to the pin. Left: the
placed stage 8 as released. Right: the same first-pass placement with the
placer's repair turned off and the released repair after it (scratch run).

=================== ================= ================= ================= =================
Pins                Stage 8, 16 tiles Stage 8, 12 tiles No placer repair, No placer repair,
                    (reps / mean um)  (reps / mean um)  16 tiles          12 tiles
=================== ================= ================= ================= =================
bank wd_in (1,024)  1,835 / 121       3,033 / 109       2,241 / 103       4,371 / 99
bank rd_out (1,024) 321 / 62          947 / 59          345 / 64          1,000 / 58
tile box_data       1,915 / 76        3,286 / 78        1,822 / 73        2,870 / 73
tile load_data      1,530 / 79        1,789 / 66        1,059 / 61        1,670 / 62
tile result_cost    166 / 82          539 / 86          164 / 72          524 / 81
=================== ================= ================= ================= =================

The twelve-tile top puts two to three times as many repeaters on nets of the
same length. Two-pin nets after the repair for slew, load and fanout alone
(``repair_design`` on stage 7, share of nets that got a buffer):

=================== ============= =============
Length              Sixteen tiles Twelve tiles
=================== ============= =============
tile driven, 40 um  0%            100%
tile driven, 60 um  0%            92%
tile driven, 90 um  38%           97%
cell driven, 50 um  0%            52%
cell driven, 100 um 86%           100%
=================== ============= =============

What it is not
--------------

Each probe was run on stage 7 of both tops, repairing slew, load and fanout:

- The estimated wires are equal: the parasitics written for one tile's
  ``result_cost[0]`` net (47 um in twelve tiles, 50 um in sixteen) give
  0.175 fF and 33 ohm a micron in both, a slew of 68 and 70 ps against the
  320 ps limit, and 641 ps of setup slack in both.
- Moving that net's register to the same offsets from the tile pin in both
  tops: the twelve-tile top buffers it from 46 um, the sixteen-tile top not at
  70 um.
- Not the outline: the twelve-tile top given the sixteen-tile die and core
  still buffered it. Not the clock (a 3 ns period), scan_en (held at 0), the
  output loads, the fast corner, buffer pruning, the price of period
  (``-area_per_period`` 0.3), ``-spend_slack``, or the coupling setting in
  the derivative's environment: each left the count within 1%.
- Untimed probe nets (a BUFx2 driving a BUFx2) were left unbuffered to 120 um
  in both tops, in the band and in the central channel.
- With the eight object-store banks unplaced the net was no longer buffered;
  with banks 4 to 7, bank 0 or the pose buffers unplaced it still was, and
  disconnecting the banks' write data, address, read data or clock pins did
  not change it.

So the repair buffers timed nets of the twelve-tile top as too long at about
half the length that it allows in the sixteen-tile top, with equal wires,
slews and slack, and the difference goes with the eight placed SRAM banks
together. The rule inside the repair that ties the two has not been found;
the repair's own messages say only that it buffers nets whose limits are met
"too narrowly for what routing may add" (1,233 nets against 996). The
timing-driven placer's repair, which runs the same repair on its rough
placement, carries the difference into stage 8.

One setting tried
-----------------

Placing with the placer's repair turned off (``-keep_resize_below_overflow 0``,
in a derivative-only copy of ``flow/place_timing.tcl``) and the released
repair after it gave, at placement: 13,218 buffers against 14,940, 30,530
cells against 32,274, cell area 4,558.3 um2 against 4,661.0, setup +69.7 ps
against +78.5 ps, hold at FF 0.0 ps against +0.8 ps before the tree. It was
not routed, and it is not in the layout: it removes 12% of the buffers while
the doubling above remains.

Open
----

- The cause inside the repair is not found; no fix is in the layout, which is
  release 1.4's.
- The same repair acts in the sixteen-tile tops; what it costs them is not
  measured here.
