Integration notes
=================

crake-oce is the trajectory obstacle-cost engine of the planning SoC, built as
an ASAP7 hard macro of 421.2 x 280.8 um that runs from one clock, ``clk``, at
937 ps (1.067 GHz). Packets enter on a 128-bit valid/ready stream on the west
edge and results leave on a 64-bit valid/ready stream on the east edge. The
SoC carries two engines, one for each redundant planning channel. This page
tells you what each engine needs from the SoC and what you can expect at its
boundary. The packet and result formats are in the interface document.

Every figure below names the build file or report that it was read from. Unless
stated otherwise these are the files of the release-1.2 run, which rebuilt
every level from a clean checkout and signed it off, so you can refresh each
figure from the same file of a later release run.

The macro of release 1.2 is the ECO top, ``crake_oce_eco``: release 1.1's top
with the SRAM enables held off in scan shift (see `Scan`_). Its cell and
ports keep the name ``crake_oce``, and its outline, pins, placement and clock
tree are release 1.1's. It is delivered as these views, all under
``build/crake_oce_eco/``, and in the hand-off set under
``build/handoff/crake_oce/`` (``doc/handoff.rst``). Release 1.1's top is still
built, under ``build/crake_oce/``, with the same file names.

================================ ========================================= ========================
View                             File                                      Make target
================================ ========================================= ========================
abstract                         ``views/abstract/crake_oce.lef``          ``crake_oce_eco-views``
timing at SS (0.63 V, 100 C)     ``views/crake_oce_ss.lib``                ``crake_oce_eco-views``
timing at FF (0.77 V, 0 C)       ``views/crake_oce_ff.lib``                ``crake_oce_eco-views``
shift timing at SS and FF        ``views/crake_oce_shift_{ss,ff}.lib``     ``crake_oce_eco-views``
netlist                          ``views/crake_oce.v``                     ``crake_oce_eco-views``
parasitics, SS, TT and FF        ``views/crake_oce_{ss,tt,ff}.spef``       ``crake_oce_eco-views``
constraints per mode             ``views/crake_oce_{func,shift}.sdc``      ``crake_oce_eco-views``
scan chains                      ``views/crake_oce.chains``                ``crake_oce_eco-views``
layout                           ``final/crake_oce.gds``, ``.def``         ``crake_oce_eco-gds``
================================ ========================================= ========================

Use the functional Liberty views (``crake_oce_ss.lib`` and
``crake_oce_ff.lib``) for mission mode. The shift views are written at the
shift clock of 10 ns and give ``scan_en`` its arcs, for the scan hook-up
(see `Scan`_).

Outline and pins
----------------

The outline is a rectangle of 421.2 x 280.8 um with its origin at the lower
left corner (LEF ``SIZE``). Signal pins are on all four edges:

* west: the input stream and ``rst_n``, on M4, within the height of the SRAM
  band between the second and third tile rows
* east: the result stream, on M4, over the same band
* south: ``clk`` at the centre of the edge, ``scan_en`` about 2 um east of it, and
  the scan ports of tile rows 2 and 3 and of the top's lower chains, on M5
* north: the scan ports of tile rows 0 and 1 and of the top's upper chains,
  on M5

Stream pins stand 0.624 um apart. On the west edge ``in_ready`` is the
northernmost pin, followed southwards by ``in_valid``, ``rst_n`` and
``in_data[127]`` down to ``in_data[0]``. On the east edge ``out_ready`` is the
northernmost pin, followed by ``out_valid`` and ``out_data[63]`` down to
``out_data[0]``. Each pin shape is 0.024 um wide and reaches 0.084 um into
the outline.

The table gives the pins by bus. Spans are the pin centres along the edge,
measured from the origin. Input capacitance and the largest output load are
those of the SS view.

.. generated: pins
..
   Written by scripts/integration_tables.py from build/crake_oce_eco/views/crake_oce.lef, build/crake_oce_eco/views/crake_oce_ss.lib, build/crake_oce_eco/views/crake_oce_ff.lib, build/crake_oce_eco/views/crake_oce_shift_ss.lib, build/crake_oce_eco/views/crake_oce_shift_ff.lib, build/crake_oce_eco/views/crake_oce.chains
   after make crake_oce_eco-views. Rerun it rather than edit the table.

=========================== === ==== ===== ================== ===== =========== =============
Pins                        Dir Bits Edge  Span (um)          Layer Cap (fF)    Max load (fF)
=========================== === ==== ===== ================== ===== =========== =============
``clk``                     in  1    south 210.588            M5    9.7
``rst_n``                   in  1    west  179.724            M4    2.4
``in_valid``                in  1    west  180.348            M4    0.6
``in_data[127:0]``          in  128  west  99.852 to 179.100  M4    0.5 to 6.4
``in_ready``                out 1    west  180.972            M4                92.2
``out_valid``               out 1    east  160.044            M4                92.2
``out_data[63:0]``          out 64   east  120.108 to 159.420 M4                92.2
``out_ready``               in  1    east  160.668            M4    1.2
``scan_en``                 in  1    south 212.604            M5    8.9
``scan_in[151:140, 63:0]``  in  76   north 1.020 to 352.092   M5    1.0 to 18.0
``scan_in[139:64]``         in  76   south 1.020 to 352.092   M5    1.0 to 15.8
``scan_out[151:140, 63:0]`` out 76   north 1.980 to 353.100   M5                92.2
``scan_out[139:64]``        out 76   south 1.980 to 353.100   M5                92.2
=========================== === ==== ===== ================== ===== =========== =============

