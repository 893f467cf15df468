release-1.8: the pose write mend and scan_en timed in shift mode
================================================================

Commit ``d72b286`` was cloned into a new folder beside the locked limits,
with an empty build folder and an empty home folder. Against release 1.7
(commit ``9282988``) it carries the pose store's write-ready mend as a patch
of the RTL copies with a layout stage on the ECO top and the derivative
(``runs/eco-2.rst``), the own check ``stream``, shift constraints that time
``scan_en`` at every level, and the documents' corrections. The 1.2 GHz grade
keeps release 1.7's RTL and layout.

These ran in the clone:

#. ``make -k signoff SIGNOFF_FLAGS=--release``, from 15:33:57. It built all
   six levels and signed off the tile, the frozen top, the ECO top and the
   derivative. It was stopped at 17:41:59, after the derivative's sign-off,
   so that the 1.2 GHz grade's part could run beside it.
#. ``make -k GRADE=1200 signoff SIGNOFF_FLAGS=--release``, from 17:01:41,
   beside the first: the grade's tile and top from their sources, their
   sign-off and the own checks on the grade's top. It is the target that the
   first command runs last.
#. ``make handoff``, from 17:25:33, once every level's views were built.
#. ``make own-checks``, then with ``OWN_LEVEL=crake_oce_eco`` and
   ``OWN_LEVEL=crake_oce_12tile``, from 17:43:14: the own checks that the
   first command runs after the derivative's sign-off.

Final DEFs
----------

=================================== ================ =====================
Final DEF                           This run         Equal to
=================================== ================ =====================
``crake_tile``                      c833dde4887b45a1 release 1.7
``crake_oce`` (frozen top)          15c83372c035cc36 release 1.7
``crake_oce_eco``                   ce915232c89e1638 new, two ECO stages
``crake_oce_12tile``                4e41ff15bcb79b57 new, the ECO stage on
                                                     release 1.7's layout
``crake_tile_1200``                 9a9708e8150f9818 release 1.7
``crake_oce_1200``                  1a3c6ca396c35ba1 release 1.7
=================================== ================ =====================

.. image:: images/crake_oce_eco_routed.png
   :width: 480

From the run's log
------------------

Sign-off, the last lines of each level::

    signoff 1.6d: crake_tile (block, asap7)
    PASS  mutants      2 of 2 items passed, 346 s
    PASS  faults       4 of 4 items passed, 34 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce (block, asap7)
    PASS  mutants      2 of 2 items passed, 531 s
    PASS  faults       8 of 8 items passed, 389 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_oce_eco (block, asap7)
    PASS  frozen       6 of 6 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 527 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 14 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_eco: 33 passed; not applicable: antenna

    signoff 1.6d: crake_oce_12tile (block, asap7)
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 233 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_12tile: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: crake_tile_1200 (block, asap7)
    SIGNOFF PASS crake_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  faults       9 of 9 items passed, 343 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 32 passed; not applicable: frozen, antenna

The ECO top's faults are six: release 1.7's five and ``stream``, the mend
taken out of its RTL copy. Its goals count 31 cells added, none removed,
moved or resized, and 300 nets routed again (at most 345). The own check
``stream`` on the ECO top and the derivative::

    stream: test=stream: 424 pose writes, 66 cycles lost to reads, longest run 2, 0 refused with no read
    stream: test=stream,bp=long: 424 pose writes, 66 cycles lost to reads, longest run 3, 0 refused with no read
    STREAM PASS
    stream: test=stream: 424 pose writes, 48 cycles lost to reads, longest run 2, 0 refused with no read
    stream: test=stream,bp=long: 424 pose writes, 55 cycles lost to reads, longest run 2, 0 refused with no read
    STREAM PASS

The own checks passed on the frozen, ECO and derivative tops (``OWN CHECKS
PASS`` three times). On the 1.2 GHz top every own check passed but
``stream``, which fails by design while the grade is not mended (see
``runs/eco-2.rst``)::

    stream: FAIL test=stream: window 1: 27 words in 46 cycles, expected 27
    own-checks: stream FAIL
    OWN CHECKS FAIL
    release grade: signoff status 2 at 18:18:27

Each of the three hand-off sets ended with ``HANDOFF PASS``, and their
manifests name commit ``d72b286`` with a clean tree::

    handoff: commit d72b2860bfab37b0390743b78f16023744affd72, clean
    readback: crake_oce liberty ss: minimum period 829.4 ps against a clock of 937 ps
    HANDOFF PASS

Figures
-------

============================ ============ ============ ============ ============
Figure                       ECO top      Derivative   Frozen top   1.2 GHz top
============================ ============ ============ ============ ============
Setup at SS, functional      +124.4 ps    +102.2 ps    +158.6 ps    +61.4 ps
Hold at FF                   +10.1 ps     +10.1 ps     +10.1 ps     +9.9 ps
Setup at SS, shift           +5.43 ns     +5.50 ns     +5.59 ns     +5.54 ns
Hold at FF, shift            +10.1 ps     +10.1 ps     +10.1 ps     +9.9 ps
Timed endpoints              42,107       35,170       42,107       42,107
Cell area                    4,904.0 um2  3,830.8 um2  4,901.4 um2  4,883.4 um2
Power at TT                  231.1 mW     194.5 mW     231.0 mW     260.4 mW
Crosstalk bound, setup, top  +36.2 ps     +34.1 ps     +66.6 ps     +9.7 ps
============================ ============ ============ ============ ============

The tiles' shift-mode setup is +9.11 ns and +9.20 ns, and their hold in
shift mode equals the functional mode's (+10.9 ps and +8.9 ps at FF). Shift
mode now times ``scan_en``, so it counts 1,831 more endpoints at each tile
and 6,829 to 6,849 more at each sixteen-tile top than release 1.7, and one exception
fewer (the case analysis). The ECO top's functional setup fell from +147.2
ps to +124.4 ps, and its crosstalk bound from +66.6 ps to +36.2 ps, on the new
path from a grant register through the ready signal into the pending
register; the derivative's from +114.6 ps and +69.7 ps to +102.2 ps and
+34.1 ps on the same path into the ingress. Mutant scores with the bench
alone on the default draw: 28 of 30 and 16 of 20 at each tile, 28 of 30 and
17 of 20 at the frozen and ECO tops, 27 of 30 and 18 of 20 at the derivative.

Not checked: the DRC deck ran on the sign-off command's default sample of
windows of each top. The pose write's longest wait for reads, 16 cycles at
four row groups, was not reached in simulation. CI (``.ci/run``) passed on a
clean clone of commit ``d72b286`` in 29.8 minutes, with an empty home
folder, beside this run; the clone was outside the locked limits' folder,
so its lock check was not applicable.
