release-checks: the release bars and the planted faults
=======================================================

Both levels of the release-1 layouts were run through the sign-off command
with ``--release``, after the project's planted faults were declared in the
sign-off configurations. Both runs gave SIGNOFF PASS, with nothing open and
nothing failed. No layout, constraint or RTL was changed.

What a release adds
-------------------

A release run judges the same checks and limits as a normal run. It also:

* runs every check, and refuses ``--only``
* fails on an item of the pending list, where a normal run ends OPEN
* leaves out ``[[extra_bench]]`` runs from coverage and mutants
* plants the ``[[fault]]`` entries marked ``release = true`` as well

``signoff/pending`` has no rows and neither configuration has an
``[[extra_bench]]``, so only the faults differ here. The DRC deck still runs
on a sample of windows, as in a normal run.

Planted faults
--------------

Each fault breaks one input of one of the project's own checks in the faults
check's copy of the project and build. Its command must pass on a clean copy,
then exit non-zero on the broken one and print the text in the last column.
The two RTL faults are patches that the copy takes with ``patch -p1``. The
others are ``plant-NAME`` targets of ``own.mk``, which damage a built file in
place and run only with ``FAULT_COPY=yes``. The ``fault-NAME`` targets apply
the same patches and scripts to copies under ``build/own/faults``, and each
of the six still ends in its check's FAIL line.

=========== ===== ======================================== ========================== ============================================
Fault       Level Input broken                             Command                    Printed
=========== ===== ======================================== ========================== ============================================
reset_x     tile  tile ``result_valid`` register, no reset ``make check-reset-x``     ``result_valid is unknown``
scan        tile  chain 5, flop 100, scan enable tied low  ``make check-scan``        ``crake_tile: FAIL chain 5``
vt          tile  half the tile's LVT cells made SLVT      ``make check-vt``          ``FAIL crake_tile: SLVT share``
floorplan   tile  ``box_valid`` moved to the north edge    ``make check-floorplan``   ``pin box_valid on the north edge``
latency     top   second stage in the result repeater      ``make check-latency``     ``final update to out_valid takes 6 cycles``
flat_timing top   tile parasitics ten times heavier        ``make check-flat-timing`` ``FAIL func ss setup slack``
=========== ===== ======================================== ========================== ============================================

``signoff run signoff/crake_tile.toml --only faults -j 5 --out
build/so-faults-crake_tile`` caught the tile's four in 37 s::

    PASS  faults       4 of 4 items passed, 37 s

A first run of the top's faults caught both in 84 s, 75 s of them in the two
flat timing runs and the copy of their parasitics. ``flat_timing`` was then
marked ``release = true``, and the same command with ``--out
build/so-faults-crake_oce`` replaced that folder::

    PASS  faults       1 of 1 items passed, 4 s
            note: 1 faults are planted only at a release

Every file over 1 MB that a command reads is listed under ``needs``, because
the build folder is over 3 GB and is then copied in part. A command that
reads the top's latest checkpoint needs the top's final DEF and database even
when it checks only the tile.

Release runs
------------

The tile ran first, since the top's ``levels`` check reads the tile's whole
run. Each run used five cores::

    signoff run signoff/crake_tile.toml --release -j 5 --out build/so-release-crake_tile
    signoff run signoff/crake_oce.toml --release -j 5 --out build/so-release-crake_oce

From the reports::

    PASS  faults       4 of 4 items passed, 35 s
    SIGNOFF PASS crake_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 78 s
    SIGNOFF PASS crake_oce: 31 passed; not applicable: frozen, antenna, rebuilt

===== ================ ========== ======= ======================================= ======= ====== ========
Level Run              Verdict    Passed  Not applicable                          Setup   Hold   Power
===== ================ ========== ======= ======================================= ======= ====== ========
tile  release-1        PASS       27      frozen, macros, antenna, rebuilt,       +42.5   +10.2  7.599
                                          levels, goals, faults
tile  ``--release``    PASS       29      frozen, macros, antenna, rebuilt,       +42.5   +10.2  7.599
                                          levels
top   release-1        PASS       30      frozen, antenna, rebuilt, faults        +123.0  +10.1  227.54
top   ``--release``    PASS       31      frozen, antenna, rebuilt                +123.0  +10.1  227.54
===== ================ ========== ======= ======================================= ======= ====== ========

Slacks are in ps and power in mW. The tile's goals check became applicable
with the die-area goal, which was added after release-1. Both ``record``
checks passed, so the figures equal ``runs/signoff.csv``. The tile took 12
minutes and the top 39, of which mutants took 29 and DRC 38 from the start
of the run, while other jobs loaded the machine. A tile run with
``--release`` before the faults were declared
(``build/so-release0-crake_tile``) also passed, with faults not applicable.

Not checked
-----------

* ``--only faults --release`` is refused, so ``flat_timing`` runs only in a
  whole release run.
* The not applicable checks above: nothing is frozen, ASAP7 has no antenna
  rules, and no committed view is listed under ``[[rebuilt]]``.
* The release runs carry the same notes as release-1. The DRC deck ran on 36
  of the tile's 45 windows and 250 of the top's 1,247. LVS traced metal and
  vias without device extraction. The SRAMs' timing, power and drop rest on
  typical-only views. At the tile, 379 of 5,520 compare points of the rtl
  check rest on 20,000 random cycles, and the same mutant survivors remain.
* The crosstalk estimate and the hand-off read-back checks have no fault
  entry yet, because those checks are not in the project yet.
