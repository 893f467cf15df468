Verification plan
=================

The top-level testbench, ``crake_oce_tb`` (``tb/crake_oce_tb.sv``), drives
one ``crake_oce`` instance, ``dut``, through its west stream and checks every
result word on its east stream against the results of the bit-exact model. It
reads the two files of a case, sends the stream events of one and compares
what leaves the east port with the other. It uses no hierarchical reference
into the design, no DPI and no parameter override, and it writes no file, so
the same bench runs on the RTL and on every netlist. The mutant draws also
run it with two monitors bound inside the design, as an extra bench (see
Monitors inside the design).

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
3   ``+test=collisions``                             collisions from step 0 to step 15, batches of  R2, R4, C3
                                                     1 to 4, more batches on a row after an early
                                                     end, and batches whose lanes all end in step
                                                     0, 7 or 14, each followed by a closed batch
                                                     of 1 to 4, so early turnovers are timed
4   ``+test=collisions +stall=30 +bp=random          random input gaps and random ``out_ready``     R2, R8, R10
    +seed=2``
5   ``+test=reconfig``                               a new pose every step, configuration changes   R6, R14, C2
                                                     between back-to-back batches, frame reloads,
                                                     every batch slot reused
6   ``+test=reconfig +bp=long``                      ``out_ready`` held low for 3,000 cycles at a   R5
                                                     time
7   ``+test=extremes``                               headings of 0, 90 and 180 degrees, (-2048, 0)  R1, R7
                                                     pairs, coordinate corners, radius 4,095 with
                                                     a margin of -1, saturated costs, the
                                                     single-box tests and a held frame 0 reload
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
holds kept         the second word after a held word is not taken while the hold still
                   applies (see below)
turnover           with ``+bp=none``, a tile's result after a batch that ran to step 15 comes
                   exactly 1,024 + 64 (s\ :sub:`new` - s\ :sub:`old`) cycles after its result of
                   that batch, where s is the end step, less two cycles for each result that
                   left the east port in the 32 cycles before either of them. After a batch
                   whose last lane ended in step S < 15, it comes 64 (S - s\ :sub:`old`) + G +
                   64 s\ :sub:`new` + 63 cycles after it, where G is the specification's gap for
                   S and the size n of the new batch, or up to (TILE_ROWS - 1) (n + 5) cycles
                   later, or (TILE_ROWS - 1) (n + 1) at S = 14, with the same port allowance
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

The holds are also checked from the other side. Because the skid buffer
takes two words past a held one, a hold shows at the pins as the second word
after the held word. That word must not be taken in these cases:

* The held word is a header that opens a batch, and eight other batches are
  open.
* The held word is the first box word of a frame, or a configuration payload
  word, and a batch that uses the frame or the configuration set that the
  packet writes closed less than 64 (S + 1) - 1 cycles earlier, where S is
  the batch's last end step. A batch reads every object of every step up to
  S, one a cycle and only after it has closed, so it still uses the frame
  and the set for at least that long.

The second rule sees a hold that ends early only while the batch must still
be reading. The bench cannot see when a batch starts, so a hold that ends
after that bound but before the batch's last box has been read is not seen.

The turnover and throughput checks count an interval only when its batch had
been queued at least 128 cycles before the tile's previous result. A batch is
queued when its fourth trajectory or its end-of-batch trajectory has been
taken, and otherwise when the next word has been taken.

After an early end, the gap G holds only when the reservation rule on the
results of the batch before did not delay the row's request for the next
batch (specification, Turnover after an early end). The bench places the last
box of step S from the tile's previous result, 20 cycles before it and as
early as the port allowance permits. It does not time the interval when a
result of the batch before the ended one left less than 4 cycles before the
request of the figure, which comes 21 cycles after that box, or 2 at S = 14.
Such an interval is printed on a ``turnover:`` line and counted. With a free
east port the rule has not delayed a request in any run of the table, at
either number of row groups.

Each run ends with a count of these turnovers. A turnover is at the figure
when it lies within the port allowance of it, and within the wait allowance
when it took some of the cycles for other rows. On the RTL at four row
groups, the run ``+test=pressure`` gives:

.. code-block:: text

   turnover: 75 early turnovers timed, 74 at the figure, 1 within the wait allowance, 0 not timed after a late result

The run prints its progress (words sent, results checked and early turnovers
timed) as it goes. On
a mismatch it prints the expected and the received fields. It stops after 8
errors, or at the end of the stream, with ``BENCH FAIL``.

Throughput
----------

The workload run prints ``FIGURE cycles_per_trajectory N``, the mean number of
cycles between successive results of one tile over all tiles, counted over
the queued intervals only, with the first result of each tile skipped. The
specification's goal is at most 1,034 cycles. Other runs print the same mean
on a ``throughput`` line for information.

Turnover figure check
---------------------

