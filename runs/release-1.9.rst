release-1.9: the 1.2 GHz grade's write-ready mend
=================================================

Against release 1.8 (commit ``d72b286``) this release gives the 1.2 GHz
grade the pose store's write-ready mend: the grade's RTL copy carries
``eco/pose_write_ready.patch``, and a stage of its own makes the mend on the
grade's released layout (``runs/eco-3.rst``). The other five levels read the
same files as in release 1.8.

Two clean clones ran, each beside the locked limits' folder with an empty
build folder and an empty home folder:

#. Commit ``cde90b9``: ``make -k signoff-crake_tile signoff-crake_oce
   signoff-crake_oce_eco signoff-crake_oce_12tile own-checks own-checks-eco
   own-checks-12tile SIGNOFF_FLAGS=--release`` from 20:34:45, the released
   grade's levels and the derivative, and beside it from 22:49:31 ``make
   handoff-assemble``, ``make handoff-readback`` and ``make handoff-12tile``,
   the hand-off sets of the released grade and the derivative. Beside them
   ``make -k GRADE=1200 signoff SIGNOFF_FLAGS=--release`` from 20:35:05: the
   grade's tile failed its record check on its power, 8.9839 mW against
   8.8061 mW recorded (2.0%), since the mend makes the workload end sooner,
   and make did not start the grade's top's sign-off after it. Its own checks
   passed (``OWN CHECKS PASS``).
#. Commit ``5e08747``, which records the grade's new power and holds the
   top's power goal as the workload's energy (``runs/eco-3.rst``): ``make
   crake_oce-views`` (the frozen top, whose netlist the grade's SRAM faults
   read as their bad input), ``make -k GRADE=1200 signoff
   SIGNOFF_FLAGS=--release`` and ``make GRADE=1200 handoff``, from 21:34:27.

Final DEFs
----------

=================================== ================ =====================
Final DEF                           This release     Equal to
=================================== ================ =====================
``crake_tile``                      c833dde4887b45a1 release 1.8
``crake_oce`` (frozen top)          15c83372c035cc36 release 1.8
``crake_oce_eco``                   ce915232c89e1638 release 1.8
``crake_oce_12tile``                4e41ff15bcb79b57 release 1.8
``crake_tile_1200``                 9a9708e8150f9818 release 1.8
``crake_oce_1200``                  0b78824d4db98cd2 new: stage ``16_pose``
                                                     on release 1.8's
                                                     layout
=================================== ================ =====================

The grade's top gave the same DEF in both clones, and its ``15_fill`` stage
the same as release 1.8's. The first 16 hex digits of SHA-256 are given.

.. image:: images/crake_oce_1200_routed.png
   :width: 480

From the runs' logs
-------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    signoff 1.6d: crake_oce (block, asap7)
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff 1.6d: crake_oce_eco (block, asap7)
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna
    signoff 1.6d: crake_oce_12tile (block, asap7)
    SIGNOFF PASS crake_oce_12tile: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_tile_1200 (block, asap7)
    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 8.9839, recorded as 8.8061 (within 0.176)
    SIGNOFF FAIL crake_tile_1200 (not signed off): 28 passed; failed: record; ...   (first clone)

    signoff 1.6d: crake_tile_1200 (block, asap7)
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  frozen       7 of 7 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       10 of 10 items passed, 495 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 33 passed; not applicable: antenna
    release grade: signoff status 0 at 23:32:46                                     (second clone)

The grade's top now has a ``frozen`` check against release 1.8's layout
(``15_fill``): no port, pin, pin order, outline, clock tree or placement
change but the seven listed repeaters; its goals count 11 cells added, 7
removed, none moved or resized, 1,797 nets routed again (at most 1,800), a
cell area of 4,883.4 um2 (at most 4,890) and 1,217.2 nJ on the workload (at
most 1,227.87). Its faults are ten: release 1.8's nine and ``stream``, the
mend taken out of the grade's RTL copy (``27 words in 46 cycles``).

Own checks: ``OWN CHECKS PASS`` on the grade's top, in both clones, with
``stream`` among them::

    stream: test=stream: 424 pose writes, 66 cycles lost to reads, longest run 2, 0 refused with no read
    stream: test=stream,bp=long: 424 pose writes, 66 cycles lost to reads, longest run 3, 0 refused with no read
    STREAM PASS

The first clone's own checks passed on the frozen, ECO and derivative tops
(``OWN CHECKS PASS`` three times), and its make ended with status 0 at
23:48:59.

Hand-off: ``HANDOFF PASS`` for the released grade's set and the derivative's
in the first clone, whose manifests name commit ``cde90b9`` with a clean
tree, and for the 1.2 GHz grade's set in the second clone, whose manifest
names commit ``5e08747`` with a clean tree::

    handoff: commit 5e08747228cd83642455751c2422fce790e681eb, clean
    readback: crake_oce liberty ss: minimum period 749.4 ps against a clock of 833 ps
    readback: crake_oce liberty ff: minimum period 552.3 ps against a clock of 833 ps
    HANDOFF PASS

Figures
-------

The released grade's levels and the derivative give release 1.8's figures,
on byte-equal layouts. The grade's top (``runs/eco-3.rst``): setup +61.4 ps
at SS and hold +9.9 ps at FF in functional mode, shift setup +5.54 ns,
cell area 4,883.4 um2, 32,087 placed cells of its own, 263.4 mW at TT over a
workload of 4,621.9 ns (1,217.2 nJ), static IR drop 2.08%. Its flat timing
keeps setup +26.3 ps and hold +10.5 ps with a skew of 36.8 ps at SS, and its
crosstalk bound setup +9.7 ps at the top and hold +7.0 ps at FF. The grade's
tile: setup +35.6 ps, hold +8.9 ps, 8.98 mW, IR drop 0.24%. Mutant scores
with the bench alone on the default draw: 28 of 30 and 17 of 20 at the
grade's top.

Not checked: the DRC deck ran on the sign-off command's default sample of
windows of each top. The pose write's longest wait for reads, 16 cycles at
four row groups, was not reached in simulation. CI (``.ci/run``) passed on a
clean clone of commit ``3343b15`` in 28.3 minutes with an empty home folder,
and on a clean clone of commit ``5e08747`` in 23.7 minutes, beside this
release. The CI clones were outside the locked limits' folder, so their
lock checks were not applicable; the release clones' lock checks passed.
