mutants-draws: mutant draws at seeds 1, 2 and 3
================================================

The mutant check passed on the default draw at both levels, but other draws
had fallen below the bar of 26 of 30 over all modules. The check was run on
the default draw and on seeds 1, 2 and 3 at both levels, first with the bench
of commit ``2b14c20`` and then with the bench of commit ``b2d75d9``, which
adds the holds-kept check of the verification plan. Every run was

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants -j 4 [--seed N] --out DIR

with ``DIR`` as ``build/mut/before/LEVEL-sN`` before the bench change and
``build/mut/LEVEL-sN`` after it (``-default`` for the default draw).

============ ======= ============ ============ ============ ============
Level        Draw    All, before  All, after   Control,     Control,
                                               before       after
============ ======= ============ ============ ============ ============
crake_tile   default 28 of 30     28 of 30     16 of 20     16 of 20
crake_tile   1       27 of 30     27 of 30     19 of 20     19 of 20
crake_tile   2       26 of 30     26 of 30     17 of 20     17 of 20
crake_tile   3       26 of 30     26 of 30     19 of 20     19 of 20
crake_oce    default 28 of 30     28 of 30     17 of 20     17 of 20
crake_oce    1       26 of 30     26 of 30     14 of 20     14 of 20
crake_oce    2       24 of 30     24 of 30     16 of 20     16 of 20
crake_oce    3       25 of 30     25 of 30     15 of 20     15 of 20
============ ======= ============ ============ ============ ============

The scores did not change, and every draw kept the same survivors: the
holds-kept check caught no mutant of these draws that the bench had missed.
From the reports of the top's seed-2 and seed-3 draws::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 4 (all): rtl/crake_crossbar.v:70: u_crossbar.g_bank[3].reading stuck at 0 in '!reading', in the logic of u_crossbar.bank_write
    note: survivor 3 (all): rtl/crake_crossbar.v:61: u_crossbar.g_bank[2].address[2] inverted (Yosys's $mux, pin Y, bit 2 of 8)

Of the 35 survivors of the top's four draws, 13 are in the tile's clock gate
or in valid bits that only keep the gate open or lose a reset that a reset of
the minimum length makes up for, and 6 are in the pose-buffer read arbiter,
whose order the specification leaves free. Ten more change an order or a
time that the specification leaves free, or a value that no input reaches.
Four need new cases, and two need a figure that the specification does not
give. Of the tile's 22 survivors, 15 are in the gate, its valid bits and its
clock, and seven are arithmetic, of which six need new cases and one is never
reached. The verification plan (Mutants) lists each survivor with its
reason.

The gate was to be answered with a checker of the gated clock, bound into
the gate cell from the bench file, which is the one part of the gate that
keeps its name when the sign-off command flattens the design for mutants. It
caught four gate faults made by hand in copies of the RTL (the enable held
open or closed in reset, the clock pin inverted, a valid bit set in reset),
and it passed every run of the unchanged RTL, but the sign-off command's
design check refused it (``--only design,bench,coverage``, folder
``build/mut/check/crake_tile-dbc``)::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/crake_oce_tb.sv:62 bind ICGx1_ASAP7_75t_L

The checker was therefore not committed. The bench instead gained the
holds-kept check, which compares the times of held words at the pins with the
time that a batch must still read its frame. It was seen to fail on copies of
the RTL with the configuration hold, the frame 0 hold or the slot hold
removed. With the frame 0 hold of slot 7 alone removed (the top's seed-2
survivor 28) every run still passed, because no case holds frame 0 in slot 7
when frame 0 is loaded again. With the new check both levels passed
``--only design,bench,coverage`` (folders ``build/mut/check/crake_tile-dbc2``
and ``build/mut/check/crake_oce-dbc2``) and ``--only gatesim`` on the
netlists of release-1, linked into the build folder (folders
``build/mut/check/crake_tile-gatesim`` and
``build/mut/check/crake_oce-gatesim``, 24 of 24 items each).

The arithmetic survivors of the tile need only new data. Four of them were
tried with cases written with the model for this review: a configuration
with radius 400 for every class, a frame 0 whose only present box is object 0
of step 0 (class 0, half-extents 50 x 50), and one batch of four trajectories
whose 16 poses are all the same. Each case made its mutant's run fail (the
``.log.cmd`` of the run with ``+cases=``) and passed with no mutant on.