The bench cannot time a turnover after an early end exactly, because other
rows' batch requests and pose reads can delay it by a few cycles (up to 27 at
four row groups), the ports do not show them, and the interface leaves the
order between rows free. A row that starts its next batch a cycle or two late
is therefore not seen at the ports. The own check ``make check-turnover``
(``scripts/check_turnover.py``) times it at the row sequencers instead. It
runs the bench with ``+test=collisions`` and with ``+test=collisions +bp=long``
on the level's RTL, with the monitor of ``tb/crake_oce_turnover_monitor.sv``
bound into every ``crake_row_sequencer`` and the ingress. For each end of a
batch the monitor prints the step of the last end, the size of the next
batch, the cycles to its first box, the cycle of the batch request, and the
cycles that the request and each pose read waited. The script checks each
turnover against the specification (Turnover after an early end):

* after step 15, the first box follows the last one with no gap;
* after an earlier end, the request comes 21 cycles after the last box of
  step ``S``, or 2 at ``S`` = 14, or 4 cycles after the last result of the
  batch before left the east port when the rule on results held it;
* the first box comes ``10 + 3n`` cycles after the grant, plus 1 when a lane
  is empty, plus the waits of the pose reads for the next batch, and no
  earlier than 21 cycles after the last box at ``S`` = 14. Waits of the pose
  reads for step ``S`` + 2 may add up to their own length;
* with the next batch closed and no hold, the cycles to the first box lie
  between the figure ``G`` and ``G`` plus the bound on waits.

The check fails unless the run without back-pressure timed every pair of last
end step (0, 7 and 14) and next batch size (1 to 4), and an early end on
every row, and unless the run with back-pressure had a reservation held by
the rule on results. Each run prints a summary line. On the RTL at four row
groups (``make check-turnover``):

.. code-block:: text

   turnover figure: test=collisions: 70 turnovers, 51 after an early end, 12 kinds timed against the figure, 12 of them with no wait, 3 turnovers with waits, 0 held by the rule on results, 0 with the next batch not yet closed
   turnover figure: test=collisions,bp=long: 70 turnovers, 51 after an early end, 11 kinds timed against the figure, 11 of them with no wait, 2 turnovers with waits, 15 held by the rule on results, 17 with the next batch not yet closed
   TURNOVER PASS

On the derivative's RTL at three row groups it passed with 12 and 11 kinds
timed and 19 reservations held. The run with ``+bp=long`` is the check's own:
the bench's runs of the case hold no reservation, because with random
back-pressure the results of the batch before have always left in time. The monitor names a module of the
RTL, so the check cannot run in the mutant draws, where the sign-off command
flattens the design.

West stream rate check
----------------------

