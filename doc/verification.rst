Verification plan
=================

The top-level testbench, ``crake_oce_tb`` (``tb/crake_oce_tb.sv``), drives
one ``crake_oce`` instance, ``dut``, through its west stream and checks every
result word on its east stream against the results of the bit-exact model. It
reads a pair of case files written by the model, sends the stream events of
one file and compares what leaves the east port with the other. It uses no
hierarchical reference into the design, no DPI and no parameter override, and
it writes no file, so the same bench runs on the RTL and on every netlist.

The bench runs once for each line of the table below, from the project's
root, with ``+period_ns=0.937`` added last. Each run ends with ``BENCH PASS``
or ``BENCH FAIL``.

=== ============================================= ============================================== ==========
Run Plusargs                                      What it covers                                 Findings
=== ============================================= ============================================== ==========
1   ``+test=workload``                            64 trajectories in full batches, no collision, R4
                                                  throughput figure and the activity for power
2   ``+test=workload +bp=toggle``                 ``out_ready`` toggling every cycle             R8, R10
3   ``+test=collisions``                          collisions in steps 0, 3 and 15, partial       R2, C3
                                                  batches, more batches on a row after an early
                                                  end
4   ``+test=collisions +stall=30 +bp=random       random input gaps and random ``out_ready``     R8, R10
    +seed=2``
5   ``+test=reconfig``                            a new pose every step, configuration changes   R6, R14, C2
                                                  between back-to-back batches, frame reloads,
                                                  every batch slot reused
6   ``+test=reconfig +bp=long``                   ``out_ready`` held low for 3,000 cycles at a   R5
                                                  time
7   ``+test=extremes``                            headings of 0, 90 and 180 degrees, (-2048, 0)  R1, R7
                                                  pairs, coordinate corners, radius 4,095 with
                                                  a margin of -1, saturated costs
8   ``+test=extremes +bp=random +stall=50         the same under random gaps and back-pressure   R1, R7, R8
    +seed=5``
9   ``+test=reset``                               three resets in mid-packet, with results in    R3, C1, C4
                                                  flight, at the minimum length and longer
10  ``+test=reset +stall=30 +bp=random +seed=3``  the same resets at other points of traffic     R3, C4
11  ``+test=reset +bp=toggle +seed=7``            the same with ``out_ready`` toggling           R3, R8
12  ``+test=workload +bp=random +ready=1``        ``out_ready`` high in about 1% of cycles, so   R5
                                                  results drain slowly and each row must wait
                                                  for its earlier batch to leave
=== ============================================= ============================================== ==========

Every run also covers R10: the checker accepts any order between tiles and
checks the order of each tile's own results. Findings R9, R11, R12 and R13
concern timing, placement and synthesis and are covered by the layout and
synthesis runs.

Case files
----------

The model writes each case as two text files in ``tests/cases``, named after
the case. ``NAME.in`` holds one event a line, as a decimal code and a
hexadecimal value.

==== ============================================================================
Code Event
==== ============================================================================
0    a west stream word, 32 hexadecimal digits
1    an engine reset here, with ``rst_n`` low for the given number of cycles
     (0 means the minimum of 4); the packet in progress is abandoned, so the
     next word is a header
2    the given number of idle cycles, with ``in_valid`` low
==== ============================================================================

``NAME.exp`` holds one expected result a line: ID (8 hexadecimal digits),
cost (6 hexadecimal digits), collided (0 or 1), end step (1 hexadecimal
digit), batch (decimal, global, in closing order), lane (0 to 3) and segment
(decimal, the number of resets before it). Every result of the last segment
must arrive exactly once. A result of an earlier segment may be lost to the
reset that ends its segment, but it must never arrive twice or after that
reset.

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

Reset
-----

Every run starts with ``rst_n`` low for the minimum of 4 cycles, and the first
word is offered all through that reset. A reset event of the case file drives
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

============================ ======================================================================
Check                        Rule
============================ ======================================================================
ID                           known, in the current segment, and received once
result fields                cost, collided and end step equal to the model's
bit 63                       zero
batch row                    every result of a batch carries the same row field (bits 62:61)
tile order                   each tile (row field and lane) sends its results in increasing batch
                             order; any order between tiles is accepted
valid/ready                  ``out_valid`` and ``out_data`` hold while ``out_valid`` is high and
                             ``out_ready`` is low
reset                        ``in_ready`` and ``out_valid`` low while the logic is in reset, and no
                             word taken then
unknown values               ``in_ready`` and ``out_valid`` never X once reset has acted, and
                             ``out_data`` never X while ``out_valid`` is high (four-state
                             simulators)
completion                   every result of the last segment received once the stream is sent
extra results                none for 200 cycles after the last expected result
watchdog                     a word taken or a result received at least every 20,000 cycles
                             (``+watchdog=N``)
============================ ======================================================================

The run prints its progress (words sent and results checked) as it goes. On
a mismatch it prints the expected and the received fields. It stops after 8
errors, or at the end of the stream, with ``BENCH FAIL``.

Throughput
----------

The workload run prints ``FIGURE cycles_per_trajectory N``, the mean number of
cycles between successive results of one tile over all tiles. Only the steady
window is counted: the first result of each tile is skipped, and an interval
counts only when its batch was queued at least 128 cycles before the tile's
previous result, so the input kept every row busy. A batch is queued when its
fourth trajectory or its end-of-batch trajectory has been taken, and
otherwise when the next word has been taken. The specification's goal is at
most 1,034 cycles. Other runs print the same mean on a ``throughput`` line
for information.

What the testbench does not check
---------------------------------

Some rules of the specification cannot be seen at the ports, and the bench
checks them only through their effect on the results:

* Which row takes a batch, and the order in which rows take closed batches,
  are not checked beyond a batch staying on one row and each tile keeping
  batch order.
* The holds on the west stream (configuration set, target frame, free batch
  slot) are not timed. A hold that fails shows as a wrong cost.
* The latency bounds from the bank address to the accumulator and from the
  accumulator to ``out_valid`` are measured by their own script, not here.
* ``scan_en`` is held low. Scan shift is simulated by its own script.
* A result lost to a reset is counted and printed but not required, because
  the case file cannot say which results leave before the reset acts.

Running the testbench
---------------------

Build and run one case with Verilator from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module crake_oce_tb \
       -Mdir build/tb/obj -Irtl rtl/*.v tb/models/*.v tb/crake_oce_tb.sv
   build/tb/obj/Vcrake_oce_tb +test=workload +period_ns=0.937

The four-state simulator runs the same sources with the same plusargs. Its
command stands with the other tool commands in ``tools/``.

=================== =========================================================
Plusarg             Use
=================== =========================================================
``+test=NAME``      case name, read from ``tests/cases/NAME.in`` and ``.exp``
``+cases=DIR``      another folder of case files
``+bp=MODE``        ``none``, ``toggle``, ``random`` or ``long``
``+stall=PERCENT``  probability of an input gap before each word
``+ready=PERCENT``  share of cycles with ``out_ready`` high in ``random`` mode
``+seed=N``         seed of the gap and back-pressure generator
``+period_ns=P``    clock period, 0.937 if not given
``+watchdog=N``     cycles without progress before the run fails
=================== =========================================================

To see the bench fail on bad data, copy a case to a folder of your own, change
one cost in the ``.exp`` file and run it with ``+cases=``. The run reports
the result with the expected and received fields and ends with
``BENCH FAIL``.
