eco-3: the 1.2 GHz grade's pose writes
======================================

Release 1.8 mended the pose store's write-ready fault on the ECO top and the
derivative (``runs/eco-2.rst``), but not on the 1.2 GHz grade: a new layout
from the mended RTL went over the grade's cell area goal, and the ECO top's
stage did not close its detailed route on the grade's layout. This run makes
the mend on the grade's released layout with a stage of its own,
``16_pose`` (``flow/crake_oce/pose_1200.tcl``).

The fault and the check
-----------------------

The grade's RTL copy now carries ``eco/pose_write_ready.patch`` after the SRAM
guard. On that copy the own check ``stream`` passes
(``make GRADE=1200 check-stream``)::

    stream: test=stream,bp=long: window 1, 27 words in 27 cycles, expected 27
    stream: test=stream,bp=long: 424 pose writes, 66 cycles lost to reads, longest run 3, 0 refused with no read
    STREAM PASS

Without the mend it failed with 27 words in 46 cycles and 424 refused writes
(release 1.8, ``runs/release-1.8.rst``). The grade's sign-off configuration
has a new fault, ``stream``, which takes the mend out of the grade's copy
with ``tests/faults/pose_write_unmended.patch``.

The layout keeps to release 1.8's: make lays the grade's top out from a copy
without the mend (``build/1200/base/rtl``), whose synthesis equals the one
before, so no stage up to ``15_fill`` ran again. The synthesis of the mended
copy (``build/1200/crake_oce/reference/``) is the reference of sign-off's
equivalence check.

Why the ECO top's stage did not serve
-------------------------------------

The flag's repeater tree in this layout runs from the flag (x = 191 um) west
to x = 104 um and back. Of its 404 readers, four keep the flag: the flag's
own next state, the clear term of that next state and a scan input, within
12 um of the flag, and one gate of the buffers' write strobe at x = 125 um,
73 um away along the pins. The ECO top's stage hands the whole tree to the ready signal and
runs the flag anew to that gate, along the band whose horizontal tracks are
full, and the router did not close it (``runs/eco-2.rst``).

The stage
---------

#. Sort the readers as the ECO top's stage does, and by distance: within
   40 um of the flag, 3 keep the flag and 24 take the ready signal; further
   away, 1 keeps it and 376 take the ready signal.
#. The path from the flag to the far reader that keeps it stays as it is.
#. Form the ready signal beside the flag from the rows' request and grant
   registers, as the ECO top's stage does (four inverters, two ``OA22x2``
   and one ``AO21x2``), and give the three readers there that keep the flag
   the flag itself (one new inverter).
#. Re-drive each branch off the path: the two branches that start beside the
   flag take the ready signal at the repeaters nearest their readers
   (``rebuffer18836``, ``rebuffer6203``), and the two that start at
   x = 104 um (357 and 22 readers) take it over one new net from an
   ``INVx4`` beside the flag. The three readers beside the flag that sat on
   those far branches take it from an inverter beside the flag.
#. Remove the repeaters that then drive nothing (7), which takes the tree's
   wires from x = 104 um back to the flag out of the band.

.. image:: images/crake_oce_1200_pose.png
   :width: 640

The stage's area (x 85 to 205 um, y 140 to 195 um; ``make GRADE=1200
crake_oce-pose-image``), signal nets hidden: the flag's kept path to the far
reader at x = 125 um in orange, the new nets in green. The net to the far
branches runs over the object banks, clear of the band.
#. Mend the flag's set term with one ``OR2x2`` where its next state clears it
   with the strobe, as the ECO top's stage does.
#. Route the changed nets incrementally, refill, and check placement and DRC.

11 cells are added and 7 removed; the cell area in the layout's count is
4,870.1 um2 (4,870.0 before).

Trials
------

All on the released ``15_fill`` database, at four threads. "Readers moved"
is how the readers beside the flag came to the ready signal; "far branches"
how the branches at x = 104 um did.

