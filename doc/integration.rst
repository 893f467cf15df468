Integration notes
=================

crake-oce is delivered as a hard macro with its layout database, GDS, LEF,
Liberty views at SS and FF, a netlist, SPEF and SDC for each mode, and its
scan-chain definitions. This page tells you what the SoC must provide and
what it can expect at the macro's boundary.

Clock and reset
---------------

Drive ``clk`` at 937 ps (1.067 GHz) in functional mode and at 10 ns or slower
during scan shift. The clock pin is at the centre of the south edge. The
macro's clock latency is given in its Liberty views. Balance your clock tree
to the macro's clock pin with that latency.

``rst_n`` is synchronous and active low, and must be held low for at least 4
cycles of ``clk``. It is sampled by one register at the west pins, so it needs
the same setup and hold as the west stream. While the engine is in reset, and
for the cycle after, ``in_ready`` and ``out_valid`` are low.

When the engine alone is reset, the trajectory sampler must abandon the packet
it was sending, and its next word must be a header. Batches in flight are lost
with their results, the configuration must be sent again, and an object frame
whose packet the reset cut short must be sent again.

Streams
-------

The west stream is a 128-bit valid/ready interface from the trajectory
sampler, and the east stream a 64-bit valid/ready interface to the ranking
unit. The packet and result formats are in the interface document. Each
stream connects straight to registers next to its pins, so the budgets are
375 ps on every west stream pin (``in_valid``, ``in_data`` and ``in_ready``)
and 470 ps on every east stream pin (``out_valid``, ``out_data`` and
``out_ready``), counted from the macro's mean clock arrival.

``out_ready`` only enables the output register and its skid buffer. You can
hold it low for any time without losing a result.

Scan
----

Every flop is a scan flop. ``scan_en`` high selects shift. Each chain holds at
most 300 flops and runs from one ``scan_in`` bit to the ``scan_out`` bit of
the same index. The chain definitions are delivered with the macro.

Note that ``in_ready`` and ``out_valid`` are not forced low while ``scan_en``
is high. During shift the neighbouring blocks must be in test mode too, with
their stream registers in their own chains, so the toggling is not taken as
traffic.

Power
-----

The macro's supply straps on M9 are fed at bump sites at a 50 um pitch,
alternating VDD and VSS. The static IR budget is 3% of the supply, of which
the top level takes 2.2% and each tile 0.8%.