.. end of generated: pins

The port budgets (see `Port budgets by mode`_) were signed off with every
input driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.
Note that the ``scan_in`` pins that lead straight into a tile carry the
largest loads in the table. ``out_data[63]`` is tied low, because bit 63 of
the result word is zero.

Orientation and keep-out
------------------------

Place the macro in R0. The LEF gives no ``SYMMETRY``, so your placer will
offer no other orientation, and the macro was signed off in R0 alone. Neither
mirror suits the SoC in any case:

* MY swaps the west and east edges, so the input stream would face the
  ranking unit and the result stream the trajectory sampler. It also moves
  every M9 VDD strap to where a VSS strap was, since the VDD straps stand at
  x = 4.05 + 5.4k um and the VSS straps at x = 1.35 + 5.4k um. Your bump map
  would then no longer fit.
* MX keeps both streams on their sides and keeps the M9 straps and the bump
  sites, because the straps run the full height and the bump rows are
  symmetric about the middle of the outline. It would move ``clk`` and
  ``scan_en`` to the north edge, swap the edges of the scan ports and reverse
  the order of the stream pins along each edge. No MX view was written or
  checked.

Place the two engines of the SoC side by side in R0, each with its own bump
sites as given below.

The abstract obstructs M1 to M9 over the whole outline, and nothing of the
macro reaches past it, so you cannot route over the macro on any layer. It
carries obstructions on routing layers only, none on the threshold implants
or any other layer.
The LEF also lists under ``VDD`` and ``VSS`` the ends of the macro's M1 and
M2 rails and of its M6 and M8 straps where they meet the west and east edges,
as slivers 18 to 40 nm deep. They are not connection points. Connect the
supply at the M9 straps only.

Keep a halo of 2 um on every side free of cells, and of wires other than
those to the macro's pins, as the macro itself does around its own SRAMs and
tiles, so that no rail or wire of yours meets those shapes. Keep other macros at least 10 um from the west and east edges
along the stream pin spans. The 131 west wires leave on M4 at a pitch of
0.624 um and need about 6.3 um of M5 tracks (131 at 0.048 um) to turn, which
with the halo gives about 8.3 um. This channel is derived here and was not
checked by a run.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal
(0.63 V at SS and 0.77 V at FF). It has no power domains and no power
switches. Its grid, as the top's grid script builds it, is listed below. The
tiles bring their own M1 and M2 rails and M5 straps, which the top's M6
straps join.

===== ============ ============ ========== ======================================
Layer Width (um)   Pitch (um)   Direction  Use
===== ============ ============ ========== ======================================
M1    0.018        0.54         horizontal standard-cell rails, VDD and VSS apart
M2    0.018        0.54         horizontal rails over M1
M5    0.12         5.4          vertical   straps in the band and central channel,
                                           stopping at the tiles
M6    0.288        10.8         horizontal straps, joining the tiles' M5 straps
M7    0.544        10.8         vertical   straps
M8    1.6          5.4          horizontal straps
M9    1.6          5.4          vertical   78 straps a net, the supply pins
===== ============ ============ ========== ======================================

On M8 and M9 the VDD and VSS straps stand 1.1 um apart, so a VDD strap and a
VSS strap alternate every 2.7 um. The M9 straps are the macro's supply pins
and run the full height.

Bump sites
~~~~~~~~~~

The macro was analysed with 40 bumps over it, on a grid of 8 columns by
5 rows at a 50 um pitch. Bump ``(c, r)`` stands at x = 35.1 + 50c um and
y = 40.4 + 50r um from the origin, for c = 0 to 7 and r = 0 to 4. It carries
VDD where c + r is even and VSS where it is odd, so each rail has 20 bumps
and the bump in the lower left corner is VDD. Each bump was taken as a 16 um
pad that feeds every M9 strap of its net under it, at three points 6 um apart
along the strap. That gives 180 feed points on VDD and 171 on VSS, because
the pads of column 1 cover only two VSS straps. The points stand in
``signoff/crake_oce_bumps.toml``, which ``make crake_oce-report`` writes from
the placed top.

Your bumps must feed the M9 straps at these sites, or at sites at least as
close together, because the static drop below assumes them.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static IR drop to 3% of the supply on each rail.
Because a tile's own drop comes on top of the top level's drop at the tile's
supply pins, the limit is shared out between the macro's two levels, and both
are measured from ideal supplies at the bump feed points.

=========== ======= ==================== ==================================================
Level       Share   Release-1.2 drop     Worst place
=========== ======= ==================== ==================================================
crake_oce   2.2%    VDD 1.62%, VSS 1.61% pose buffer 1 (11.4 mV and 11.2 mV)
crake_tile  0.8%    VDD 0.21%, VSS 0.22% logic and a clock buffer (1.4 and 1.5 mV)
macro       3.0%    1.84% at most        sum of the two worst drops
=========== ======= ==================== ==================================================

