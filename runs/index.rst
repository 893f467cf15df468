Layout runs
===========

Each run that decided something has a record in this folder. WNS and TNS are
setup at SS in functional mode; hold is the worst of SS and FF. Overflow is
global routing's, DRC the router's count.

============== ========== =============== ========= ========== ===== ======== ======= ==================
Run            Level      Stage reached   WNS (ps)  TNS (ps)   Hold  Overflow DRC     Cell area (um2)
============== ========== =============== ========= ========== ===== ======== ======= ==================
tile-place-1   crake_tile placement       0 (+48)   0          +0.3  not run  not run 2,063
tile-route-1   crake_tile sign-off        0 (+42.5) 0          +10.2 0        0       2,135
top-place-1    crake_oce  placement       -1,572    -1,154,300 +0.6  150,000  not run 8,028
top-place-2    crake_oce  placement       0 (+76)   0          -2.4  701      not run 4,208
top-place-3    crake_oce  placement       0 (+91)   0          +0.3  not run  not run 4,884
top-route-1    crake_oce  sign-off        0 (+123)  0          +10.1 0        0       4,853
release-1      both       sign-off        0 (+42.5) 0          +10.1 0        0       2,135 / 4,853
tile-place-2a  crake_tile global route    0 (+18.3) 0          +8.7  0        not run 2,138
tile-place-2b  crake_tile global route    0 (+27.3) 0          +9.2  0        not run 2,139
tile-place-2c  crake_tile global route    0 (+21.8) 0          +6.2  0        not run 2,125
tile-place-2d  crake_tile global route    0 (+25.6) 0          +7.8  0        not run 2,163
tile-place-2e  crake_tile global route    0 (+22.8) 0          +9.3  0        not run 2,166
tile-place-2f  crake_tile global route    0 (+14.7) 0          +6.1  0        not run 2,129
tile-place-2   crake_tile sign-off        0 (+40.6) 0          +11.9 0        0       2,162
top-route-2    crake_oce  sign-off, part  0 (+57.7) 0          +9.9  0        not run 5,181
top-xtalk-2a   crake_oce  routed          0 (+63.2) 0          +8.0  0        0       5,147
top-xtalk-2b   crake_oce  routed          0 (+65.8) 0          +6.6  0        0       5,147
top-xtalk-2c   crake_oce  routed          0 (+69.7) 0          +7.3  0        0       5,147
top-xtalk-2d   crake_oce  routed          0 (+71.1) 0          +7.8  0        0       5,216
closure-1      both       sign-off        0 (+47.6) 0          +10.1 0        0       2,196 / 4,901
release-1.0    both       sign-off        0 (+47.6) 0          +10.1 0        0       2,196 / 4,901
release-1.1    both       sign-off        0 (+47.6) 0          +10.1 0        0       2,196 / 4,901
eco-1          ECO top    sign-off        +147.2    0          +10.1 0        0       4,903
release-1.2    all three  sign-off        0 (+47.6) 0          +10.1 0        0       2,196 / 4,903
g1200-trial-1  tile 1200  placement       0 (+29.3) 0          +0.5  not run  not run 2,172
g1200-trial-1  top 1200   placement       0 (+22.3) 0          +1.1  not run  not run 4,575
g1200-trial-1  top 1200   routed          0 (+21.2) 0          +10.6 0        0       not kept
g1200-route-1  tile 1200  sign-off        0 (+35.6) 0          +8.9  0        0       2,248
g1200-route-1  top 1200   sign-off        0 (+44.6) 0          +10.3 0        0       5,125
release-1.3    all five   sign-off        0 (+35.6) 0          +8.9  0        0       see record
d12-trial-1    top 12     placement       0 (+78.5) 0          +0.8  not run  not run 4,661
d12-trial-1    top 12     routed          0 (+119)  0          +10.6 0        0       4,847
d12-route-1a   top 12     sign-off, part  0 (+129)  0          +10.4 0        0       4,871
d12-route-1    top 12     sign-off        0 (+129)  0          +10.4 0        0       4,872
release-1.4    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
d12-buffers-1  top 12     placement       0 (+69.7) 0          -0.0  not run  not run 4,558
d12-buffers-2  top 12     placement       -10.2     -10.2      -0.3  not run  not run 3,523
d12-buffers-2  top 12     global route    0 (+67.8) 0          +8.5  19 (r)   not run 3,761
d12-buffers-2  top 12     sign-off        0 (+115)  0          +10.1 19 (r)   0       3,830
release-1.5    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
g1200-bufs-1   top 1200   placement       0 (+10.8) 0          +0.8  not run  not run 4,336
g1200-bufs-1   top 1200   global route    0 (+59.9) 0          +8.3  2 (r)    not run 4,597
g1200-bufs-1a  top 1200   routed          0 (+46.8) 0          +10.0 2 (r)    0       4,821
g1200-bufs-1   top 1200   sign-off        0 (+61.4) 0          +9.9  2 (r)    0       4,883
release-1.6    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
release-1.7    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
eco-2          crake_oce  sign-off        0 (+124)  0          +10.1 0        0       4,904.0
release-1.8    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
eco-3 p1       top 1200   detailed route  not timed not timed  --    --       574     --
eco-3 p3       top 1200   detailed route  not timed not timed  --    --       1,406   --
eco-3 p4       top 1200   routed          -321.2    -87,847    +10.5 --       0       4,870.3
eco-3 p5       top 1200   detailed route  not timed not timed  --    --       2,011   --
eco-3 p7       top 1200   routed          0 (+34.5) 0          +10.5 --       0       4,870.1
eco-3          top 1200   sign-off        0 (+61.4) 0          +9.9  --       0       4,883.4
release-1.9    all six    sign-off        0 (+35.6) 0          +8.9  0        0       see record
============== ========== =============== ========= ========== ===== ======== ======= ==================

