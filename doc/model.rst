Reference model and test cases
==============================

The reference model, ``model/crake_model.py``, defines every result bit of
crake-oce. It follows the specification's separating-axis test, trajectory
scoring and batch rules, and it is written from the specification and the
interface document alone, not from the RTL. It needs Python 3.11 and its
standard library, nothing else.

Separating-axis test
--------------------

``sat_test(pose, ego_half_length, ego_half_width, box, radius)`` runs one
test and returns ``(collision, addend, saturate, stages)``. The addend is the
squared shortfall. When ``saturate`` is set the shortfall is 4,096 or more and
the addend is not used, because the cost goes straight to 16,777,215.
``stages`` holds every intermediate value under the specification's names, so
you can compare a tile stage by stage:

============================ ==================================================
Key                          Value
============================ ==================================================
``dx``, ``dy``               centre offset
``rc``, ``rs``               relative cosine and sine
``p0`` to ``p3``             absolute centre projections
``ac``, ``as``               absolute relative cosine and sine
``r0`` to ``r3``             radii on the four axes
``g0`` to ``g3``             gaps
``margin``                   largest gap
``shortfall``                inflation radius minus margin, 0 when none
============================ ==================================================

A box whose present bit is clear gives no collision and no addend, though its
stages are still filled in. ``floor11`` is the only shift in the model.

Engine
------

``run_case(events)`` takes the events of a case file and returns the expected
results in batch and lane order. It scores each trajectory when its last word
arrives, against the current configuration and the frame contents written
before it. A batch closes on its fourth trajectory, on the end-of-batch flag
or at a configuration or frame header, and batches are numbered in closing
order from 0. The numbering carries on across resets, so the results of one
tile always leave in increasing batch number. An unknown header kind is
dropped as one word and leaves the open batch open.

A reset loses the configuration, the open batch and every batch in flight. A
frame whose load the reset cut becomes undefined, while a frame that was
complete keeps its contents. The model raises ``UndefinedState`` when a
trajectory would use an undefined configuration or frame, and ``CaseError``
when a case ends inside a packet or with an open batch, whose results would
never leave.

Case files
----------

Each case is a pair of files in ``tests/cases``. ``NAME.in`` has one event per
line, a decimal code and a hexadecimal value:

==== ============================================================
Code Event
==== ============================================================
0    west stream word, 32 hex digits
1    engine reset for that many cycles, 0 for the minimum of 4
2    that many idle cycles with ``in_valid`` low
3    rate window for the testbench: the next ``W`` words (bits 63:32)
     must be taken in exactly ``C`` cycles (bits 31:0); the model
     ignores it
==== ============================================================

The word after a reset is always a header. ``NAME.exp`` has one line per
result:

=========== ===================================================
Column      Value
=========== ===================================================
ID          trajectory ID, 8 hex digits
COST        cost, 6 hex digits
COLLIDED    0 or 1
STEP        end step, 1 hex digit
BATCH       batch number in closing order, decimal
LANE        lane 0 to 3, decimal
SEGMENT     number of resets before the result, decimal
=========== ===================================================

Every result of the last segment must leave exactly once. A result of an
earlier segment may be lost to the reset that ends it, but it must never leave
twice or after that reset.

Running the model
-----------------

To print the expected results of a case, or to check a stored expectation,
run::

    python3 model/crake_model.py tests/cases/reconfig.in
    python3 model/crake_model.py tests/cases/reconfig.in tests/cases/reconfig.exp

To regenerate every case, or only some, run::

    python3 model/gen_cases.py
    python3 model/gen_cases.py extremes reset

The generator uses a fixed seed for each case, so the files come out the same
on every run. It prints the size of each case, an estimate of its length in
clock cycles, counts of the tests it contains, the holds it expects and the
goals that the case meets. It stops with ``FAIL`` when a goal is missed. The
estimate follows rows, batch slots and the three holds only, and it leaves out
back-pressure, so take it as a size guide.

The model's own checks run with ``python3 tests/model/test_model.py`` (or
under pytest). They cover three hand-worked tests, the two-boxes-heading-west
case, the shortfall of exactly 4,096, the batch and reset rules and a stream
whose unused bits are filled at random. One check
replaces the floor shift by a shift that truncates toward zero and fails
unless the hand-worked tests then fail. To see the whole suite fail that way,
add ``--broken``.

Test cases
----------

Every case loads its frames and configuration before its first trajectory.

============== ====== ======== ================================================
Case           Words  Cycles   Contents
============== ====== ======== ================================================
``workload``   1,603  5,300    One frame and one configuration, then 64
                               trajectories in 16 full batches, so every row
                               runs four batches back to back. No test
                               collides, and 18% of the tests fall inside the
                               inflation radius. Every trajectory also meets
                               near ties of the ego-axis gaps (see below). The
                               testbench measures throughput and records
                               activity on this case.