The figures are the sign-off run's (``ir`` check of
``build/signoff/crake_oce_eco/report.json`` and ``build/signoff/crake_tile/report.json``).
The drop in your package, bumps and redistribution layer is not part of the
3% and comes on top of it. If your budget counts from the package to the
cells, reserve 3% of it for the macro. The macro needs 1.84% with the power
assumed here, but that figure is an estimate (see `Estimates`_).

Consumption
~~~~~~~~~~~

The sign-off run puts the macro at 231.0 mW at TT on the sustained workload,
about 330 mA a rail at 0.7 V, or about 16 mA for each bump.

===================================== ===========
Part                                  Power (mW)
===================================== ===========
16 tiles, 7.76 mW each                124.2
8 object banks and 2 pose buffers     84.6
top-level logic and clock             22.2
total                                 231.0
===================================== ===========

The SRAM figure is the specification's assumption of 6 mW for each
256x128 bank and 3 mW for each 256x64 buffer (54.0 mW), to which the sign-off
command adds the 30.6 mW that the SRAMs' typical Liberty views give. Both the
power and the IR drop above use that sum. Source: ``power`` check of the same
reports.

Clock
-----

Drive ``clk`` at 937 ps in functional mode and at 10 ns or slower in shift
mode. The pin takes 9.7 fF at SS. The macro has one clock tree from ``clk``
to every register of the top, to the tiles' clock pins and to the SRAMs.

The Liberty views give the delay from ``clk`` to the macro's registers as its
clock tree path tables. The table below reads them for a rising edge at two
input slews.

.. generated: clock
..
   Written by scripts/integration_tables.py from build/crake_oce_eco/views/crake_oce.lef, build/crake_oce_eco/views/crake_oce_ss.lib, build/crake_oce_eco/views/crake_oce_ff.lib, build/crake_oce_eco/views/crake_oce_shift_ss.lib, build/crake_oce_eco/views/crake_oce_shift_ff.lib, build/crake_oce_eco/views/crake_oce.chains
   after make crake_oce_eco-views. Rerun it rather than edit the table.

====== ============= ======================= =======================
Corner Conditions    Rise at 20 ps slew (ps) Rise at 40 ps slew (ps)
====== ============= ======================= =======================
SS     0.63 V, 100 C 279.6 to 313.8          282.1 to 316.3
FF     0.77 V, 0 C   182.1 to 209.0          183.4 to 210.3
====== ============= ======================= =======================

.. end of generated: clock

The port budgets count from the mean clock arrival at the 214 registers next
to the stream pins. The sign-off run reads it as follows, with each of those
registers within the skew given of the mean (the limit is 46.9 ps, 5% of the
period). Source: ``clocks`` check of ``build/signoff/crake_oce_eco/report.json``.

====== ======================= ===================
Corner Mean arrival (ps)       Port skew (ps)
====== ======================= ===================
SS     319.1                   10.5
TT     244.3                   7.2
FF     203.7                   5.6
====== ======================= ===================

Balance your tree so that the registers that drive and take the streams are
clocked at about that mean arrival, that is, let ``clk`` reach the macro that
much earlier than those registers.

Skew that you may add
~~~~~~~~~~~~~~~~~~~~~

Call the mean arrival above ``t_m``, and let ``s`` be the clock arrival at one
of your boundary registers minus ``t_m``. The macro met its setup checks with
its inputs arriving 375 ps (west) or 470 ps (east) after ``t_m``, and with
its outputs leaving that much of the next cycle to the outside. It met its
hold checks with a minimum delay of 0 on every port. The 28 ps setup and 8 ps
hold uncertainty are charged in those checks, and every port register was
timed at its own arrival, so the macro's port skew lies inside them too.

Your side of each path must then meet these bounds, in ps, where ``A`` is your
register's clock-to-output plus the wire to the pin and ``D`` is the wire from
the pin plus your register's setup time. For hold, take ``A`` at its fastest,
and ``D`` as the fastest wire less your register's hold time.

===================================================== ============== ===========
Path                                                  Setup          Hold
===================================================== ============== ===========
your register to ``in_valid``, ``in_data``, ``rst_n`` A <= 375 - s   A >= -s
your register to ``out_ready``                        A <= 470 - s   A >= -s
``in_ready`` to your register                         D <= 375 + s   D >= s
``out_valid``, ``out_data`` to your register          D <= 470 + s   D >= s
===================================================== ============== ===========

The bounds count the macro's uncertainty for the whole path. If your own
uncertainty is larger, take the difference off your side as well. Because
every minimum delay is 0, the hold column binds first: your boundary
registers may be clocked later than ``t_m`` by no more than your fastest
wire from an output pin, and earlier by no more than your fastest path to an
input pin. At ``s`` = 0 your side has the whole 375 ps and 470 ps for setup.

The Liberty views time the macro as built, and in your own analysis they will
show more margin than the budgets. The budgets are what the macro guarantees.

Port budgets by mode
--------------------

These are the budgets of the sign-off configuration for the top
(``signoff/crake_oce.limits.toml`` and ``signoff/crake_oce.toml``). Each is the
outside's share of the cycle, counted from the mean clock arrival, and every
minimum delay is 0.