========= ========== =================== ===================== ==========================
Mutant    Ego L x W  Pose x, y, cos, sin Box x, y, cos, sin    Gaps g0 to g3
========= ========== =================== ===================== ==========================
tile 1/6  300 x 100  0, 0, 2047, 0       0, 1125, 0, 0         -300, 1,024, -50, -50
tile 1/9  300 x 100  0, 0, 0, 0          4153, 151, 2047, 0    -300, -100, 4,100, 100
tile 2/7  300 x 1100 0, 0, 2047, 0       0, 648, 2047, 0       -349, -502, -349, -501
tile 3/22 300 x 100  0, -262322, 0, 0    0, 262322, 2047, 0    -300, -100, -50, 524,337
========= ========== =================== ===================== ==========================

Two of the top's survivors were tried the same way. For top 1/2, the box of
object 0 stands at (500, 0) with a heading of zero length, so only the ego x
axis separates it (gaps 199, -100, -50, -50), and lane 1 of the first batch
on row 0 reported a collision at step 0. For top 2/28, seven one-trajectory
batches on frame 1 fill slots 0 to 6, an eighth on frame 0 takes slot 7, and
frame 0 is then loaded again. The holds-kept check failed 8 cycles after the
eighth batch closed::

    ERROR cycle 2213: word 2129 taken 8 cycles after batch 7 closed, which still uses the frame that the packet writes until step 15

Catching top 2/28 would raise the top's seed-2 score to 25 of 30, still
below the bar.

What failed or went unchecked:

* The top misses 26 of 30 at seeds 2 and 3. Ten of the eleven survivors of
  those draws change nothing at the ports under the specification, so the
  bar cannot be met there by any bench at the ports. The default draw, which
  the release uses, passes at both levels.
* The arithmetic survivors and four of the top's needed new cases from the
  model's generator, which this run did not change. The six tried cases
  above were not committed with it. The generator took them up later, with
  four more (see Single-box tests below).
