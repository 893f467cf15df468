drc-coverage-2: DRC windows over the ECO top's changes
=======================================================

The sign-off command runs the kit's DRC deck on 250 of the top's 1,247
windows. The ECO changed the frozen top in a few places: 22 guard cells,
the fillers beside them, and 278 rerouted nets (``runs/eco-1.rst``). This run
drew further windows on the ECO top, to see how many of the windows that hold
those changes the deck has read, and whether any holds a marker outside the
classes that stock blocks break too.

What was run
------------

On the working build, whose ECO final DEF is byte-equal to release-1.2's::

    signoff run signoff/crake_oce_eco.toml --only drc --seed N --out build/so/drc-eco-sN    (N = 1 to 8)
    $PYTHON_EXE scripts/drc_windows.py --die 421.2 280.8 --windows 1247 --map \
        --changed build/crake_oce/final/crake_oce.def build/crake_oce_eco/final/crake_oce.def \
        RELEASE_1_2/build/signoff/crake_oce_eco build/so/drc-eco-s1 ... build/so/drc-eco-s8

The draws ran one after the other, since each runs its windows on every
core. The default draw is the release-1.2 run's own. ``--changed`` is new in
``scripts/drc_windows.py``. It takes the windows that hold a cell whose line
differs between the two DEFs, and every window that a wire of a net with
differing routing crosses, as the ECO top's DEF routes it. Removed wires
leave no shapes and are not counted.

Each draw drew the same windows on the ECO top as the same seed had drawn on
the frozen top in drc-coverage-1. The default draws of the two tops in the
release-1.2 run matched too.

The window that a clip stands for
---------------------------------

The run first stopped on seed 7: ``scripts/drc_windows.py`` placed two of its
clips on one window. The script took the centre of the smallest layer extent
that spans a window. A clip keeps every shape that touches its window,
though, and in the windows along a tile's north edge that layer was M3,
whose shapes reached about half a row past the window, so that the centre
fell in the next row. Both clips stood just above a tile, one row apart. The script now scores each window of the grid by how much of it
each spanning layer's extent covers, takes the best, and stops when two
windows score within 5% of each other.

Counted again with the new scoring, the draws of drc-coverage-1 give the
same figures, except that seed 4 of the frozen top added 61 windows, not 60.
Its union is 575 of 1,247 windows (46.1%), not 574. The one clip that moved
(``window237`` of seed 4) holds the top's cells between y = 237.6 and
242.7 um, which lie in row 24 (232.4 to 242.1 um). The old centre put it in
row 25.

Union after each draw
---------------------

==================== ======= ===== ===================== ==========
Draw                 Drawn   New   Union                 Time (s)
==================== ======= ===== ===================== ==========
default (release)    250     250   250 of 1,247 (20.0%)  735
seed 1               250     123   373 of 1,247 (29.9%)  644
seed 2               250     82    455 of 1,247 (36.5%)  706
seed 3               250     59    514 of 1,247 (41.2%)  726
seed 4               250     61    575 of 1,247 (46.1%)  609
seed 5               250     52    627 of 1,247 (50.3%)  639
seed 6               250     48    675 of 1,247 (54.1%)  559
seed 7               250     41    716 of 1,247 (57.4%)  623
seed 8               250     32    748 of 1,247 (60.0%)  623
==================== ======= ===== ===================== ==========

Every draw passed: ``PASS drc 3 of 3``, no marker outside the stock classes.
Each held 226,000 to 230,000 markers in the 15 stock classes, which the
command does not judge.

The ECO's windows
-----------------

From the script's output::

    drc windows: ECO: 29 cells placed anew and 278 nets routed anew touch 151 windows; 131 of them drawn (86.8%)
    drc windows: ECO: 25 of the 29 cells placed anew lie in a drawn window
    drc windows: ECO cells in windows not drawn: FILLER_505_778 FILLER_506_778 scan_guard_pose1_ce scan_guard_pose1_we
    drc windows: ECO windows not drawn (column, row): (4,14) (6,14) (6,15) (7,18) (8,18) (12,17) (14,17) (16,15) (17,21) (17,22) (17,23) (18,21) (18,22) (18,24) (19,21) (19,22) (24,16) (24,17) (32,20) (34,18)

The 29 cells are the 22 guard cells and 7 fillers that the stage placed
again beside them. The default draw alone covered 67 of the 151 windows and
13 of the 29 cells. After eight further draws, 20 windows that the ECO
touched were still not drawn. They include window (4,14), which holds pose
buffer 1's two guard cells, and the nets routed north through the central
channel (columns 17 to 19, rows 21 to 24). Seeds 5 to 8 added 12, 4, 3 and
2 of the ECO's windows, so the draws were stopped after eight, about 1.5 hours
of machine time.

Map of the ECO's windows after the last draw, north row first (``#`` drawn,
``o`` touched and not drawn, ``.`` not touched)::

    ...........................................
    ...........................................
    ...........................................
    ..........#................................
    ..........##.....#o..#.....................
    ...........#.....o####.....................
    ..........##.....ooo##.....................
    ..........##....#ooo##.....................
    ..........##....#######.........o..........
    ....#############################..........
    ......#oo#########################o........
    ......######o#o#########o..................
    ......#..##...#######.##o#.................
    ......o........#o#.########................
    ....o#o........#.#.#.......................
    ...............#.###.......................
    ...............#...........................
    (rows 11 to 0: nothing touched)

What this shows and what it does not
------------------------------------

* The deck read 131 of the 151 windows that the ECO changed, and 20 of its
  22 guard cells, with no marker outside the stock classes. Pose buffer 1's
  two guard cells and 18 more windows of rerouted wires were read by the
  router's own rule check of the guard stage only (clean,
  ``build/crake_oce_eco/1_guard.drc.rpt``), not by the deck.
* Over the whole die the union is 748 of 1,247 windows (60.0%). The windows
  over the tiles and the east part of the band are still seldom drawn.