================================ ========== ============== ==============
Ports                            Direction  func (937 ps)  shift (10 ns)
================================ ========== ============== ==============
``in_valid``, ``in_data``        in         375 ps         375 ps
``rst_n``                        in         375 ps         375 ps
``in_ready``                     out        375 ps         375 ps
``out_ready``                    in         470 ps         470 ps
``out_valid``, ``out_data``      out        470 ps         470 ps
``scan_in``                      in         374.8 ps       4.0 ns
``scan_out``                     out        374.8 ps       4.0 ns
``scan_en``                      in         held at 0      4.0 ns
================================ ========== ============== ==============

The scan budgets, ``scan_en``'s in shift mode included, are 40% of each
mode's period. The streams keep their
functional budgets in shift mode.

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 4 cycles
of ``clk``. It is sampled by one register at the west pins, so it has the
budget of the west stream. From that register a pipeline takes every flop of
both levels into reset on the same edge, five edges after the pin.

``in_ready`` and ``out_valid`` fall at the edge after the first one at which
``rst_n`` is sampled low, and stay low until the edge after the logic has left
reset. No word is taken and no result is offered in between.

When you reset an engine, the trajectory sampler must abandon the packet it
was sending, and its next word must be a header. Batches in flight are lost
with their results. The configuration is undefined until the next
configuration packet, and an object frame whose packet the reset cut short
must be sent again. Frames that were written completely keep their contents.

Scan
----

Every flop is a scan flop, and the macro has 152 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 127 are the tiles' own, eight
a tile, and run through the tile between ports beside its pin edge. Chains
128 to 151 hold the top's flops. The table below is read from the chain
definitions, which list every flop of every chain in shift order.

.. generated: chains
..
   Written by scripts/integration_tables.py from build/crake_oce_eco/views/crake_oce.lef, build/crake_oce_eco/views/crake_oce_ss.lib, build/crake_oce_eco/views/crake_oce_ff.lib, build/crake_oce_eco/views/crake_oce_shift_ss.lib, build/crake_oce_eco/views/crake_oce_shift_ff.lib, build/crake_oce_eco/views/crake_oce.chains
   after make crake_oce_eco-views. Rerun it rather than edit the table.

======== ======= ================= ============ ===== ==================
Flops of Chains  Flops a chain     Out inverted Edge  Span (um)
======== ======= ================= ============ ===== ==================
tile 0,0 7:0     7 x 229, 1 x 227  yes          north 84.108 to 99.132
tile 0,1 15:8    7 x 229, 1 x 227  yes          north 182.124 to 197.148
tile 0,2 23:16   7 x 229, 1 x 227  yes          north 224.076 to 239.052
tile 0,3 31:24   7 x 229, 1 x 227  yes          north 322.092 to 337.068
tile 1,0 39:32   7 x 229, 1 x 227  yes          north 68.124 to 83.100
tile 1,1 47:40   7 x 229, 1 x 227  yes          north 166.140 to 181.116
tile 1,2 55:48   7 x 229, 1 x 227  yes          north 240.060 to 255.084
tile 1,3 63:56   7 x 229, 1 x 227  yes          north 338.076 to 353.100
tile 2,0 71:64   7 x 229, 1 x 227  yes          south 68.124 to 83.100
tile 2,1 79:72   7 x 229, 1 x 227  yes          south 166.140 to 181.116
tile 2,2 87:80   7 x 229, 1 x 227  yes          south 240.060 to 255.084
tile 2,3 95:88   7 x 229, 1 x 227  yes          south 338.076 to 353.100
tile 3,0 103:96  7 x 229, 1 x 227  yes          south 84.108 to 99.132
tile 3,1 111:104 7 x 229, 1 x 227  yes          south 182.124 to 197.148
tile 3,2 119:112 7 x 229, 1 x 227  yes          south 224.076 to 239.052
tile 3,3 127:120 7 x 229, 1 x 227  yes          south 322.092 to 337.068
top      139:128 12 x 285          yes          south 1.020 to 24.012
top      151:140 11 x 285, 1 x 274 yes/no       north 1.020 to 24.012
======== ======= ================= ============ ===== ==================

.. end of generated: chains

No chain holds more than 285 flops, against the specification's limit of
300, so a full load takes 285 shift cycles, or 2.85 us at 10 ns.

ASAP7's scan flop has only an inverting output, so every flop inverts the
bit that it passes on. The chain definitions give, for each flop, whether it
holds the inverse of the bit shifted in at ``scan_in``, and for each chain
whether ``scan_out`` is inverted. A chain of odd length inverts.

Shift at 10 ns or slower with ``scan_en`` high. ``scan_en`` also enables
every tile's clock gate, so every flop shifts. The budgets of shift mode give
the outside 4.0 ns on ``scan_in`` and ``scan_out``.

Time your scan hook-up at 10 ns with the shift views
(``crake_oce_shift_ss.lib`` and ``crake_oce_shift_ff.lib``) and the clock
``clk`` at 10 ns. They were written with ``scan_en`` free, so it has a setup
and a hold arc to the rising edge of ``clk`` that cover its paths to every
scan flop and clock gate of both levels, the tiles' included. Drive
``scan_en`` from a register on the shift clock, and switch it between shift
and capture only at edges of that clock. Use these arcs:

