Verification plan
=================

The top-level testbench, ``crake_oce_tb`` (``tb/crake_oce_tb.sv``), drives
one ``crake_oce`` instance, ``dut``, through its west stream and checks every
result word on its east stream against the results of the bit-exact model. It
reads the two files of a case, sends the stream events of one and compares
what leaves the east port with the other. It uses no hierarchical reference
into the design, no DPI and no parameter override, and it writes no file, so
the same bench runs on the RTL and on every netlist.

The bench runs once for each line of the table below, from the project's
root, with ``+period_ns=0.937`` added last. Each run ends with ``BENCH PASS``
or ``BENCH FAIL``. The last column names the findings of the design review
that the run answers.

=== ================================================ ============================================== ============
Run Plusargs                                         What it covers                                 Findings
=== ================================================ ============================================== ============
1   ``+test=workload``                               64 trajectories in full batches, no collision, R4
                                                     throughput figure and the activity for power
2   ``+test=workload +bp=toggle``                    ``out_ready`` toggling every cycle             R8, R10
3   ``+test=collisions``                             collisions from step 0 to step 15, batches of  R2, C3
                                                     1 to 4, more batches on a row after an early
                                                     end
4   ``+test=collisions +stall=30 +bp=random          random input gaps and random ``out_ready``     R2, R8, R10
    +seed=2``
5   ``+test=reconfig``                               a new pose every step, configuration changes   R6, R14, C2
                                                     between back-to-back batches, frame reloads,
                                                     every batch slot reused
6   ``+test=reconfig +bp=long``                      ``out_ready`` held low for 3,000 cycles at a   R5
                                                     time
7   ``+test=extremes``                               headings of 0, 90 and 180 degrees, (-2048, 0)  R1, R7
                                                     pairs, coordinate corners, radius 4,095 with
                                                     a margin of -1, saturated costs
8   ``+test=extremes +bp=random +stall=50            the same under random gaps and back-pressure   R1, R7, R8
    +seed=5``
9   ``+test=reset``                                  three resets in mid-packet, with results in    R3, C1, C4
                                                     flight, at the minimum length and longer
10  ``+test=reset +stall=30 +bp=random +seed=3       the same case twice, with a reset between the  R3, C1, C4
    +repeat=2``                                      passes, so each reset falls at two points of
                                                     the traffic
11  ``+test=pressure +bp=random +ready=1``           80 batches for eight slots with ``out_ready``  R5, R10, C2
                                                     high in 1% of the cycles, configuration and
                                                     frame holds, noise in every unused bit
12  ``+test=pressure``                               the same case with a free east port, so the    R4, R5
                                                     batch turnovers are timed
=== ================================================ ============================================== ============

Every run also covers R10, because the checker accepts any order between tiles
and checks the order of each tile's own results. Findings R9, R11, R12 and
R13 concern timing, placement and synthesis and are covered by the layout and
synthesis runs. The sign-off command repeats every run on the synthesized and
the final netlist, from random start states and from all ones.

The cases, their file format and the meaning of a segment are described in
the reference model document (Case files and Test cases).

Stimulus
--------

The bench drives its inputs at the falling edge of ``clk`` and samples the
design at the rising edge. ``in_valid`` is decided from the state sampled at
the previous rising edge, so it never depends combinationally on
``in_ready``. Once a word is offered it is held until it is taken.

With ``+stall=PERCENT`` a gap of one cycle is put before each word with that
probability, using a generator seeded by ``+seed=N``, so a run repeats
exactly. Idle events hold ``in_valid`` low for their length.

``out_ready`` follows the ``+bp`` mode.

========== ========================================================================
``+bp``    ``out_ready``
========== ========================================================================
``none``   always high (the default)
``toggle`` inverted every cycle
``random`` high at random in ``+ready=PERCENT`` of the cycles (50 by default), from
           the same generator as the gaps
``long``   low for 3,000 cycles, about three batch times, from the first result
           offered after it has been high for at least 1,000 cycles, then high
========== ========================================================================

With ``+repeat=N`` the case is sent N times. Once every result of a pass has
arrived, ``rst_n`` is held low for 4 cycles and the case starts again, with
the random gaps and back-pressure continuing from where they were. The
segments of the second pass follow those of the first.

Reset
-----

Every run starts with ``rst_n`` low for the minimum of 4 cycles, and the first
word is offered all through that reset. A reset event of the case drives
``rst_n`` low for its length in mid-traffic, right after the last word before
it has been taken. The bench offers the next word, a header, in every cycle of
the reset and in the first cycle after ``rst_n`` rises, and holds it until it
is taken.

The bench counts edges from the first edge at which ``rst_n`` is sampled low.
At the first two edges the port registers are still running, so a transfer
there is legal: a result is checked against the segment that is ending, and a
word taken there is lost with the logic behind it and is offered again. From
the third edge until five edges after ``rst_n`` is sampled high again, the
logic is in reset, and both ``in_ready`` and ``out_valid`` must be low. A
word taken in that window fails the run. No output is judged before the first
reset has reached the port registers, because gate-level runs start from
random states and from all ones.

Checks
------

================== =============================================================================
Check              Rule
================== =============================================================================
ID                 known, in the current segment, received once, and only after the last word
                   of its trajectory was taken
result fields      cost, collided and end step equal to the model's
bit 63             zero
rows               every result of a batch carries the same row field (bits 62:61), and each
                   row takes its batches in closing order
tile order         each tile (row field and lane) sends its results in increasing batch order;
                   any order between tiles is accepted
valid/ready        ``out_valid`` and ``out_data`` hold while ``out_valid`` is high and
                   ``out_ready`` is low