The bench's hold check allows up to 64 cycles of a hold that no rule
explains, so it does not see a west stream that takes trajectory words at
half rate. The own check ``make check-stream`` (``scripts/check_stream.py``)
times the stream exactly. It runs the bench with ``+test=stream`` and with
``+test=stream +bp=long`` on the level's RTL, with the monitor of
``tb/crake_oce_stream_monitor.sv`` bound into ``crake_pose_store``. The case
``stream`` (see the model's case table) holds rate windows, events that give
a number of words and the exact number of cycles in which the engine must
take them once the bench offers them back to back. The bench prints each
window as it closes and fails the run on a miss. The windows are:

* after a configuration and with no batch closed, three trajectory packets
  without end of batch, 27 words, taken in 27 cycles;
* four windows across a batch closure, by end of batch, by a fourth
  trajectory, by a configuration header and by a frame header, each taking
  one cycle more than its words, because the word after the closing word is
  held for one cycle while the batch closes.

At each edge after reset the monitor checks that the pose store refuses a
pending write only in a cycle in which a sequencer read wins a buffer. It
counts the writes, the cycles lost to reads and the longest run of them. The
check fails unless every window met its figure, the monitor saw no refused
write without a read, at least one write lost to a read, and exactly as many
writes as the case has trajectory payload words (424). On the 1.2 GHz grade's
RTL (``make GRADE=1200 check-stream``):

.. code-block:: text

   stream: test=stream: 424 pose writes, 66 cycles lost to reads, longest run 2, 0 refused with no read
   stream: test=stream,bp=long: 424 pose writes, 66 cycles lost to reads, longest run 3, 0 refused with no read
   STREAM PASS

The ECO top's RTL gives the same, and the derivative's 48 and 55 cycles
lost, with a longest run of 2. The frozen top keeps the half rate, so the check fails on it
by design (``make check-stream``): the first window takes 46 cycles, and 424
writes are refused with no read granted. The check is a fault of the ECO
top's and the 1.2 GHz top's sign-off, with the mend taken out of their RTL
copies (``tests/faults/pose_write_unmended.patch``). Like the turnover check, the
monitor names a module of the RTL, so the check does not run in the mutant
draws or on netlists.

Monitors inside the design
--------------------------

Two rules of the specification show at the pins of cells and macros that
keep their names when the design is flattened, but not at the ports. Two
monitors judge them there, bound by module name from their own files, and
take only the clock, ``rst_n``, the cycle count and the drain count from the
bench:

================================ ==============================================================
Monitor                          Rule
================================ ==============================================================
clock gate                       bound into each of the 16 ``ICGx1_ASAP7_75t_L`` cells: the
(``tb/crake_oce_gate_monitor``   gated clock reaches every edge at which the logic is in reset
``.sv``)                         (five edges after ``rst_n`` is sampled low), no edge in the
                                 last 100 cycles of each drain, when every result has left the
                                 east port at least 100 cycles earlier, and never rises while
                                 ``clk`` is low; the run fails unless 16 gates were monitored
                                 and both kinds of edge were judged
pose buffer writes               bound into both ``fakeram_256x64`` pose buffers: at every edge
(``tb/crake_oce_pose_monitor``   after the first reset both buffers are written or neither is
``.sv``)                         (a trajectory word writes both in one cycle); the run fails
                                 unless two buffers were monitored and a write was seen
SRAM enables in shift (ECO top)  bound into all ten SRAMs: ``ce_in`` and ``we_in`` are 0 at
(``tb/crake_oce_sram_monitor``   every edge at which ``scan_en`` is high (X counts as high);
``.sv``)                         ``test=shift`` fails unless ten SRAMs were monitored and an
                                 edge with ``scan_en`` high was seen
================================ ==============================================================

The ECO top's configuration adds the SRAM monitor and the run
``+test=shift`` to its extra bench. That run sends the ``reconfig`` case
three times: once plainly, once with four windows of ``scan_en`` high in
mid-traffic (one starting on a bank write, one over pose writes), whose
results are not checked, and once more after a reset, checked in full. With
``OWN_LEVEL=crake_oce_eco``, ``make check-monitors`` runs it on the patched
RTL (``--sram``). On the frozen RTL it fails with 2,998 enables asserted,
and with the guard taken out of the object banks
(``make fault-sram-monitor``, ``tests/faults/sram_guard_removed.patch``,
the ECO configuration's fault ``sram_monitor``) with 2,629.

Because they reach inside the design, the monitors do not belong to the
bench that the sign-off command checks and repeats on netlists. Both levels'
configurations name the bench with both monitors as an extra bench, with the
runs ``+test=reset`` and ``+test=extremes``. The sign-off command counts an
extra bench in the mutant draws, but not at a release, so the release's
draw is scored by the bench alone.

The own check ``make check-monitors`` (``scripts/check_monitors.py``) runs
the same two runs on the RTL in the four-state simulator, and requires each
monitor's summary line, zero misses and ``BENCH PASS`` as the last line. Its
faults hold the tile clock gate open (``make fault-gate-monitor``,
``tests/faults/gate_held_open.patch``) and hold pose buffer 1's write enable
high (``make fault-pose-monitor``, ``tests/faults/pose_write_held.patch``);
both are declared as faults of the top's sign-off. Copies of the RTL with
the gate closed in reset, or with its clock pin inverted, failed the clock
gate monitor too (run ``mutants-draws``, Monitors in an extra bench).

The monitors check less than the rules say. The closed gate is judged only
in the drain at the end of each pass, not in idle gaps inside a case, and
the pose buffers only for writes in the same cycle, not for the data or the
address written.

Mutants
-------

The sign-off command mutates the RTL and counts a mutant as caught when a
run fails or hangs. At each level it draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 26 and 14 of them. The tile
is mutated where it stands, in all 16 placements for the tile's draw and in
one placement for the top's, so the same bench at the top's ports answers
both levels. The release uses the default draw and the bench alone. The
draws of seeds 1, 2 and 3 were also run at both levels (runs
``mutants-draws`` and ``mutants-turnover-1``). The table gives their scores
at commit ``5918498``, with the bench alone and with the extra bench of the
monitors added.

========== ======= ========== ========== ============= ============= ==========
Level      Draw    All, bench Control,   All, with     Control, with Bars met
                   alone      bench      monitors      monitors      with
                              alone                                  monitors
========== ======= ========== ========== ============= ============= ==========
crake_tile default 28 of 30   16 of 20   30 of 30      19 of 20      yes
crake_tile 1       29 of 30   19 of 20   30 of 30      19 of 20      yes
crake_tile 2       29 of 30   17 of 20   30 of 30      20 of 20      yes
crake_tile 3       28 of 30   19 of 20   29 of 30      20 of 20      yes
crake_oce  default 28 of 30   17 of 20   30 of 30      18 of 20      yes
crake_oce  1       27 of 30   15 of 20   28 of 30      16 of 20      yes
crake_oce  2       25 of 30   18 of 20   27 of 30      19 of 20      yes
crake_oce  3       25 of 30   16 of 20   27 of 30      18 of 20      yes
========== ======= ========== ========== ============= ============= ==========

Against the draws of commit ``8633f58``, the turnover check after an early
end catches top 1/104 and 3/107 and tile 2/4, and no other verdict changed.

With the bench alone the top misses the bar over all modules at seeds 2 and
3, with 25 of 30 at each, because every survivor of those two draws over all
modules changes nothing that the specification lets a bench see at the
ports. The sign-off command keeps them as survivors because its proof that a
mutant changes no output ends without a verdict on the top's draws. With the
monitors, the clock gate monitor catches the gate's survivors (top 2/12,
3/7, 3/10) and the pose buffer monitor catches top 2/9, and every draw meets
both bars. Some scores of the tile and of the top's default and seed-1 draws
also moved where a proof decided a mutant in one run and not in the other,
which replaced it with the next one drawn.

Survivors that the ports do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants are named by level, draw and number as the sign-off command lists
them (tile 2/105 is number 105 of the tile's seed-2 draw). The table gives
the survivors of the bench alone, which a release scores. The last column
names the monitor that now catches a survivor in the draws that count the
extra bench.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Change
     - Mutants
     - Why no test at the ports catches it
   * - Tile clock gate held open: its enable, a term of the valid OR or a
       valid bit stuck at 1 or inverted, the reset term stuck at 1 or
       inverted
     - tile default/3, 16, 97, 100; tile 1/4; tile 2/95, 104; tile 3/3, 107;
       top default/19; top 1/12; top 2/12; top 3/7, 10, 93, 100
     - T1 to T11 only take extra edges while they hold no test. The tile's
       result fields can then change between result pulses, but the egress
       reads them only with a pulse, so at the ports only power changes.
       The clock gate monitor catches it.
   * - Tile clock gate closed in reset: the reset term stuck at 0
     - tile 2/3; top default/7, 100; top 2/105
     - The gate still opens while any stage holds a test, and a stage that
       holds none has nothing for the reset to clear. The clock gate monitor
       catches it.
   * - Tile valid bit set in reset (T4)
     - tile 2/105
     - The bit moves through T11 after reset with a box that the bus
       carried during reset, which is never the last of a step, so no
       result follows, and the next trajectory's first box restarts the
       record. The clock gate monitor catches it: in the draw with the
       monitors the gate was open in the drain.
   * - Lost reset of a pipeline valid bit (tile T1, T4 and T9, row repeater)
     - tile default/99, 105; tile 1/94; top default/108; top 1/99; top 2/8
     - The stage in front is reset, so the bit clears one edge after the
       reset begins, and a reset lasts at least 4 edges. In the draws with
       the monitors, the clock gate monitor saw the gate open in the drain
       for tile default/99 and top 1/99; the others still survive.
   * - T10 valid bit stuck at 1 in the start of a trajectory
     - top 2/94
     - T11 then takes an empty T10 entry with a start flag as a start. That
       happens only after a batch that ran to step 15, when the result
       register has already taken the result, because the boxes of a
       trajectory follow each other with no gap.
   * - Pose-buffer read arbiter: turn, last row, next row
     - top default/93; top 1/1, 105; top 2/5; top 3/2, 99
     - The specification leaves the order of two rows' pose reads on one
       buffer free. In a copy of the RTL with probes, reads of two rows met
       on one buffer in the ``workload``, ``collisions``, ``reconfig`` and
       ``pressure`` runs, and with both arbiters turned into a fixed
       priority no row's walk waited for a pose in any of the 12 runs, and
       every run passed.
   * - Egress arbiter mask updated in the wrong cycles
     - top 1/94
     - The order between tiles is free, and with two result slots a tile
       never loses a result.
   * - Crossbar guard that stops a bank write during a read
     - top 2/4
     - The frame hold keeps reads and writes of one frame apart, so a bank
       is never read and written in one cycle.
   * - Crossbar read address bit 2 of one bank inverted
     - top 3/3
     - Reads swap objects ``o`` and ``o`` + 16 of a step, so every object
       is still tested once a step, and the cost sum does not depend on the
       order of the tests.
   * - Write enable of pose buffer 1 stuck at 1
     - top 2/9
     - A read also writes the pending word over the word it has just read.
       Each pose word is read once a batch and written again by the ingress
       before the next batch of its slot. The pose buffer monitor catches
       it, since buffer 1 is then written alone.
   * - Result slot count decremented from 3
     - top 3/103
     - A tile's count never exceeds its two result slots.
   * - Bit 0 of a constant of the configuration age inverted (15 after
       reset becomes 14, or a restart at 0 becomes 1)
     - top 3/28
     - After a reset the age is still past the limit of 10. A preload
       writes the set that the batch before the running one used, at least
       a 64-cycle step earlier, so its age is never near the limit.
   * - Configuration age without reset, one extra load cycle
     - top 1/102, 97
     - The first configuration load after a reset, or every preload, takes
       up to 10 cycles or one cycle longer. The specification gives no
       figure for the loads, and the reservation at step 15 leaves them a
       whole step.
   * - Preload after reset on row 2
     - top 1/26
     - Row 2 runs a preload of stale values after every reset, which
       matters only when it reserves a batch before that preload ends. In a
       copy of the RTL with this change in all four rows, fed a
       configuration and one-trajectory batches with no gap after a reset,
       the stale preloads ended about 10 cycles after the reset, the first
       reservation came about 25 cycles after it, and every result was
       right.
   * - Shortfall bit 19 in the saturation test
     - tile 3/6
     - The margin is at least -10,235 (a half-length of 2,047 and a radius
       of at most 8,188), so the shortfall stays below 2\ :sup:`14`.

Survivors caught by the single-box tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survivors of the first draws change results or port timing that no
case reached. The single-box tests at the end of the ``extremes`` case (see
the reference model document, Single-box tests) now reach them, and every
one of them is caught in the draws of run ``mutants-draws``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Change
     - Mutants
     - Test
     - What fails
   * - Equality of gap 1 with zero misses bit 10
     - tile 1/6
     - gap 1
     - a collision is reported
   * - Comparison of the box-axis gaps misses bit 12 of gap 2
     - tile 1/9
     - gap 2
     - the cost
   * - Radius 3 loses bit 10
     - tile 2/7
     - radius 3
     - the collision is missed
   * - Low product bits of projection 0 and of the relative sine
     - tile 2/24; tile 3/9
     - product; rotation
     - the cost
   * - Projection 3 loses bit 19
     - tile 3/22
     - projection 3
     - the cost
   * - Collision ignores the ego x axis (one tile)
     - top 1/2
     - ego x, in lane 1 of a batch on every row
     - a collision is reported
   * - Frame 0 hold ignores slot 7
     - top 2/28
     - the frame 0 reload
     - the holds-kept check
   * - Running batch takes the reserved batch's lane count (row 3)
     - top 2/97
     - the four long batches, lane 0 ended in step 2
     - the turnover check, or the watchdog when the other lanes' results
       never leave
   * - A write to bank 7 is dropped while row 0 reads frame 0
     - top 2/110
     - bank 3, with frame 1 loaded while every row reads frame 0
     - the cost, in the run with random gaps
       (``+test=extremes +bp=random +stall=50 +seed=5``)

In a hand-mutated copy of the RTL, only the run of ``extremes`` with random
gaps failed for top 2/110. The write is dropped only in the cycles in which
row 0's place in the rotation is bank 3, and without gaps the writes to bank
7 probably keep a phase that misses those cycles.

The radius 2 test also answers a change that is not in a draw: in the tile
datapath, the ego half-length of the radius 2 and radius 3 products losing
bit 10 (``extent_radius[9:0]`` for ``extent_radius[10:0]``,
``tests/faults/radius2_length_bit10.patch``, a fault of the top's sign-off).
In a copy of the RTL with that change, runs 7 and 8 of ``extremes`` fail:
the test's first eight results, from rows 0 and 1, report no collision and a
cost of 0 where the model gives a collision in step 15 and a cost of 201,601,
and the bench stops at its error limit. The unchanged RTL passes both runs, with the test's four
batches on rows 0 to 3 (run ``extremes-radius2``).

Survivors caught by the turnover check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Change
     - Mutants
     - How the bench sees it
   * - A row walks an early-ended batch to step 15
     - top 1/104; top 3/107
     - the turnover after an early end comes up to fifteen steps late
       (``+test=collisions``)
   * - Tile gated clock inverted at the gate's clock pin
     - tile 2/4
     - T1 to T11 take the falling edge, so a lane's end reaches the sequencer
       a cycle early and the turnover after an early end comes one cycle
       under its figure (``+test=collisions``); the clock gate monitor
       catches it as well

What the testbench does not check
---------------------------------

Some rules of the specification cannot be seen at the ports, and the bench
checks them only through their effect on the results:

* Which row takes a batch is free and is not checked.
* The time at which a hold ends is checked against the last result of a
  batch, not against its last box, so a frame or configuration hold that ends
  late but before that result is not seen.
* After a batch that ended in all its lanes before step 15, a turnover that
  the reservation rule held is not timed, so the later figure for that case
  is not checked. No turnover is timed under back-pressure.
* A turnover after an early end may exceed its figure by the allowance for
  other rows' requests and pose reads, which the bench cannot see. A row that
  is late by less than that allowance, with no other row in its way, is not
  seen by the bench. The turnover figure check times it on the RTL (see
  Turnover figure check), but not in the mutant draws or on netlists.
* The latency bounds from the bank address to the accumulator and from the
  accumulator to ``out_valid`` are measured by their own script, not here.
* ``scan_en`` is held low. Scan shift is simulated by its own script.
* The tile clock gate is inside the tile, and the bench sees it only
  through its effect on the results. A checker bound to the gate cell in the
  bench was refused by the sign-off command's design check as reaching
  inside the design. The clock gate monitor of the extra bench checks the
  gate in the mutant draws and in ``make check-monitors``, but not in the
  bench's runs on netlists.
* The order of two rows' pose reads on one buffer is not given by the
  specification and is not checked.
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

Row groups
~~~~~~~~~~

The bench takes the number of row groups as its parameter ``TILE_ROWS``. The
define ``CRAKE_TILE_ROWS`` sets its default and also chooses the design that
stands as ``dut``: ``crake_oce`` at 4, which is the value when nothing is
defined, and ``crake_oce_12tile`` at 3. Any other value names no design, and
the bench does not compile. Set the row groups with the define and not with a
parameter override, so that the bench and the design always agree. A result
whose row field (bits 62:61) names a row that the design does not have fails
the run.

To run the bench on the twelve-tile derivative, you build its copy of the RTL
and add the define:

.. code-block:: sh

   make crake_oce_12tile-rtl
   verilator --binary --timing -Wno-fatal --top-module crake_oce_tb -DCRAKE_TILE_ROWS=3 \
       -Mdir build/tb/obj12 -Ibuild/crake_oce_12tile/rtl build/crake_oce_12tile/rtl/*.v \
       tb/models/*.v tb/crake_oce_tb.sv
   build/tb/obj12/Vcrake_oce_tb +test=workload +period_ns=0.937

``designs/crake_oce_12tile.json`` sets the same define for the bench
(``"defines": {"CRAKE_TILE_ROWS": 3}``) and keeps the twelve runs of the table
above. ``signoff/crake_oce_12tile.toml`` sets it for the extra bench of the
three monitors, where the clock gate monitor then expects one gate in each of
the 12 tiles.

The cases and their expected results serve both tops, because the model's
result for a trajectory does not depend on the row that scores it. The checks
that count tiles follow the parameter. The turnover check's allowance for
port contention looks back two cycles per tile, which is 24 cycles at three
row groups. Its allowance for other rows after an early end follows the
parameter as well, for example 2 (n + 5) cycles at three row groups against
3 (n + 5) at four. The throughput figure stays a mean per tile, and the goal
of 1,034 cycles holds for both tops.

On the derivative's RTL every run passed, in Verilator and in the four-state
simulator. The workload run took 7,494 cycles, against 5,659 at four row
groups, at 1,024 cycles per trajectory per tile. The twelve-tile level's
default mutant draw scored 27 of 30 and 18 of 20 with the bench alone, and 29
of 30 and 19 of 20 with the monitors. Neither of its two survivors changes
anything at the ports. Number 110 is the lost reset of a tile's T4 valid bit
(see Survivors that the ports do not show). Number 29 holds bit 1 of the T10
square at 0, which that bit always is, because the square of an integer is 0
or 1 modulo 4.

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

SRAMs in scan shift
-------------------

The SRAM enables (``ce_in`` and ``we_in``) are driven by logic that scan flops
feed. While ``scan_en`` is high those flops hold shifted data, so the enables
must be held low, or a shift reads and writes the SRAMs and their contents are
lost across a scan load. ``make check-sram-shift``
(``scripts/check_sram_shift.py``) simulates a shift of the top's netlist, with
the tile netlist in each tile instance, and judges the ten SRAMs at their pins.

The check reads the netlists and both levels' chain definitions, traces the
chains as the scan check does, and finds the SRAMs by their cell names
(``fakeram_*``). It then writes a testbench, which runs with the shift clock of
10 ns:

1. Each word of each SRAM model is filled with seeded random data at time 0.
2. ``rst_n`` is held low for 9 cycles, which covers the five edges of the
   reset pipeline and the minimum reset of 4 cycles. ``scan_en`` is low and
   the streams are idle (``in_valid`` low, ``out_ready`` high). The design
   then idles for 16 cycles after ``rst_n`` rises.
3. The words of each SRAM are copied just before ``scan_en`` rises.
4. Random data is shifted into all 152 chains for the longest chain's length
   plus 48 cycles, which is 333 edges on the release 1.1 top.
5. At the end of the shift, with ``scan_en`` still high, each word is compared
   with its copy.

The enables are sampled 1 ns ahead of each rising edge at the SRAM models'
own pins, so a guard placed anywhere between the flops and the macros is seen.

=========== ==================================================================
Rule        The check fails when
=========== ==================================================================
enables     ``ce_in`` or ``we_in`` of an SRAM is not 0 at an edge with
            ``scan_en`` high (1, X and Z count as asserted); each pin is
            reported with its first edge and its count of edges
words       a word differs from its copy at the end of the shift; the count
            of changed words is reported for each SRAM
SRAMs       the netlist does not contain exactly ten SRAMs
copy        a copied word has an unknown bit, so a change to X could pass
chains      fewer than 152 chains are traced, or a chain matches no
            definition
run         a file is missing, a netlist or chain line does not parse, the
            simulator reports an error, or fewer shift edges were simulated
            than planned
=========== ==================================================================

The last line is ``SRAM SHIFT PASS`` or ``SRAM SHIFT FAIL``. The whole check
took 3 s, of which the simulation took 2 s, in ``make check-sram-shift`` on the
release 1.1 top.

The release 1.1 top fails the check, because nothing holds its SRAM enables
off while ``scan_en`` is high. In that run all 20 enable pins were asserted
from the second shift edge on, and every SRAM lost words (39 to 51 of 256 in
each object bank, 16 in each pose buffer):

.. code-block:: text

   sram: crake_oce: FAIL u_object_store.g_bank[0].u_bank.u_macro ce_in asserted at 277 of 333 shift edges (118 at 1, 159 unknown), first at edge 2
   sram: crake_oce: 20 of 20 enable pins asserted during the shift
   sram: crake_oce: FAIL u_pose_store.g_buffer[0].u_buffer.u_macro has 16 of 256 words changed by the shift, first at address 30
   sram: crake_oce: 10 of 10 SRAMs changed by the shift
   SRAM SHIFT FAIL

``make fault-sram-shift`` runs the check on that top's views in
``build/crake_oce/views/`` and must end in ``SRAM SHIFT FAIL``. Until the top
that the checks read holds its enables off, ``make own-checks`` fails on this
check.

By default the check reads the top's latest netlist and chains. To run it on
another top, you set these variables on the make command line:

========================== ==================================================
Variable                   Default
========================== ==================================================
``OWN_SRAM_SHIFT_NETLIST`` the top netlist that the other own checks read
                           (``build/own/netlist/crake_oce.v``)
``OWN_SRAM_SHIFT_CHAINS``  the chains of the top's latest checkpoint
``OWN_SRAM_SHIFT_BUILD``   ``sram_shift/`` in the own checks' build folder
========================== ==================================================

The check sees less than a real shift would:

* The SRAM models take an unknown enable as no access, so an unknown enable
  changes no word and is caught by the enable rule alone.
* It runs one shift from one state after reset, with idle streams and one
  seed. A capture cycle is functional and may read and write the SRAMs, and
  is not simulated.
* The simulation has no delays, so a glitch on an enable near the clock edge
  is not seen, and the read data (``rd_out``) is not judged.

SRAM guard proof
----------------

The shift check above simulates one shift from one state. ``make
check-sram-guard`` proves the guard for every state instead. It compares the
top's netlist with a copy of itself by the equivalence check, register by
register and with no input held, so ``scan_en`` is free.

``scripts/sram_guard_reference.py`` writes the copy. In it, each SRAM's
``ce_in`` and ``we_in`` is driven by the netlist's own enable net ANDed with
the inverse of ``scan_en``. The two netlists then differ only at those 20
pins. The check compares the tiles and the SRAMs at their pins, so their
outputs are free inputs of the proof. Registers are paired one to one, so a
register's value is free too and no reachable set is assumed.

Where the netlist's enable is already low whenever ``scan_en`` is high, the
copy's AND changes nothing and the two are equal. Where any register state or
input raises an enable while ``scan_en`` is high, the copy differs at that
pin. So the proof covers every shift edge from every state, including the
states that a capture cycle leaves, and any value on the tiles' and SRAMs'
outputs. Capture cycles themselves, with ``scan_en`` low, are
functional and lie outside the claim.

============ ==================================================================
Rule         The check fails when
============ ==================================================================
proof        the equivalence check finds a difference (exit 1); the pins that
             differ are listed
no answer    the check ends with any other status, such as a refused input,
             a library it can't read or the wall-clock budget spent
SRAMs        the netlist has not exactly ten SRAMs (``fakeram_*``), or an
             enable pin is not connected to one net
pins         the text rewrite does not find exactly 20 enable pins
============ ==================================================================

The last line is ``SRAM GUARD PASS`` or ``SRAM GUARD FAIL``. It took 4 s on
the ECO top of the working build, the equivalence check 1.4 s of it:

.. code-block:: text

   sram-guard: 10 SRAMs, 20 enable pins; reference in build/own_eco/sram_guard/in/reference.v
   sram-guard: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming boxes, compared at their pins alone: 26; the control rule is a best-effort guard, no clock-crossing sign-off
   SRAM GUARD PASS

On the release 1.1 top (``make fault-sram-guard``, and the ECO configuration's
fault ``sram_guard``) all 20 enable pins differ:

.. code-block:: text

   sram-guard: NOT-EQUIVALENT (exit 1)
   sram-guard: points that differ, with registers paired by name or behaviour (20): u_object_store.g_bank[0].u_bank.u_macro.we_in, u_object_store.g_bank[0].u_bank.u_macro.ce_in, u_object_store.g_bank[1].u_bank.u_macro.we_in, u_object_store.g_bank[1].u_bank.u_macro.ce_in and 16 more
   SRAM GUARD FAIL

A copy of the ECO top's netlist with one guard bypassed (pose buffer 1's
``ce_in`` connected to its AND gate's A input) failed with that one pin listed.
That copy was made in a scratch folder and is not a committed fault.

``OWN_SRAM_GUARD_NETLIST`` and ``OWN_SRAM_GUARD_BUILD`` on the make command line
run the proof on another netlist. The proof reads the cells at SS, the SRAMs'
views and the tile's SS view for their pins and functions. It is a logic
proof: it says nothing of timing, of glitches, or of the SRAMs' read data.

The 1.2 GHz grade
-----------------

The grade is verified with the same testbench, the same cases and the same
own checks as the released grade. Its sign-off configurations run every bench
run of the table with ``+period_ns=0.833`` on the grade's copy of the RTL,
which holds the SRAM guard, and on its netlists. ``make GRADE=1200
own-checks`` runs the own checks on the grade's tile and top, the SRAM shift
check and the SRAM guard proof among them, and adds the drop-in check.

The drop-in check (``scripts/check_drop_in.py``, ``make GRADE=1200
check-drop-in``) compares the grade's top abstract,
``build/1200/crake_oce/views/abstract/crake_oce.lef``, with release 1.2's
committed abstract, ``views/crake_oce/crake_oce.lef``. It fails on a
different size, on a pin that either abstract lacks, and on any pin whose
direction, use, layers or shapes differ, and it fails when either file has
no such macro, no size or a pin without shapes. On the layout of run
grade1200-route-1:

.. code-block:: text

   drop-in: size 421.2 x 280.8 um, 505 pins, 2351 pin shapes; released 505 pins
   DROP-IN PASS

With ``out_valid`` moved 2 um north in the grade's abstract (the grade's
fault ``drop_in``, ``tests/faults/lef_move_pin.py``):

.. code-block:: text

   drop-in: FAIL pin out_valid moved or reshaped: M4 421.116 162.032 421.2 162.056, released M4 421.116 160.032 421.2 160.056
   DROP-IN FAIL

The check compares abstracts only. It does not read the GDS, and it does not
compare obstructions, which differ between the grades.

The grade's faults are the released ones, planted in the grade's build:
``reset_x``, ``scan``, ``vt`` and ``floorplan`` for the tile, and
``latency``, ``gate_monitor``, ``pose_monitor``, ``sram_monitor``,
``sram_shift``, ``sram_guard``, ``drop_in``, ``flat_timing`` and
``crosstalk`` for the top. The bad input of ``sram_shift`` and ``sram_guard``
is release 1.1's top from the released grade's build, whose SRAM enables are
not held off.


The twelve-tile derivative
--------------------------

The derivative is verified with the same testbench at three row groups (see
"Row groups" above), the same cases and every own check, run with ``make
own-checks OWN_LEVEL=crake_oce_12tile`` on its top and the released tile.
The checks read the derivative's copy of the RTL with the bench define
``CRAKE_TILE_ROWS=3``, its top under the name ``crake_oce_12tile``, and the
floorplan check's targets for three rows: two north of the band and one
south, tile chain pins on the edge of their row, the streams' pins within
the band, and an aspect of 1.65 to 1.75.

The derivative adds a library merge check (``scripts/check_library_merge.py``,
``make check-library-merge OWN_LEVEL=crake_oce_12tile``). It reads the GDS,
routing abstract, slow Liberty view and netlists of the released ECO top and
of the derivative, each with the tile's netlist, and fails on a GDS cell
that both name with different layouts, on an abstract macro, Liberty library
or cell that both name, and on a netlist module that differs. On the layout
of run twelve-tile-route-1:

.. code-block:: text

   merge: 174 GDS cells in both, 186 and 183 in all
   merge: LEF macros ['crake_oce'] and ['crake_oce_12tile']
   merge: Liberty libraries crake_oce_ss and crake_oce_12tile_ss
   merge: 1 netlist modules in both
   LIBRARY MERGE PASS

Against the 1.2 GHz grade's top, whose tile is another layout under the same
name, it fails:

.. code-block:: text

   merge: FAIL GDS cell crake_tile differs between the two macros
   merge: FAIL netlist module crake_tile differs between the two macros
   LIBRARY MERGE FAIL

The check compares names and contents only. It does not compare the two
macros' kit libraries or via definitions beyond the GDS cells that both
hold.

The derivative's faults in its sign-off configuration are ``latency``,
``reset_x``, ``gate_monitor``, ``pose_monitor``, ``sram_monitor``,
``sram_shift``, ``sram_guard``, ``floorplan`` (a chain pin of the south row
moved to the north edge) and ``library_merge`` (its slow view under the
released library's name), with ``flat_timing`` and ``crosstalk`` at a
release. The derivative has no unguarded release, so the bad input of
``sram_shift`` and ``sram_guard`` is its own final netlist with object bank
0's enables driven by ``scan_en``.