Placement runs have ideal clocks, so their hold figures say little. The runs
tile-place-2a to 2f are the variants of tile-place-2's record, taken to global
route, in its table's order without the chosen one. The routed figures are
the sign-off command's, but for top-xtalk-2a to 2d, which are the flow's own
flat timing as extracted in the crosstalk check (runs of top-crosstalk-2, in
its table's order). closure-1 is the run of both levels that renewed
``signoff.csv``, and release-1.0 and release-1.1 the clean-checkout runs of
the release, which gave the same figures. Their WNS is the tile's (the top's is +158.6 ps).
eco-1 is the sign-off run of the ECO top that renewed its rows of
``signoff.csv``. release-1.2 is the clean-checkout run of the tile, the
frozen top and the ECO top; its WNS is the tile's, and its cell area the
tile's and the ECO top's (the ECO top's setup is +147.2 ps, the frozen top's
figures equal release-1.1's). Overflow
counts edges short of real tracks; the edges
that only cut into the router's reserve are given in each record (104 in
tile-route-1, 26 in tile-place-2).

The rows g1200-trial-1 and g1200-route-1 are the 1.2 GHz grade's runs
(``grade1200-trial-1.rst``, ``grade1200-route-1.rst``), at 833 ps. The trial's
routed top is the flow's own extraction as read by the crosstalk check, with
release 1.2's settings. The route run's rows are the sign-off command's, at
the layouts that renewed the grade's rows of ``signoff.csv``; its variants are
in the record.
release-1.3 is the clean-checkout run of all five levels. Its WNS and hold
are the 1.2 GHz tile's, the least of the five, and its layouts are byte-equal
to those of grade1200-route-1 and release-1.2's flow.

The rows d12-trial-1 and d12-route-1 are the twelve-tile derivative's runs
(``twelve-tile-trial-1.rst``, ``twelve-tile-route-1.rst``). d12-route-1a is
its first routed top, signed off without faults and record; the route run's
final row is the sign-off run that renewed the derivative's rows of
``signoff.csv``. The derivative's global routes cut into the router's reserve
on 7 edges, against 3 for the sixteen-tile top, and short of real tracks on
none.
release-1.4 is the clean-checkout run of all six levels. Its WNS and hold are
the 1.2 GHz tile's, the least of the six, and its layouts are byte-equal to
those of release 1.3 and twelve-tile-route-1.
d12-buffers-1 is the diagnosis of the twelve-tile top's buffering
(``twelve-tile-buffers-1.rst``); its row is the one setting tried there, at
placement, which is not in the layout.
d12-buffers-2 is its cause and recovery (``twelve-tile-buffers-2.rst``):
the derivative placed without the layout tool's crosstalk cures, and its
ECO stage's second hold repair with no coupling counted. The placement's
worst path is a top chain's output port, which the later repairs met; its
sign-off row is the run with ``--record`` that renewed the derivative's rows
of ``signoff.csv``. "19 (r)" counts the gcell edges of the global router's
congestion report, whose demand passes the capacity left after the routing
reserve; they were not split into those short of real tracks and the rest
(7 in release 1.4 by the same count).
release-1.5 is the clean-checkout run of all six levels. Its WNS and hold are
the 1.2 GHz tile's, the least of the six; the five released levels' layouts
are byte-equal to release 1.4's and the derivative's to d12-buffers-2's.
g1200-bufs-1 is the 1.2 GHz top placed without the layout tool's crosstalk
cures (``grade1200-buffers-1.rst``). g1200-bufs-1a is its first routed layout,
which passed every check of the sign-off command but the record and failed the
project's crosstalk check at four ends; the sign-off row is the layout with the ECO stage's coupled
setup repair at a 50 ps margin, and the run with ``--record`` that renewed the
grade's top's rows of ``signoff.csv``. "2 (r)" counts the gcell edges of the
global router's congestion report (14 in release 1.5 by the same count), each
of which still had free tracks.
release-1.6 is the clean-checkout run of all six levels. Its WNS and hold are
the 1.2 GHz tile's, the least of the six; the 1.2 GHz top's layout is
byte-equal to g1200-bufs-1's and the other five levels' to release 1.5's.
release-1.7 repeats it from a clean checkout with the turnover check after an
early end; every level's layout is byte-equal to release 1.6's.
eco-2 is the pose store's write-ready mend as a second scripted stage on the
ECO top (``eco-2.rst``), 9 cells; its row is release 1.8's sign-off of the ECO
top. The same stage on the derivative's release 1.7 layout gives setup
+102.2 ps and 3,830.8 um2. The 1.2 GHz grade's attempts, which did not close,
are in the record.
release-1.8 is the clean-checkout run of all six levels. Its WNS and hold are
the 1.2 GHz tile's, the least of the six; the tiles', the frozen top's and
the 1.2 GHz top's layouts are byte-equal to release 1.7's.
eco-3 is the same mend on the 1.2 GHz top by a stage of its own on its
released layout (``eco-3.rst``). Its trials p1 to p7 ran on the released
``15_fill`` database; "detailed route" marks those whose route did not close,
with the violations left. p4 closed but took the ready signal from the
buffers' write strobe, which comes too late. The sign-off row is the run with
``--record`` on the working build that renewed the grade's top's rows of
``signoff.csv``, but for its power, which lacked the tile's report.
release-1.9 is the run of all six levels from two clean checkouts: the
1.2 GHz grade's part ran again on a later commit after its tile's record
check failed on the new power. Its WNS and hold are the 1.2 GHz tile's; every
level's layout but the 1.2 GHz top's is byte-equal to release 1.8's.
