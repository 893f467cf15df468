drc-coverage-1: further DRC windows on the release layouts
==========================================================

The sign-off command runs the kit's DRC deck on a sample of windows: 36 of the
tile's 45 and 250 of the top's 1,247. This run drew further windows with
``--seed`` on the layouts of release-1.0 (the final DEFs of the work build and
of the clean checkout are equal, byte for byte), to see how much of each die
the deck has read, and whether any window holds a marker outside the classes
that stock blocks break too.

What was run
------------

::

    signoff run signoff/crake_tile.toml --only drc --seed N --out build/so/drc-tile-sN    (N = 1 to 6)
    signoff run signoff/crake_oce.toml --only drc --seed N --out build/so/drc-top-sN      (N = 1 to 4)
    $PYTHON_EXE scripts/drc_windows.py --die W H --windows TOTAL RUN_FOLDERS ...

Each draw runs its windows in parallel on every core, so the draws ran one
after the other rather than side by side. ``scripts/drc_windows.py`` locates
each window clip that a run leaves in its ``drc/`` folder on the die's grid
of windows (9 x 5 for the tile, 43 x 29 for the top) and counts the union
over the runs. The default draw is the sign-off run's own (closure-1, on
the same layouts).

Union after each draw
---------------------

==================== ======= ===== ===================== ==========
Level and draw       Drawn   New   Union                 Time (s)
==================== ======= ===== ===================== ==========
tile, default        36      36    36 of 45 (80.0%)      326
tile, seed 1         36      6     42 of 45 (93.3%)      401
tile, seed 2         36      1     43 of 45 (95.6%)      249
tile, seed 3         36      1     44 of 45 (97.8%)      200
tile, seed 4         36      1     45 of 45 (100%)       224
tile, seed 5         36      0     45 of 45 (100%)       202
tile, seed 6         36      0     45 of 45 (100%)       149
top, default         250     250   250 of 1,247 (20.0%)  1,506
top, seed 1          250     123   373 of 1,247 (29.9%)  839
top, seed 2          250     82    455 of 1,247 (36.5%)  1,244
top, seed 3          250     59    514 of 1,247 (41.2%)  1,141
top, seed 4          250     60    574 of 1,247 (46.0%)  732
==================== ======= ===== ===================== ==========

Counted again in drc-coverage-2, whose window scoring corrects one clip's
place, seed 4 added 61 windows, not 60, and the top's union is 575 of 1,247
(46.1%).

Every draw of both levels passed: 0 markers outside the stock classes. The
stock classes held about 10,300 to 10,900 markers in each tile draw and about
226,000 to 230,000 in each top draw, which the command does not judge.

The tile is covered whole after four further draws. The top's draws do not
fall evenly on the die: the four draws added 123, 82, 59 and 60 new windows, and the union gathers in the central channel and the west
part of the band, where the top's own cells and most of its wires lie, while
windows over the tiles and the east part of the band are seldom drawn. At
about 60 new windows a draw, the other 673 would take more than eleven further
draws, and each top draw took 12 to 21 minutes of the command's time with the
machine shared. The draws were stopped after four, about 1.5 hours of machine
time with the tile's, at 46.0% of the top's windows.

Map of the top's windows after the last draw, north row first (``#`` drawn,
``.`` not)::

    #....#.#..#........####.#.....##.......##.#
    .....#..##..#....#.#####.#....#..#...#....#
    #...##....#.#....#.####...#....#.....##....
    ..##...##.##.#......###.........#..##...#.#
    ....##....##.....#..###.#.#.#...##...#..#..
    #..#..###.###...#.#####.##.##.#.#.#.#..#.#.
    ....##.#..#..##.#....#.........##..........
    #....##.#.##.#......##..##.#.##.####.##.##.
    .#......####.##...#.####..####.#...........
    ##..##############################.#.#.....
    .#..###..#########################...#.#...
    ###...#.####.#.#########.###.##.#.#........
    ##..#.#..###..##..######.####.#.#.........#
    #......#.###..##.#.##########.#.#..#.......
    .#.#.#...####.##.##.#########..##........#.
    .#......#.#.##.#########.###.#..##.........
    ##..#....###################.##.###.#..###.
    .#.......#####.###.#####.###.##.##...#...#.
    #.#####.#####################.####...#.####
    .##...#.############################.....#.
    ..##..#.#.##.###########.#......#.......#.#
    #.#..#.##..#..#.##..########..#.....#...#..
    .#.#......#..#.##...###..#.#..#.#......#...
    ...#.##..####...##.#####...##..#..#..#.....
    ....#..##..#.......#####...........###.....
    ...#...#......##....###...#........#.##....
    .#..#...#.##..#..#..###...##...#...#.#.#...
    .....##.........#.#.#.#........##..........
    ....#....#.....#...##.#.#.......#.........#

Not checked: 673 windows of the top. Inside the tiles, the tile's own
layout is covered by the tile's draws, so what these windows leave out is
mostly the top's M6 and M7 wires over the tiles and the east part of the
band. The SRAMs have no layout and are read as their LEF pins.
