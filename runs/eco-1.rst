eco-1: SRAM enables held off during scan shift
==============================================

Release 1.1 lets a scan shift reach the ten SRAMs. Their chip and write
enables come from logic that the scan flops feed, and nothing holds them off
while ``scan_en`` is high, so a shift at 100 MHz reads and writes every macro
at random. This run fixes it as a functional ECO on the released layout. The
frozen top's RTL, scripts and databases are unchanged, and ``make signoff``
still builds and signs off the frozen top. The ECO level
(``crake_oce_eco``) starts from the frozen top's final database and is
signed off with its own configuration (``signoff/crake_oce_eco.toml``).

The fault
---------

The own check ``sram-shift`` (``scripts/check_sram_shift.py``) loads every
SRAM word with known data in a gate-level run of the top netlist, resets the
engine, shifts random data through all 152 chains for 333 edges and fails
on any enable that is not 0 at an edge with ``scan_en`` high, or any word
that differs afterwards. On the release 1.1 top (``make fault-sram-shift``)
it fails::

    sram: crake_oce: FAIL u_object_store.g_bank[0].u_bank.u_macro ce_in asserted at 277 of 333 shift edges (118 at 1, 159 unknown), first at edge 2
    sram: crake_oce: FAIL u_pose_store.g_buffer[1].u_buffer.u_macro we_in asserted at 163 of 333 shift edges (24 at 1, 139 unknown), first at edge 2
    sram: crake_oce: 20 of 20 enable pins asserted during the shift
    sram: crake_oce: FAIL u_object_store.g_bank[4].u_bank.u_macro has 51 of 256 words changed by the shift, first at address 4
    sram: crake_oce: FAIL u_pose_store.g_buffer[0].u_buffer.u_macro has 16 of 256 words changed by the shift, first at address 30
    sram: crake_oce: 10 of 10 SRAMs changed by the shift
    sram: crake_oce: 30 failures
    SRAM SHIFT FAIL

The object banks lost 39 to 51 words each and the pose buffers 16 each. The
same run on the release 1.1 top is the ECO configuration's fault
``sram_shift``, which plants that netlist and its chains in place of the ECO
top's.

Plan
----

The RTL change is ``eco/sram_shift_guard.patch``, which make applies to a copy
of ``rtl/`` in ``build/crake_oce_eco/rtl/``. Both SRAM wrappers get a
``scan_en`` input and pass ``ce & ~scan_en`` and ``we & ~scan_en`` to the
macro; the object store, the pose store and the top pass ``scan_en`` down. No
port of either level changes. The copy is synthesized as the frozen top is,
and that netlist is the ECO level's reference for equivalence.

The layout stage (``flow/crake_oce_eco/guard.tcl``) works on the frozen top's
final database:

#. Find the ten SRAMs by their masters and their ``ce_in`` and ``we_in`` pins.
#. Place one ``AND2x2_ASAP7_75t_L`` beside each pin, in the nearest run of
   sites that only LVT fillers hold, and remove those fillers. No other cell
   moves or changes size.
#. Move each pin onto its gate's output, and put the old enable net on the
   gate's A input.