holds              a word is held for at most 64 cycles unless a hold of the specification
                   covers it or one of the two words before it (the input skid buffer)
turnover           with ``+bp=none``, a tile's result after a batch that ran to step 15 comes
                   exactly 1,024 + 64 (s\ :sub:`new` - s\ :sub:`old`) cycles after its result of
                   that batch, where s is the end step, less two cycles for each result that
                   left the east port in the 32 cycles before either of them
reset              ``in_ready`` and ``out_valid`` low while the logic is in reset, and no word
                   taken then
unknown values     ``in_ready`` and ``out_valid`` never X once reset has acted, and
                   ``out_data`` never X while ``out_valid`` is high (four-state simulators)
completion         every result of the last segment received once the stream is sent
extra results      none for 200 cycles after the last expected result
watchdog           a word taken or a result received at least every 20,000 cycles
                   (``+watchdog=N``)
================== =============================================================================

The hold check follows the specification's three holds. A trajectory header
that opens a batch may wait while eight batches are open, a batch counting as
open from its first header until its last result has left. The first box word
of a frame may wait while an open batch uses that frame, and a configuration
payload word while an open batch uses the configuration set that it writes.
Any other word, and these words when no hold applies, must be taken within 64
cycles, which covers the pose-buffer write that waits for sequencer reads. A
leaked batch slot therefore shows as a header held with seven batches open.

The turnover and throughput checks count an interval only when its batch had
been queued at least 128 cycles before the tile's previous result. A batch is
queued when its fourth trajectory or its end-of-batch trajectory has been
taken, and otherwise when the next word has been taken.

The run prints its progress (words sent and results checked) as it goes. On
a mismatch it prints the expected and the received fields. It stops after 8
errors, or at the end of the stream, with ``BENCH FAIL``.

Throughput
----------

The workload run prints ``FIGURE cycles_per_trajectory N``, the mean number of
cycles between successive results of one tile over all tiles, counted over
the queued intervals only, with the first result of each tile skipped. The
specification's goal is at most 1,034 cycles. Other runs print the same mean
on a ``throughput`` line for information.

What the testbench does not check
---------------------------------

Some rules of the specification cannot be seen at the ports, and the bench
checks them only through their effect on the results:

* Which row takes a batch is free and is not checked.
* The time at which a hold ends is checked against the last result of a
  batch, not against its last box, so a frame or configuration hold that ends
  late but before that result is not seen.
* After a batch that ended in all its lanes before step 15, the time to the
  next batch is not checked, because the specification gives no figure for
  the loads in between.
* The latency bounds from the bank address to the accumulator and from the
  accumulator to ``out_valid`` are measured by their own script, not here.
* ``scan_en`` is held low. Scan shift is simulated by its own script.
* A result lost to a reset is counted and printed but not required, because
  the case cannot say which results leave before the reset acts.

Running the testbench
---------------------

Build and run one case with Verilator from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module crake_oce_tb \
       -Mdir build/tb/obj -Irtl rtl/*.v tb/models/*.v tb/crake_oce_tb.sv
   build/tb/obj/Vcrake_oce_tb +test=workload +period_ns=0.937

The four-state simulator runs the same sources with the same plusargs:

.. code-block:: sh

   make sim RUN="+test=reset +stall=30 +bp=random +seed=3"

=================== =========================================================
Plusarg             Use
=================== =========================================================
``+test=NAME``      case name, read from ``tests/cases/NAME.in`` and ``.exp``
``+cases=DIR``      another folder of case files
``+bp=MODE``        ``none``, ``toggle``, ``random`` or ``long``
``+ready=PERCENT``  share of cycles with ``out_ready`` high in ``random`` mode
``+stall=PERCENT``  probability of an input gap before each word
``+seed=N``         seed of the gap and back-pressure generator
``+repeat=N``       number of passes through the case
``+period_ns=P``    clock period, 0.937 if not given
``+watchdog=N``     cycles without progress before the run fails
=================== =========================================================

To see the bench fail on bad data, copy a case to a folder of your own, change
one cost in the ``.exp`` file and run it with ``+cases=``. The run reports
the result with the expected and received fields and ends with
``BENCH FAIL``.

Crosstalk estimate
------------------

The sign-off command times without crosstalk, and the top's repair runs
without the layout tool's crosstalk cures. ``make check-crosstalk`` bounds
the effect of coupling on the routed top instead. It reads the extracted
parasitics of the final stage, which keep each coupling as a capacitor
between two nets.

The check first lists the top's 20 nets with the most coupling, with their
routed length, the layer that carries most of it and the coupled share of
their total capacitance. It then times the whole macro flat, with every tile
instance read from the tile's netlist and SPEF, in both modes and at both
corners:

========= ================ ================================================
Pass      Couplings        Judged
========= ================ ================================================
extracted as extracted     nothing, the figures are kept for comparison
setup     each one twice   setup of every path, the tiles' own included
hold      none             hold of every path, the tiles' own included
========= ================ ================================================

The paths of the top and those with both ends in one tile are reported apart,
so that a miss names the level whose layout must close it. The check fails on a
missing input, a report that does not parse, parasitics without couplings, a
loaded net without parasitics or a top without a clock tree, and it ends with
``CROSSTALK PASS`` or ``CROSSTALK FAIL``. ``make fault-crosstalk`` runs it on
parasitics in which the row broadcasts' couplings are five times too large,
and the check fails. The figures, and what the bound leaves out, are in the
run records top-crosstalk-1 (the first layouts) and top-crosstalk-2 (the
spacing and placement fixes that followed).
