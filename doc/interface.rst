crake-oce interface
===================

crake-oce has one clock, ``clk``, one synchronous active-low reset, ``rst_n``,
a 128-bit valid/ready input stream on the west edge and a 64-bit valid/ready
result stream on the east edge. Both streams transfer a word on a rising edge
of ``clk`` at which valid and ready are both high. Bit 0 is the least
significant bit of every field.

Top-level ports
---------------

======================= ===== ===== ==========================================
Port                    Dir   Width Use
======================= ===== ===== ==========================================
``clk``                 in    1     core clock, 937 ps in ``func``, 10 ns in ``shift``
``rst_n``               in    1     synchronous reset, active low
``in_valid``            in    1     west stream word is valid
``in_data``             in    128   west stream word
``in_ready``            out   1     engine takes the word
``out_valid``           out   1     east stream result is valid
``out_data``            out   64    east stream result
``out_ready``           in    1     ranking unit takes the result
``scan_en``             in    1     scan shift enable, 0 in functional mode
``scan_in``             in    N     scan chain inputs, one per chain
``scan_out``            out   N     scan chain outputs, one per chain
======================= ===== ===== ==========================================

``in_valid`` must not depend combinationally on ``in_ready``. Once the sender
raises ``in_valid`` it should hold the word until it is taken, except during
an engine reset (see `Reset`_).

Packets
-------

The west stream carries packets. Every packet starts with a header word whose
bits 127 to 124 hold the packet kind.

==== ================= ===============================================
Kind Packet            Words after the header
==== ================= ===============================================
1    configuration     1
2    object frame      1,024
3    trajectory        8
==== ================= ===============================================

A header of any other kind is discarded as one word. Unused bits of every word
are ignored and should be sent as zero.

Header fields
~~~~~~~~~~~~~

================ ========= ===================================================
Packet           Bits      Field
================ ========= ===================================================
object frame     0         target frame, 0 or 1
trajectory       31:0      trajectory ID
trajectory       32        end of batch
================ ========= ===================================================

Configuration word
~~~~~~~~~~~~~~~~~~

=========== ============================================================
Bits        Field
=========== ============================================================
10:0        ego half-length, unsigned, 1/128 m
21:11       ego half-width, unsigned, 1/128 m
22+12k+11:  inflation radius of class k (k = 0 to 7), unsigned 12 bits,
22+12k      1/128 m; class 0 in bits 33:22, class 7 in bits 117:106
118         frame select: the object frame that batches of this
            configuration are scored against
=========== ============================================================

Box word
~~~~~~~~

An object frame holds 16 time steps of 64 boxes, sent step-major: word
``64*s + o`` (counting from 0 after the header) is object ``o`` of step
``s``.

======= ========================================================
Bits    Field
======= ========================================================
19:0    centre x, signed, 1/128 m
39:20   centre y, signed, 1/128 m
51:40   heading cosine, signed, 2047 stands for 1.0
63:52   heading sine, signed, 2047 stands for 1.0
74:64   half-length, unsigned, 1/128 m
85:75   half-width, unsigned, 1/128 m
88:86   class
89      present; a box that is not present is never tested
======= ========================================================

Trajectory words
~~~~~~~~~~~~~~~~

A trajectory holds 16 ego poses, two to a word. Word ``k`` (k = 0 to 7)
holds the pose of step ``2k`` in bits 63:0 and that of step ``2k+1`` in bits
127:64.

======= ==========================================
Bits    Pose field
======= ==========================================
19:0    x, signed, 1/128 m
39:20   y, signed, 1/128 m
51:40   heading cosine, signed
63:52   heading sine, signed
======= ==========================================

Result word
-----------

======= =====================================================================
Bits    Field
======= =====================================================================
31:0    trajectory ID
55:32   cost, unsigned, (1/128 m) squared, saturating at 16,777,215
56      collided
60:57   end step: the step of the collision, or 15
62:61   row (tile row group) that scored the trajectory
63      zero
======= =====================================================================

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4
cycles of ``clk``. It is sampled by one register at the west pins, and the
ports follow it by edges of ``clk``:

* Counting the first edge that samples ``rst_n`` low as edge 0,
  ``in_ready`` and ``out_valid`` fall at edge 1, so no transfer happens from
  edge 2 on, and the logic is in reset from edge 5.
* Counting the first edge that samples ``rst_n`` high as edge 0, the logic
  leaves reset at edge 5 and ``in_ready`` rises at that edge, so the first
  word can be taken at edge 6.

No word is taken and no result is offered while the logic is in reset. When
the engine alone is reset, the sender abandons the packet it was sending and
its next word is a header. After a reset the configuration is undefined until
the next configuration packet, batches in flight are lost with their results,
and an object frame whose packet the reset cut short must be sent again.
Frames that were written completely keep their contents.