``collisions`` 2,845  13,500   Four batches open the case in which every lane
                               ends in a collision with the deep box in steps
                               3 to 6, which saturates the cost. Each row is
                               still busy when the next of them closes, so
                               every tile gets one. Then collisions in steps
                               0, 1, 2, 3, 5, 7, 14 and 15, touching (margin
                               0), shallow and deep ones. A lane collides early
                               while the others run on, a batch ends entirely
                               in step 0, and further batches follow on the
                               same rows. Batches of 1, 2 and 3 trajectories
                               end with the end-of-batch flag. Last come 60
                               batches for the early turnovers (see below).
``reconfig``   3,571  6,400    Frame 1 loads while batches run on frame 0, a
                               configuration then selects frame 1, and frame 0
                               is reloaded while frame 1 is in use. Five
                               configurations with different extents and radii
                               change between back-to-back batches. One
                               partial batch is closed by a frame header and
                               one by a configuration header. The 18 batches
                               fill all eight slots and reuse each.
``extremes``   3,598  11,800   Headings of 0, 90, 180 and 270 degrees, ego and
                               box both at (-2048, 0), vectors with -2048 and
                               2047 components and the zero vector, centres at
                               -2^19 and 2^19 - 1, half-extents of 0 and 2,047,
                               inflation radius 4,095 against a margin of -1,
                               cost saturated by accumulation without a
                               collision, absent boxes on top of the ego, a
                               step with no box present and unknown header
                               kinds, two of them inside an open batch. The
                               case ends with the single-box tests (see
                               below), a held reload of frame 0 and four
                               batches of the radius 2 test on it.
``reset``      2,535  4,100    A minimum-length reset cuts a trajectory while
                               results are in flight, a second cuts a frame
                               load while a batch runs, and a reset of 9
                               cycles cuts a configuration packet. A fresh
                               configuration, frame and trajectories follow,
                               and a last batch uses the frame that was loaded
                               before the first reset.
``pressure``   5,756  39,700   80 batches of 1 to 4 trajectories for the
                               eight batch slots, meant to run with
                               ``out_ready`` high in 1% of the cycles. Every
                               unused bit is random, and every payload word
                               carries the trajectory kind in bits 127:124.
                               The case opens with one round for each row
                               (see below). Then eight long batches hold every
                               slot when a second configuration arrives, three
                               batches later a third configuration writes the
                               first one's set while its batches still run and
                               is held, and a reload of frame 0 closes a batch
                               on that frame and is held until the batch has
                               been read.
``stream``     3,564  9,200    Three trajectories without end of batch after a
                               configuration, whose 27 words the engine must
                               take in 27 cycles, then a reset. Then 18
                               batches on two frames, streamed while the rows
                               read the pose buffers, and batches closed by
                               end of batch, a fourth trajectory, a
                               configuration header and a frame header, each
                               with a rate window (``tests/cases/README.rst``).
============== ====== ======== ================================================

The cycle column is the generator's estimate. The ``collisions``,
``reconfig``, ``reset`` and ``pressure`` cases place their collisions on three
boxes per step that lie far from the road (a deep one of 2,047 x 2,047, one
that is met at a margin of exactly 0 and a shallow one at -35). The other
boxes are placed so that they clear every trajectory of the case.

Which row takes a batch is free, and a fault can sit in one tile or one row
sequencer alone, so every special test must reach all 16 tiles. The
generator cannot see the rows, so the cases are built to spread their
batches. In a simulation of the RTL the row field of the results showed every
tile with four ``workload`` trajectories and the four saturating
``collisions`` batches on rows 0 to 3.

Single-box tests
~~~~~~~~~~~~~~~~

Some faults of the datapath change a result only for one exact value of one
gap, projection or floor, which the scenes of the other cases never reach.
The ``extremes`` case therefore ends with a frame 1 whose few present boxes
stand in zones at least 75,000 apart, each met by the pose of its own zone. A
pose heads east in every step except the step of its box, where it takes
the heading in the table. A pose with a heading of zero length collides with
every box of zero heading however far away, so the two such poses use it in
step 1, where no box of zero heading is present. Every box is of class 0
with a radius of 400, and the ego is 300 x 100 unless the table says
otherwise. The radius 2 box stands in frame 1 and in the reloaded frame 0.

=============== =============== ====================== ===== ==================== ==============================
Test            Pose heading    Box offset, heading,   Step  Gaps g0 to g3        What it shows
                                half-extents
=============== =============== ====================== ===== ==================== ==============================
gap 1           (2047, 0)       (0, 1125), (0, 0),     0     -300, 1,024, -50,    a gap of 1,024 is not taken
                                50 x 50                      -50                  as zero
gap 2           (0, 0)          (4153, 151),           1     -300, -100, 4,100,   bit 12 of gap 2 in the
                                (2047, 0), 50 x 50           100                  box-axis comparison
projection 3    (0, 0)          (0, 524644),           1     -300, -100, -50,     bit 19 of projection 3
                                (2047, 0), 50 x 50           524,337
ego x           (2047, 0)       (500, 0), (0, 0),      0, 15 199, -100, -50, -50  a collision needs the ego x
                                50 x 50                                           axis too