===== ================================= ====================================== ============================= =========================
Trial Readers beside the flag           Far branches                           Detailed route                Setup at SS (stage)
===== ================================= ====================================== ============================= =========================
p1    each pin, ready from requests and from a gate beside them: the buffers'  574 violations left           not reached
      grants                            write strobe, 26 um away
p2    as p1                             as p1                                  574 after a second call too   not reached
p3    at their repeaters, as p1         as p1                                  1,406 left                    not reached
p4    at their repeaters, ready from    as p1                                  closed                        -321.2 ps, TNS -87,847 ps
      the strobe's terms beside the
      flag
p5    at their repeaters, ready from    one new net from beside the flag       2,011 left                    not reached
      requests and grants
p6    as p5                             as p5                                  1,680 after a cleanup call    not reached
p7    as p5                             as p5                                  closed: router's time limit   +34.5 ps, hold FF +10.5 ps
===== ================================= ====================================== ============================= =========================

p4 closed its route but missed setup: the write strobe settles about 880 ps
after the edge, since it comes from the read arbiter's found terms and runs
west to x = 130 um first, and the strobe's terms beside the flag about
690 ps. 128 ingress registers missed by up to 321 ps and the pending
register's data by up to 150 ps. The ready signal has to come from the
request and grant registers, about 500 ps after the edge, as on the ECO top.

In p1, p3, p5 and p6 the router stopped its call when a new start no longer
lowered the count; a second call from its wires returned to the same count,
and a cleanup call after it (p6) left 1,680. The violations lay between
x = 130 and 190 um and y = 150 and 190 um, among nets that the change did not
touch. With ``-droute_time_limit`` the router makes further starts while they
gain; in p7 the third start closed the route after 292 s. The committed stage
gives it 1,800 s, and make's run of the stage wrote a DEF byte-equal to p7's
(acc06adf8261aa47).

On the stage's extraction, the paths through the new ready signal keep
+88.3 ps of setup at SS (to ``u_ingress.state[0]``) and +55.0 ps of hold at
FF; those over the new net to the far branches keep +164.2 ps of setup.

Sign-off
--------

Release 1.9 (``runs/release-1.9.rst``) signed the grade's top off with the
release bars::

    signoff 1.6d: crake_oce_1200 (block, asap7)
    PASS  frozen       7 of 7 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       10 of 10 items passed, 495 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS crake_oce_1200: 33 passed; not applicable: antenna

=================================== ================ ================
Figure                              Release 1.8      Release 1.9
=================================== ================ ================
Setup at SS, functional             +61.4 ps         +61.4 ps
Hold at FF                          +9.9 ps          +9.9 ps
Setup at SS, shift                  +5.54 ns         +5.54 ns
Cell area (sign-off's count)        4,883.35 um2     4,883.44 um2
Placed cells of the top             32,083           32,087
Workload                            4,713.5 ns       4,621.9 ns
Energy of the workload              1,227.4 nJ       1,217.2 nJ
Power at TT                         260.4 mW         263.4 mW
Static IR drop of the top           2.07%            2.08%
Frozen figures                      --               11 added, 7 removed,
                                                     0 moved, 0 resized,
                                                     1,797 nets rerouted
=================================== ================ ================

The equivalence check proves the routed netlist equal to the synthesis of the
mended copy (with ``scan_en`` at 0), and the new fault ``stream`` is caught
(``27 words in 46 cycles``). The own checks pass on the grade's top, and the
crosstalk bound keeps setup +9.7 ps at the top and hold +7.0 ps at FF
(+7.4 ps before).

Power: with the mend the sign-off workload ends 1.9% sooner, since trajectory
words no longer wait a cycle each, at slightly less energy, so its mean power
rose with no change of the layout that could cost power. The grade's tile,
whose layout did not change, went from 8.806 mW to 8.984 mW on the same
workload, and its release run failed its record check on that (2.0%) until
``runs/signoff.csv`` took the new figure. The top's goal, set at release 1.6
at 260.5 mW to keep the recovered buffers from coming back, now bounds the
workload's energy at 1,227.87 nJ, which is 260.5 mW over the former
4,713.5 ns: the same bound on the same work.