Scan shift
----------

While ``scan_en`` is high every flop shifts, and ``in_ready``, ``out_valid``
and ``scan_out`` follow the shifted bits. In the ECO top of release 1.2 the
ten SRAMs (the object banks and the pose buffers) see these enables at each
rising edge of ``clk``:

=================================== ============================ ======================================
``scan_en`` at the edge             ``ce_in`` and ``we_in``      SRAM words
=================================== ============================ ======================================
high (shift)                        both low at every SRAM       kept, read data meaningless
low (capture between two shifts)    as the loaded flops give     may be read and written
low (functional)                    as the logic gives           written only by the packets
=================================== ============================ ======================================

A scan load and unload with no capture cycle between them therefore keeps
every SRAM word, and a capture may change any of them. The flops' state is
lost in a scan test, so the engine must be reset after it, as described under
`Reset`_. Every flop is a scan flop, the reset pipeline's included, so after
``scan_en`` falls the logic runs from the shifted state for five edges before
a low ``rst_n`` reaches it, and at the first of those edges a shifted 1 in the
ingress's bank write register or in the pose store's pending write flag
writes an SRAM. Holding ``rst_n`` low does not prevent this. After any scan
test you must therefore send both object frames, and then a configuration,
again before new trajectories. In release 1.1 the enables are not held off,
and a shift can write the SRAMs at random.

Holds and ordering
------------------

Several requests can meet on one resource. The outcome is fixed as follows.

============================================== ===============================================
Requests that meet                             Outcome
============================================== ===============================================
two rows on one frame                          the bank rotation gives them different banks in
                                               every cycle; both run at full rate
an object frame packet for a frame that a      the first box word is held until no closed,
closed, reserved or running batch uses         reserved or running batch uses the frame
a configuration packet while a closed,         the payload word is held until no such batch
reserved or running batch uses the set that    uses that set
it would write
a trajectory header that opens a batch while   the header is held until a slot is freed
all eight batch slots are in use
a sequencer's pose read and an ingress pose    the read goes first; the write waits while
write in one cycle                             reads win, at most 16 cycles with four row
                                               groups and 3 with three, and the west word
                                               after the trajectory word is held as long
a batch closing (a configuration or frame      the next word is held for one cycle while the
header that closes the open batch, or the      batch closes
last word of a batch's last trajectory)
results of several tiles ready in one cycle    one result is picked at a time, round-robin
                                               over the tiles in the order of their index
                                               ``4g + c`` (row ``g``, lane ``c``), starting
                                               after the last tile picked; up to two results
                                               picked while ``out_ready`` is low wait in the
                                               output register and its skid buffer
results of one tile                            leave in the order of their batches
two rows free when a batch closes              one of them takes it; which one is free
two rows asking for a closed batch in one      one is granted, the other a cycle later; which
cycle                                          one goes first is free
two rows reading one pose buffer in one cycle  one read goes first, the other waits a cycle;
                                               which one is free
============================================== ===============================================

These are the holds of all three macros: the 1.067 GHz grade's ECO top, the
1.2 GHz grade and the twelve-tile derivative.

The input skid buffer holds two words, so a hold takes effect up to two words
after the word that it applies to. For example, the trajectory header that
would open a ninth batch and its first payload word are taken, and the second
payload word is held until a batch slot is freed.

Result timing
-------------

Once ``out_valid`` is high, ``out_valid`` and ``out_data`` hold until the
result is taken; only a reset drops them. With ``out_ready`` high, waiting
results leave two in every three cycles: after results in two consecutive
cycles the port is idle for one. A tile's result leaves the east port 20
cycles after the address of the last box of its end step, unless results of
other tiles leave ahead of it. A row walks a batch one box a cycle, 64 boxes a
step, and starts its next batch ``G`` cycles after the last box of the step in
which the batch's last lane ended (specification, Turnover after an early
end). Between a tile's results of two successive batches of its row, with end
steps ``s_old`` and ``s_new``, there are therefore

    64 (S - s_old) + G + 64 s_new + 63

cycles, where ``S`` is the last end step of any lane of the first batch and
``G`` depends on ``S`` and on the number of trajectories of the second batch.
After a batch that ran to step 15, ``G`` is 1 and the interval is 1,024 + 64
(s_new - s_old). After a batch whose lanes all ended earlier, ``G`` holds when
the second batch was closed before the first one's last lane ended and every
result of the batch before the first one had left. Other rows' batch requests
and pose reads can then add up to ``(TILE_ROWS - 1) (n + 5)`` cycles, or
``(TILE_ROWS - 1) (n + 1)`` when ``S`` is 14, where ``n`` is the number of
trajectories of the second batch, and the interval is never shorter than the
figure. Results of other tiles that leave just ahead of either result shift it
as well.