radius 3        (2047, 0)       (0, 648), (2047, 0),   0     -349, -502, -349,    bit 10 of radius 3 (ego
                                50 x 50                      -501                 300 x 1,100)
radius 2        (2047, 0)       (1100, 0), (2047, 0),  15    -50, -149, -49,      bit 10 of radius 2 (ego
                                50 x 50                      -149                 1,100 x 100)
early           (2047, 0)       (0, 0), (2047, 0),     2     -349, -149, -349,    a collision in step 2
                                50 x 50                      -149
bank 3          (2047, 0)       (749, 0), (2047, 0),   all   399, -149, 399,      every object of bank 3 of
                                50 x 50                      -149                 frame 1 adds 1 to the cost
product         (759, 1901)     (-31, 1261),           3     372, -16, 325, 34    the projection 0 sum is an
                                (-618, 1951), 591 x 50                            exact multiple of 2,048
rotation        (-1654, -1205)  (-1615, -2074),        4     385, -356, 218, 238  the relative sine sum lies
                                (-918, -1830),                                    394 below a multiple of 2,048
                                2,047 x 50
=============== =============== ====================== ===== ==================== ==============================

The trajectories of these tests are sent in this order:

#. Four one-lane batches on frame 0, so that every row reads frame 0 while
   frame 1 loads.
#. The frame 1 load, then a configuration with the 300 x 1,100 ego and one
   batch with the radius 3, ego x and bank 3 tests.
#. An idle time of 1,300 cycles, then a configuration with the 300 x 100
   ego and four full batches. Each has the early test in lane 0, the ego x
   test in lane 1 and the bank 3 test in lane 2 or 3, so that the rows take
   them in turn and one of them runs on every row. Each row then reserves
   its next batch in step 15 of a batch whose lane 0 ended in step 2.
#. Three one-lane batches on frame 1 (product, rotation and ego x tests),
   which fill slots 4 to 6, and a configuration on frame 0 with a one-lane
   batch that takes slot 7.
#. A reload of frame 0, which must be held while slot 7 alone still reads
   frame 0.
#. An idle time of 1,300 cycles, then a configuration on frame 0 with the
   1,100 x 100 ego and four full batches of the radius 2 test. Each lane
   runs to step 15, so the rows take the batches in turn and the test runs on
   all 16 tiles.

Near ties
~~~~~~~~~

The margin is the larger of the two ego-axis gaps and the two box-axis gaps.
A wrong choice between the two ego-axis gaps shows in the cost only when the
two gaps lie close together, both lie above the box-axis gaps, and the margin
is inside the inflation radius. Outside a collision this needs a box turned by
up to 2 degrees against the ego and placed beside one of its corners, because
a box-axis gap exceeds the tie otherwise. The generator slides such a box
along the ego's y axis until the two gaps are 1 to 7 apart, and keeps it when
it clears every other trajectory of its step. For each of the 64 workload
trajectories it adds ties until a misread of any of bits 1 to 21 of either
gap would change that trajectory's cost, which takes about five ties each.
The goal fails when a trajectory misses a bit or saturates its cost, which
would hide the ties. Bit 0 is left out, because it needs ties exactly 1
apart and takes ten times as long to place.

Early turnovers
~~~~~~~~~~~~~~~

The time from a batch whose lanes all ended early to the row's next batch
depends on the step of the last end and on the size of the next batch
(specification, Turnover after an early end). The ``collisions`` case ends
with 60 batches for these turnovers. Four clean ones fill the rows while the
queue fills behind them. Then every pair of a last end step (0, 7 or 14) and
a batch size (1 to 4) comes four times in a shuffled order, with a clean
batch of random size after every sixth, which keeps the queue full, so each
early end is followed by a closed batch. Every lane of an early batch
collides at or before the batch's last end step, one lane exactly there, so
the batch ends in that step. The batch that a row takes next is the head of
the queue, which the generator cannot choose, hence the repeats and the
shuffle. In simulations of the
RTL at four and at three row groups every pair of last end step and next
batch size was met on some row, and every row had an early end. With
``+bp=long`` the results of earlier batches wait at the east port, and the
rule on the results of the batch before holds some reservations.

Pressure rounds
~~~~~~~~~~~~~~~

A row reserves its next batch only once every result of the batch before the
running one has left the east port. A row that reserved too early shows only
when a tile then holds three results, which needs slow results and a row
that runs short batches while the others are busy. Each round of the
``pressure`` case therefore opens with four batches that the rows take in
turn: the round's row gets one that ends in step 7, and the others get ones
that end in step 3 or 4 and then three long batches. Five short batches
follow, whose lanes all collide in step 0 or 1, and they fall to the round's
row alone while the results of the opening batches still drain. An idle
time of 7,000 cycles lets every result leave before the next round. The RTL
gives a batch that two rows could take to the row of lower index, which is
why each opening batch must still run when the next one closes. With another
choice the rounds still pass, but a round may miss its row.