.. generated: scan arcs
..
   Written by scripts/integration_tables.py from build/crake_oce_eco/views/crake_oce.lef, build/crake_oce_eco/views/crake_oce_ss.lib, build/crake_oce_eco/views/crake_oce_ff.lib, build/crake_oce_eco/views/crake_oce_shift_ss.lib, build/crake_oce_eco/views/crake_oce_shift_ff.lib, build/crake_oce_eco/views/crake_oce.chains
   after make crake_oce_eco-views. Rerun it rather than edit the table.

============ ===================== ========== ==========
Pin          Arc to ``clk`` rising SS (ps)    FF (ps)
============ ===================== ========== ==========
``scan_en``  setup                 504 to 567 284 to 334
``scan_en``  hold                  174 to 235 112 to 152
``scan_in``  setup                 -187 to 23 -123 to -7
``scan_in``  hold                  72 to 255  66 to 168
``scan_out`` clock to output       417 to 833 256 to 516
============ ===================== ========== ==========

.. end of generated: scan arcs

The ranges span every bit and the tables' slews and loads of the shift views
of the release-1.2 run. The arcs of ``scan_in`` and ``scan_out`` equal those of the
functional views, since a timing model's arcs do not depend on the period.
The other arcs of the shift views, and their minimum period, come from the
functional paths. No view times ``scan_en`` switching at 937 ps.

In functional mode you must tie ``scan_en`` low. ``scan_in`` can be tied to
either level, and ``scan_out`` can be left open. Note that each ``scan_out``
is driven by a functional flop, so it toggles with traffic.

Note that ``in_ready`` and ``out_valid`` are not forced low while ``scan_en``
is high. During shift the neighbouring blocks must be in test mode too, with
their stream registers in their own chains, so that the toggling is not taken
as traffic.

The SRAMs behave differently in the two releases:

* In the ECO top of release 1.2, every SRAM's chip and write enables are held
  low at each edge with ``scan_en`` high. A scan load and unload with no
  capture cycle between them keeps every word of the object banks and pose
  buffers while ``scan_en`` is high. A capture cycle is functional, and the
  state that you loaded may then read and write any SRAM.
* In release 1.1 the enables are not held off, so a shift alone can write the
  object banks and pose buffers at random.

In both releases the flops' state is lost in a scan test. The reset pipeline
is in the chains too, so when ``scan_en`` falls the logic runs from the
shifted state for five edges before a low ``rst_n`` reaches it. At the first
of those edges a shifted 1 in the ingress's bank write register or in the
pose store's pending write flag writes an SRAM, and holding ``rst_n`` low does
not prevent it. After any scan test, reset the engine, then send both object
frames and a configuration again before new trajectories.

Redundant channels
------------------

Each engine is fully synchronous. After a reset, only its datapath
registers, configuration sets and memories keep values from before, and by
the specification no result depends on them except in the cases listed
below. Two engines that
leave reset on the same edge and then see the same words on the same edges,
with the same ``out_ready``, therefore give the same result words on the same
edges. The four-state reset check (``make check-reset-x``) found no unknown
``in_ready``, ``out_valid`` or tile result valid after the shortest reset,
on the RTL and on the routed netlist.

When the two engines see the same packets with different timing, for
example a gap in ``in_valid`` or a different ``out_ready`` pattern, each
trajectory still gets the same cost, collided flag and end step. Every result
equals that of scoring the packets one after another in arrival order. What
timing can change is given below, with the other cases that break identical
results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Effect
   * - different ``in_valid`` or ``out_ready`` timing
     - the order of results between tiles, and the row field (bits 62:61),
       which the interface leaves free
   * - reset of one engine alone
     - that engine loses its batches in flight and their results, and its
       configuration is undefined
   * - trajectory before the first configuration packet after a reset
     - scored with an undefined configuration
   * - object frame never written completely since power-up, or cut short
       by a reset
     - scored against undefined SRAM contents
   * - scan test of an engine
     - every flop overwritten, and the SRAMs too in release 1.1 or after a
       capture cycle

To compare the two channels, match results by trajectory ID and compare bits
60:0 (ID, cost, collided flag and end step). Compare the row field only when
the engines run on the same edges. The results of one tile leave in the order
of its batches, but a result word does not name its tile, so match by ID.
Use IDs that do not repeat while a result with
the same ID can still be outstanding in either engine. An engine holds at
most eight batches of up to four trajectories.

After any case in the table other than timing, reset both engines together,
then send the configuration and both object frames to both before you
compare again.

Estimates
---------

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have typical-only
timing views and no layout. The sign-off run derates their cells by 10% in
place of 5%, and takes their power as assumed above. Every figure that rests
on them is an estimate, and you must check it again with the real SRAM
views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - What to check with real SRAM views
   * - setup and hold at 937 ps, and the minimum period of the Liberty views
       (818.3 ps at SS, 466.5 ps at FF), which include the SRAM paths
     - every path to and from an SRAM pin at SS and FF, with the SRAMs' own
       slow and fast views
   * - clock insertion delay and skew
     - the tree's balance with the SRAMs' real clock pin load
   * - power (231.0 mW) and bump current
     - the SRAMs' real read and write power at full rate
   * - static IR drop (1.84% in all)
     - the drop with that power
   * - GDS, DRC and LVS
     - merge the SRAMs' layouts, then run DRC and LVS on the merged GDS,
       since LVS took the SRAMs as black boxes at their LEF pins