* A row that walks an early-ended batch to step 15 (the top's seeds 1 and 3)
  is not caught, because the specification gives no figure for the time from
  the last lane's end to the next batch.
* The reasons for the survivors rest on the specification, on the RTL and on
  simulations of probed or changed copies of the RTL, one of them with a
  case written for the purpose (a configuration and batches with no gap
  after a reset). Neither the copies nor that case were committed.

Single-box tests
----------------

The six cases above, and tests for tile 2/24 and 3/9 and top 2/97 and
2/110, were then added to the ``extremes`` case by the model's generator
(commit ``c892362``, the single-box tests of the reference model document).
The stimulus for tile 2/24 and 3/9 was found with a changed copy of the
model's separating-axis test, in which the mutant's bit was forced, by a
random search over poses and boxes with the margin inside the radius. For
top 2/97 and 2/110 it follows from the RTL: a row reserves its next batch in
step 15, and a bank 7 write is dropped only while row 0 reads frame 0.

Each of the ten survivors was first made by hand in a copy of the RTL (one
placement only where the draw named one, by instance name), and the two
``extremes`` runs were simulated with Verilator against each copy. Every
copy failed at least one run:

========== ================================= =================================
Mutant     ``+test=extremes``                with ``+bp=random +stall=50``
========== ================================= =================================
tile 1/6   collision reported                collision reported
tile 1/9   cost                              cost
tile 2/7   collision missed                  collision missed
tile 2/24  cost                              cost
tile 3/9   cost                              cost
tile 3/22  cost                              cost
top 1/2    collision reported                collision reported
top 2/28   holds kept                        holds kept
top 2/97   turnover, 1,808 for 1,856 cycles  watchdog, three results lost
top 2/110  passed                            cost
========== ================================= =================================

The unchanged RTL passed all twelve runs, in 1.7 s together. The model's own
checks passed (14 of 14), a full regeneration changed only the
``extremes`` files, and ``signoff run signoff/LEVEL.toml --only
design,bench,coverage -j 4`` passed on both levels (folders
``build/mut/final/crake_tile-dbc`` and ``build/mut/final/crake_oce-dbc``,
bench 15 of 15 items in 20 s at each level). They passed again after the
documents were updated, in 23 s and 24 s on a loaded machine, and the folders
hold those second runs. The draws were run again at commit ``c892362``, two
at a time:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants -j 4 [--seed N] --out build/mut/final/LEVEL-sN

(``LEVEL-default`` for the default draw).

============ ======= ============ ============ ============ ============
Level        Draw    All, before  All, after   Control,     Control,
                                               before       after
============ ======= ============ ============ ============ ============
crake_tile   default 28 of 30     28 of 30     16 of 20     16 of 20
crake_tile   1       27 of 30     29 of 30     19 of 20     19 of 20
crake_tile   2       26 of 30     28 of 30     17 of 20     17 of 20
crake_tile   3       26 of 30     28 of 30     19 of 20     19 of 20
crake_oce    default 28 of 30     28 of 30     17 of 20     17 of 20
crake_oce    1       26 of 30     27 of 30     14 of 20     14 of 20
crake_oce    2       24 of 30     25 of 30     16 of 20     18 of 20
crake_oce    3       25 of 30     25 of 30     15 of 20     15 of 20
============ ======= ============ ============ ============ ============

All ten survivors were caught, and no other verdict changed. The default
draws kept their scores and their survivors. The top's seed-2 draw gave in
its log, and for the control draw in its ``report.json``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

What failed or went unchecked:

* The top still misses 26 of 30 at seeds 2 and 3, with 25 of 30 at each.
  Every survivor of those draws over all modules is one that the
  verification plan lists as not visible at the ports.
* Top 1/104 and 3/107 stay open, because the specification gives no figure
  for the time from a batch's last lane to the next batch.
* Top 2/110 is caught only by the run with random gaps.
* The test for top 1/2 reaches tile 1 of row 0 because four long batches
  closed back to back run on four rows. The bench does not check which row
  took which batch.
* The hand-made mutant copies, their simulations and the search for the
  tile 2/24 and 3/9 stimulus stayed in the build folder and were not
  committed. The case files themselves carry no line saying that they are
  generated, because their format has none. The case folder's README says
  so.

Monitors in an extra bench
--------------------------

The survivors that the ports do not show include the tile clock gate's, which
the specification defines (Clocks, reset and modes), and a pose buffer whose
write enable is held high, which breaks the rule that a trajectory word
writes both pose buffers in one cycle (Memories). Both show at the pins of a
kit cell or a macro, which keep their names when the sign-off command
flattens the design for mutants. Two monitors were therefore written, bound
by module name into ``ICGx1_ASAP7_75t_L`` and ``fakeram_256x64``
(``tb/crake_oce_gate_monitor.sv``, ``tb/crake_oce_pose_monitor.sv``; their
rules are in the verification plan, Monitors inside the design). The bench
itself is unchanged, because the sign-off command's design check refuses a
bench that reaches inside the design. Both levels' configurations name the
bench with the two monitors as an extra bench, with the runs ``+test=reset``
and ``+test=extremes``. The sign-off command counts an extra bench in the
mutant draws, but not at a release. Its design check passed with the extra
bench in, at both levels (``signoff run signoff/LEVEL.toml --only
design,bench`` at commit ``fe6cc76``, folders ``/var/cache/crake/md/dbc-oce``
and ``dbc-tile``, 14 of 14 design items and 15 of 15 bench items each).

Before the draws, the monitors were run in Verilator and in the four-state
simulator on the RTL and on copies of it made by hand:

================================== ===================================================================
RTL                                ``+test=reset`` and ``+test=extremes``
================================== ===================================================================
unchanged                          both pass; 16 gates, 336 and 64 edges in reset seen open, 1,584
                                   idle edges seen closed; 155 and 320 edges with a pose buffer write
gate enable tied to 1              ``gated clock open at an edge with every tile idle``
gate enable without the reset term ``gated clock closed at an edge with the logic in reset``
gate clock pin inverted            ``gated clock rose while clk was low``
pose buffer 1 write enable tied    ``pose monitor: buffer 1 written alone``
to 1
================================== ===================================================================

The first and the last of these are the faults ``gate_monitor`` and
``pose_monitor`` of the top's configuration, and the own check ``make
check-monitors`` runs the unchanged case. The draws were then run again at
commit ``fe6cc76``, three at a time, each as

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants -j 4 [--seed N] --out /var/cache/crake/md/LEVEL-sN

from a clean clone (``LEVEL-default`` for the default draw). The top's draws
took 462 to 518 s each, the tile's 61 to 79 s.

============ ======= ============ ============ ============ ============
Level        Draw    All, bench   All, with    Control,     Control,
                     alone        monitors     bench alone  with
                                                            monitors
============ ======= ============ ============ ============ ============
crake_tile   default 28 of 30     30 of 30     16 of 20     19 of 20
crake_tile   1       29 of 30     30 of 30     19 of 20     19 of 20
crake_tile   2       28 of 30     30 of 30     17 of 20     20 of 20
crake_tile   3       28 of 30     29 of 30     19 of 20     20 of 20
crake_oce    default 28 of 30     30 of 30     17 of 20     18 of 20
crake_oce    1       27 of 30     28 of 30     14 of 20     15 of 20
crake_oce    2       25 of 30     27 of 30     18 of 20     19 of 20
crake_oce    3       25 of 30     27 of 30     15 of 20     17 of 20
============ ======= ============ ============ ============ ============

Every draw meets both bars (26 of 30 and 14 of 20). From the top's seed-2 and
seed-3 reports::

    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The extra bench's runs, named ``crake_oce_tb.test=reset`` in
``mutants.csv``, caught these mutants, which the bench alone had let
survive:

* top, over all modules: default/7 (the gate closed in reset), default/19,
  1/12, 2/12, 3/7 and 3/10 (the gate held open), and 2/9 (pose buffer 1
  written alone);
* top, control: default/100 and 2/105 (the gate closed in reset), 1/99 (a
  valid bit that keeps the gate open), 3/93 and 3/100 (the gate held open);
* tile, over all modules: default/3, default/16, 1/4, 2/3, 2/4 (the gate's
  clock pin inverted) and 3/3;
* tile, control: default/97, default/99, default/100, 2/95, 2/104, 2/105 and
  3/107. A few scores also moved where the
proof of the sign-off command decided a mutant in one run and not in the
other, which then replaced it with the next one drawn (tile default/24 and
1/22 were proved equivalent in these draws).

The survivors of the draws with the monitors:

* top default: 93 (arbiter), 108 (lost reset of T4's valid bit);
* top 1: 1 (arbiter), 26 (preload after reset), 94 (egress mask), 97 and
  102 (configuration loads), 104 (early-ended batch walked on), 105 (arbiter);
* top 2: 4 (crossbar guard), 5 (arbiter), 8 (row repeater reset), 94 (T10
  valid in a start);
* top 3: 2 and 99 (arbiter), 3 (crossbar address bit), 28 (configuration
  age), 103 (result slot count), 107 (early-ended batch walked on);
* tile: default/105 and 1/94 (lost reset of T9's valid bit), 3/6
  (shortfall bit 19).

Each is listed with its reason in the verification plan (Mutants).

What failed or went unchecked:

* The release scores the default draw with the bench alone, which stays at
  28 of 30 and 17 of 20 at the top and 28 of 30 and 16 of 20 at the tile,
  as in release 1.0.
* The monitors are not run on netlists, and the sign-off command's gate-level
  runs repeat only the bench.
* The clock gate monitor judges a closed gate only in the drain at the end of
  each pass. A gate held open only between batches inside a case is not
  seen.
* The pose buffer monitor sees only whether both buffers are written in the
  same cycles, not the data or the addresses.
* The arbiter's order is still not checked. The monitors see no request, so
  they cannot tell which row should have been served.