#. Place one ``INVx3_ASAP7_75t_L`` for each half of the SRAM band, beside the
   guard nearest to the ``scan_en`` buffer tree, fed from that tree's nearest
   branch (never the port's own net), and drive the B inputs of that half's
   gates with it.
#. Route the new and changed nets with an incremental global route and the
   detailed router, refill the rows and check placement and DRC.

The plan was reviewed once more by a reviewer who saw only the requirements
and the plan. The nine findings, with their fixes and the runs that cover
them, are rows E1 to E9 of the design review (``doc/design_review.rst``).

Trials of the layout stage
--------------------------

Each trial ran the stage on the frozen top's final database and compared
the final DEF with it, net by net.

=============================================== ======= =========== =============
Trial                                           Cells   Nets moved  Router marks
=============================================== ======= =========== =============
10 inverters, changed nets ripped up            30      1,041       734 at most
10 inverters, changed nets keep their wires     30      453         303 at most
2 inverters, changed nets keep their wires      22      278         68 at most
=============================================== ======= =========== =============

The top's scan flops lie 14 to 150 um from the SRAM pins, so each tap of the
``scan_en`` tree is a long new wire. With one inverter a SRAM, ten taps ran
side by side along the band's top edge between x = 125 and 200 um, and the
router moved the neighbouring wires there to clear its marks. Ripping up the
whole of each changed enable net also drew the router onto M6. Keeping the
changed nets' wires and sharing one inverter per half of the band left 21
changed nets, 22 new nets and 235 nets whose wires moved near the new ones.
The goal on rerouted nets is 1% of the top's 34,500 nets.

Sign-off of the ECO configuration
---------------------------------

The run with ``--record`` wrote the ECO top's rows of ``runs/signoff.csv``.
Every check passed but one fault: the SRAM shift check found no top netlist
in the faults check's copy, because the copy lacks built files over 1 MB and
the make rule that copies the netlist trusted its stamp alone. The rule now
copies a missing netlist, and ``--only faults`` then passed::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    PASS  faults       4 of 4 items passed

The mutant draw caught 30 of 30 over all modules and 18 of 20 in control
logic, with the extra bench. Two of the draw's mutants are in the guard
(``~scan_en`` inverted, and a guarded enable stuck at 0), and the bench
caught both. A guard taken out of the object banks is the fault
``sram_monitor``, which ``test=shift`` catches.

Frozen figures
--------------

From the sign-off run of the ECO configuration::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=278

=================== ======= ===========
Figure              Goal    Measured
=================== ======= ===========
cells_added         22      22
cells_removed       0       0
cells_moved         0       0
cells_resized       0       0
nets_rerouted       ≤ 345   278
=================== ======= ===========

Ports, pins, pin order, outline, clock tree and placement of every start cell
are kept. The 71 fillers that the new cells replaced are not counted as start
cells by the check. The guard stage placed 9 fillers back.

Before and after
----------------

Before is release 1.1 (``runs/release-1.1.rst``); after is the sign-off run
of the ECO configuration and the own checks on the ECO top
(``make own-checks OWN_LEVEL=crake_oce_eco``).

======================================== ============== ==============
Figure                                   Release 1.1    ECO top
======================================== ============== ==============
Setup at SS, top (ps)                    +158.6         +147.2
Hold at SS, top (ps)                     +30.2          +30.2
Hold at FF, top (ps)                     +10.1          +10.1
Flat setup at SS (ps)                    +41.3          +41.3
Flat hold at FF (ps)                     +10.2          +10.2
Skew across the hierarchy, SS (ps)       34.9           34.9
Crosstalk bound, setup top / tile (ps)   +66.6 / +21.5  +66.6 / +21.5
Static IR drop, top (%)                  1.62           1.62
Power (mW)                               231.0          231.0
Cells, top / whole macro                 32,747 /       32,769 /
                                         269,275        269,297
SLVT share of the macro (%)              13.8           13.8
======================================== ============== ==============

The enable paths gained one AND gate. Before the ECO their worst setup slack
at SS was +150.4 ps in the stage's own report; after it the top's worst
setup path at sign-off is one of them, from ``g_row[1].u_sequencer.pose_request``
through ``scan_guard_pose1_ce`` (84.5 ps) to pose buffer 1's ``ce_in``, at
+147.2 ps. The stage also times ``scan_en`` to the enable pins, which the
sign-off modes hold constant by case analysis: at the functional period, with
the port's budget, the worst setup slack is +2.4 ps at SS and the worst hold
slack +38.6 ps at FF. The shift views' ``scan_en`` arcs cover these pins at
the shift clock.

The ECO top passes the SRAM shift check (``SRAM SHIFT PASS``, 0 of 20 pins
asserted, every word kept) and the SRAM monitor of the extra bench in
``test=shift`` (``SRAMs: 10 macros, 668 edges with scan_en high, 0
misses``).

Picture of the routed ECO top (the guard cells are too small to show at
this scale):

.. image:: images/crake_oce_eco_routed.png
   :width: 600

Not checked
-----------

- Equivalence holds ``scan_en`` at 0, so it cannot tell the guard from its
  absence. The guard is covered by simulation alone: the SRAM shift check on
  the final netlist and the SRAM monitor on the RTL.
- The SRAM shift check runs one shift from one state after reset, without
  delays, and no capture cycle.
- The SRAMs' models hold their read data while disabled. A real macro's read
  port in that case follows its own datasheet, which the kit's SRAMs lack.