The stream port paths end at registers and do not touch an SRAM, so the
port budgets and the pin timing of the Liberty views do not rest on the SRAM
views.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is a second build of the same macro for an SoC whose memory
fabric runs at 9,600 MT/s. It drops into the same place: the cell is
``crake_oce`` with the same ports, the outline is 421.2 x 280.8 um, and every
pin has the name, layer, shape and place of release 1.2's abstract (its own
drop-in check compares the two pin by pin). The function, the interface
document, the reset, the scan chains' ports and the SRAM guard are those of
release 1.2, with the pose store's write-ready mend of the 1.067 GHz grade,
so the west stream's holds are the same in both grades (interface, Holds and
ordering). Its views are under ``build/1200/crake_oce/`` and its hand-off set is
``build/1200/handoff/`` (``make GRADE=1200 handoff``).

These figures of the grade differ from the sections above, whose figures in
parentheses are the 1.067 GHz grade's. They are read from the grade's views
by ``scripts/integration_tables.py`` and from
``build/signoff/crake_oce_1200/report.json`` (``clocks``, ``power`` and
``ir`` checks) of the release-1.6 run, but for the power and the IR drop,
which are release 1.9's: the write-ready mend of that release lets the
workload end 1.9% sooner at the same energy.

============================================== ============================
Item                                           1.2 GHz grade
============================================== ============================
``clk`` in functional mode                     833 ps
``scan_in``, ``scan_out`` budget in func       333.2 ps (40% of 833 ps)
Clock to registers at SS, 20 ps and 40 ps slew 278.9 to 315.1 ps, 281.4 to
                                               317.5 ps
Clock to registers at FF, 20 ps and 40 ps slew 183.7 to 211.9 ps, 185.0 to
                                               213.2 ps
``clk`` pin capacitance at SS                  9.9 fF
``in_valid`` pin capacitance at SS             0.6 fF, as in the 1.067 GHz
                                               grade
Largest load on ``out_data`` and ``scan_out``  92.2 to 184.3 fF
``scan_en`` setup and hold at SS (shift view)  519 to 584 ps, 145 to 208 ps
Mean arrival at the 218 port registers         316.0 ps (SS), 241.7 ps (TT),
                                               201.6 ps (FF)
Port skew at SS, TT and FF                     9.3 ps, 5.6 ps, 3.8 ps
                                               (limit 41.7 ps, 5% of 833)
Power at TT on the workload                    263.4 mW (231.0 mW)
Static IR drop of the top                      2.08% (1.62%)
============================================== ============================

The stream budgets stay at 375 ps and 470 ps, so at 833 ps your side of each
stream path has the same time as before, and the macro's side has 104 ps
less. The bounds of `Skew that you may add`_ hold unchanged with the grade's
mean arrival. Drive ``clk`` at 833 ps in functional mode and at 10 ns or
slower in shift mode. The grade's own Liberty views, SPEF and constraints
must be used together, and its scan chain files, since its chains were
stitched anew and their flop order differs from the 1.067 GHz grade's.

Each object bank draws 6.75 mW and each pose buffer 3.375 mW at 1.2 GHz for
the IR analysis, the 1.067 GHz figures times 1.125.

The twelve-tile derivative
--------------------------

The twelve-tile derivative is a second macro, ``crake_oce_12tile``, for an
SoC that needs a lower trajectory rate in a smaller outline. It contains three
row groups of four instances of the released tile ``crake_tile`` under a top
of its own, and runs from ``clk`` at 937 ps (1.067 GHz). It performs 12 tests
a cycle in place of 16, and each tile still finishes one trajectory every
1,024 cycles. Its function is release 1.2's with the SRAM guard, and every
trajectory gets the same cost, collided flag and end step as in the
sixteen-tile engine. Its views have the file names of the top's views above
with ``crake_oce_12tile`` in place of ``crake_oce``, under
``build/crake_oce_12tile/`` (make targets ``crake_oce_12tile-views`` and
``crake_oce_12tile-gds``). Its hand-off set is ``build/handoff_12tile/``
(Hand-off set, section The twelve-tile derivative).

The rules of the sections above apply to the derivative too, but their
measured figures (pin spans, chains, clock delays, IR drop and power) are the
sixteen-tile engine's. These are the same in both macros:

* the names and directions of the ports, except the widths of ``scan_in``
  and ``scan_out``
* the packet and result formats of the interface document, the valid/ready
  protocol of both streams, and the reset
* ``clk`` at 937 ps in functional mode and at 10 ns or slower in shift mode,
  and the port budgets of both modes
* the pin layers (M4 for the streams, M5 for ``clk``, ``scan_en`` and the
  scan ports), the pitch and shape of the pins, and the order of the stream
  pins along each edge
* placement in R0 alone, the obstructions on M1 to M9 over the whole outline,
  the halo, and the clearance beside the stream pins
* one supply ``VDD`` and one ground ``VSS`` at 0.7 V, the layers, widths and
  pitches of the grid, the M9 straps as the only connection points of the
  supply, and the shares of the IR drop limit (2.2% for the top and 0.8% for
  the tile)
* the SRAM enables held off in scan shift, and the estimates that rest on the
  SRAM views

The figures below are read from the derivative's abstract, timing views and
chain definitions, and from its floorplan report
(``build/crake_oce_12tile/reports/floorplan.json``).

=========================== =============================== ==========================
Item                        Sixteen tiles                   Twelve tiles
=========================== =============================== ==========================
Cell name                   ``crake_oce``                   ``crake_oce_12tile``
Tile row groups             4, two on each side of the band 3, two north and one south
Tests a cycle               16                              12
Outline                     421.2 x 280.8 um                396.576 x 233.28 um
West stream pins (y)        99.852 to 180.972 um            52.044 to 133.164 um
East stream pins (y)        120.108 to 160.668 um           72.348 to 112.908 um
``clk``, ``scan_en`` (x)    210.588 um, 212.604 um          198.300 um, 200.268 um
``scan_in``, ``scan_out``   152 bits each                   120 bits each
Tile chains                 128 (0 to 127)                  96 (0 to 95)
Top chains                  24 (128 to 151)                 24 (96 to 119)
Longest chain               285 flops                       239 flops
M9 straps                   78 VDD, 78 VSS                  73 VDD, 74 VSS
Bump sites                  40 (8 x 5)                      28 (7 x 4)
Minimum period (SS, FF)     818.3 ps, 466.5 ps              827.9 ps, 512.3 ps
Cells placed, top and all   32,769 and 269,297              24,955 and 202,351
Top's own cell area         4,903.3 um2                     3,830.3 um2
Power at TT, workload       231.0 mW                        194.5 mW
of which the top's cells    22.2 mW                         16.8 mW
Energy of one test          13.53 pJ                        15.19 pJ
=========================== =============================== ==========================

The cell and power figures are the sign-off command's (placed cells, cell
area of the top's own cells, power at TT with the workload's activity), and
the top's cells are the total less the tiles' and SRAMs' power; the
sixteen-tile figures are the ECO top's of release 1.4, the derivative's
those of release 1.5, whose top was placed without the layout tool's
crosstalk cures (``runs/twelve-tile-buffers-2.rst``). The SRAMs' part is the
specification's full-rate assumption, so the derivative's power errs high by
up to 12 mW (``runs/twelve-tile-power-1.rst``). Reserve the supply and the
IR drop share as for the sixteen-tile engine: its static drop is 2.15% on
the worst rail against the top's 2.2% share.

Pins and chains
~~~~~~~~~~~~~~~

The SRAM band lies between the second and third tile rows in both macros, and
the stream pins stay centred on it. In the derivative the band runs from
y = 43.74 um to 141.50 um, so the stream pins stand about 48 um lower than in
the sixteen-tile engine. ``clk`` is at the centre of the south edge and
``scan_en`` about 2 um east of it, as before.

Every tile's eight chains run between ports on the edge nearer to its tile
row. Rows 0 and 1 lie north of the band and use the north edge, and row 2
lies south of it and uses the south edge. Chain ``k`` of the tile in row
``g`` and column ``c`` runs from ``scan_in[8T+k]`` to ``scan_out[8T+k]``,
where ``T`` = 4g + c. The top's own chains 96 to 107 start and end at the
west end of the south edge, and chains 108 to 119 at the west end of the
north edge.

.. generated: pins crake_oce_12tile
..
   Written by scripts/integration_tables.py from build/crake_oce_12tile/views/crake_oce_12tile.lef, build/crake_oce_12tile/views/crake_oce_12tile_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile.chains
   after make crake_oce_12tile-views. Rerun it rather than edit the table.

=========================== === ==== ===== ================= ===== =========== =============
Pins                        Dir Bits Edge  Span (um)         Layer Cap (fF)    Max load (fF)
=========================== === ==== ===== ================= ===== =========== =============
``clk``                     in  1    south 198.300           M5    2.4
``rst_n``                   in  1    west  131.916           M4    2.4
``in_valid``                in  1    west  132.540           M4    0.6
``in_data[127:0]``          in  128  west  52.044 to 131.292 M4    0.5 to 5.3
``in_ready``                out 1    west  133.164           M4                92.2
``out_valid``               out 1    east  112.284           M4                92.2
``out_data[63:0]``          out 64   east  72.348 to 111.660 M4                92.2 to 184.3
``out_ready``               in  1    east  112.908           M4    1.3
``scan_en``                 in  1    south 200.268           M5    8.6
``scan_in[119:108, 63:0]``  in  76   north 1.020 to 337.404  M5    1.0 to 16.1
``scan_in[107:64]``         in  44   south 1.020 to 321.420  M5    1.2 to 9.1
``scan_out[119:108, 63:0]`` out 76   north 1.980 to 338.412  M5                92.2
``scan_out[107:64]``        out 44   south 1.980 to 322.380  M5                92.2 to 184.3
=========================== === ==== ===== ================= ===== =========== =============

.. end of generated: pins crake_oce_12tile

.. generated: chains crake_oce_12tile
..
   Written by scripts/integration_tables.py from build/crake_oce_12tile/views/crake_oce_12tile.lef, build/crake_oce_12tile/views/crake_oce_12tile_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile.chains
   after make crake_oce_12tile-views. Rerun it rather than edit the table.

======== ======= ================ ============ ===== ==================
Flops of Chains  Flops a chain    Out inverted Edge  Span (um)
======== ======= ================ ============ ===== ==================
tile 0,0 7:0     7 x 229, 1 x 227 yes          north 74.172 to 89.196
tile 0,1 15:8    7 x 229, 1 x 227 yes          north 169.836 to 184.812
tile 0,2 23:16   7 x 229, 1 x 227 yes          north 211.740 to 226.764
tile 0,3 31:24   7 x 229, 1 x 227 yes          north 307.404 to 322.380
tile 1,0 39:32   7 x 229, 1 x 227 yes          north 58.188 to 73.164
tile 1,1 47:40   7 x 229, 1 x 227 yes          north 153.804 to 168.828
tile 1,2 55:48   7 x 229, 1 x 227 yes          north 227.772 to 242.748
tile 1,3 63:56   7 x 229, 1 x 227 yes          north 323.388 to 338.412
tile 2,0 71:64   7 x 229, 1 x 227 yes          south 74.172 to 89.196
tile 2,1 79:72   7 x 229, 1 x 227 yes          south 169.836 to 184.812
tile 2,2 87:80   7 x 229, 1 x 227 yes          south 211.740 to 226.764
tile 2,3 95:88   7 x 229, 1 x 227 yes          south 307.404 to 322.380
top      107:96  12 x 239         yes          south 1.020 to 24.012
top      119:108 12 x 239         yes          north 1.020 to 24.012
======== ======= ================ ============ ===== ==================

.. end of generated: chains crake_oce_12tile

No chain holds more than 239 flops, so a full load takes 239 shift cycles,
or 2.39 us at 10 ns.

Clock and scan arcs
~~~~~~~~~~~~~~~~~~~

The derivative's Liberty views give the delay from ``clk`` to its registers
and the arcs of its scan ports as follows.

.. generated: clock crake_oce_12tile
..
   Written by scripts/integration_tables.py from build/crake_oce_12tile/views/crake_oce_12tile.lef, build/crake_oce_12tile/views/crake_oce_12tile_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile.chains
   after make crake_oce_12tile-views. Rerun it rather than edit the table.

====== ============= ======================= =======================
Corner Conditions    Rise at 20 ps slew (ps) Rise at 40 ps slew (ps)
====== ============= ======================= =======================
SS     0.63 V, 100 C 271.2 to 305.5          274.2 to 308.4
FF     0.77 V, 0 C   175.9 to 204.4          177.5 to 206.1
====== ============= ======================= =======================

.. end of generated: clock crake_oce_12tile

.. generated: scan arcs crake_oce_12tile
..
   Written by scripts/integration_tables.py from build/crake_oce_12tile/views/crake_oce_12tile.lef, build/crake_oce_12tile/views/crake_oce_12tile_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ss.lib, build/crake_oce_12tile/views/crake_oce_12tile_shift_ff.lib, build/crake_oce_12tile/views/crake_oce_12tile.chains
   after make crake_oce_12tile-views. Rerun it rather than edit the table.

============ ===================== ========== ==========
Pin          Arc to ``clk`` rising SS (ps)    FF (ps)
============ ===================== ========== ==========
``scan_en``  setup                 564 to 628 318 to 365
``scan_en``  hold                  144 to 216 104 to 152
``scan_in``  setup                 -186 to 13 -127 to -5
``scan_in``  hold                  76 to 259  64 to 173
``scan_out`` clock to output       391 to 860 245 to 510
============ ===================== ========== ==========

.. end of generated: scan arcs crake_oce_12tile

Supply and bumps
~~~~~~~~~~~~~~~~

The derivative's top is fed at 28 bumps on a grid of 7 columns by 4 rows at a
50 um pitch, centred on the outline. Bump ``(c, r)`` stands at
x = 48.6 + 50c um and y = 41.64 + 50r um, for c = 0 to 6 and r = 0 to 3. It
carries VDD where c + r is even and VSS where it is odd, so each rail has
14 bumps. With the same 16 um pads and three feed points on each strap under
a pad, that gives 120 feed points on VDD and 126 on VSS. The points stand in
``signoff/crake_oce_12tile_bumps.toml``, as ``make crake_oce_12tile-report``
writes them from the placed top. Your bumps must feed the M9 straps at these
sites, or at sites at least as close together.

Library
~~~~~~~

The derivative's tile is the released grade's ``crake_tile``, the same layout
and views as in the sixteen-tile 1.067 GHz engine, so one library can hold
both macros of that grade. The 1.2 GHz grade has another layout under the
same names ``crake_tile`` and ``crake_oce``, so do not put the derivative
into a library with the 1.2 GHz grade.

Engines in the two channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of `Redundant channels`_ hold between two derivatives. The row
field of a result word (bits 62:61) takes the values 0 to 2 only. A
derivative and a sixteen-tile engine give every trajectory the same cost,
collided flag and end step, but not on the same edges, so pair engines of the
same kind in the two planning channels.
