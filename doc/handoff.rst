Hand-off set
============

crake-oce goes to chip integration as one hard macro, ``crake_oce``, of
421.2 x 280.8 um. It contains sixteen instances of the hardened tile
``crake_tile`` and ten SRAMs. The top level's files are all that you need to
place, route and time the macro in the SoC. The tile's files come with them,
so that you can time across the hierarchy and look at the tile alone. The
twelve-tile derivative ``crake_oce_12tile`` has a set of its own (see
`The twelve-tile derivative`_).

Building the set
----------------

Run ``make handoff`` from the project's root. It builds both levels from the
sources to GDS where they are not built yet, copies every file into
``build/handoff/``, writes a manifest and reads each view back in the tool
that you would use on it. The last line is ``HANDOFF PASS`` or
``HANDOFF FAIL``.

The set has one folder for each level:

======================== ======================================================
Path                     Contents
======================== ======================================================
``MANIFEST``             every file with its size, SHA-256 sum, make target
                         and script, and the commit it was built from
``READBACK``             the verdict of each read-back
``LEVEL/db/``            layout database (``.odb``) and DEF of the final layout
``LEVEL/gds/``           GDS, with the layouts of the cells and tiles merged in
``LEVEL/lef/``           abstract
``LEVEL/lib/``           timing views at SS and FF, of the functional and the
                         shift mode
``LEVEL/netlist/``       netlist, without taps and fillers
``LEVEL/spef/``          parasitics at SS, TT and FF
``LEVEL/sdc/``           constraints of the functional and the shift mode
``LEVEL/scan/``          scan-chain definitions
``logs/``, ``readback/`` output of each read-back and the logs of its tools
======================== ======================================================

Each abstract obstructs the routing layers of its level over the whole
outline and has no obstruction on any other layer. The layout tool's own
abstract (``build/LEVEL/views/LEVEL.lef``) also obstructs the threshold
implants (``LVTN``, ``LVTP``, ``SLVTN`` and ``SLVTP``), which integrators'
tools warn on. The set takes ``build/LEVEL/views/abstract/LEVEL.lef``, written
from it without those. The tool's own abstract stays as written, because the
top's layout stages read the tile's.

The manifest also names the reference model and the testbench, which you get
as files of the repository: ``model/``, ``tests/cases/`` and ``tb/``, each
with its SHA-256 sum. The manifest says whether the checkout had changes
against its commit when the set was built. ``make model-test`` runs the
model's self-test, and ``make sim RUN=+test=workload`` runs one testbench run
in the simulator.

Speed grades
------------

The macro comes in two grades, with one hand-off set each. ``make handoff``
builds and reads back the 1.067 GHz set in ``build/handoff/``, then the
1.2 GHz set in ``build/1200/handoff/`` (``make GRADE=1200 handoff`` builds
that one alone), and last the twelve-tile derivative's set. The manifest's
``grade`` line names the grade, and its make targets carry ``GRADE=1200``
for the faster one.

============================= ============================= =============================
Item                          1.067 GHz grade               1.2 GHz grade
============================= ============================= =============================
Sign-off levels               ``crake_tile``, ``crake_oce`` ``crake_tile_1200``,
                              (ECO top ``crake_oce_eco``)   ``crake_oce_1200``
``clk`` in functional mode    937 ps                        833 ps
Timing views and SPEF         this grade's layouts          this grade's layouts
Constraints in ``sdc/``       937 ps, scan ports 374.8 ps   833 ps, scan ports 333.2 ps
Top's layout                  release 1.1's top with the    placed and routed from the
                              guard and write-ready ECOs    guarded RTL, with the
                                                            write-ready ECO stage
Committed views               ``views/crake_oce/``          ``views/crake_oce_1200/``
============================= ============================= =============================

Both grades have the function of release 1.2 with the SRAM scan-shift guard
and the pose store's write-ready mend. Both have the same outline (421.2 x 280.8 um), pins, pin layers
and pin shapes, which the 1.2 GHz grade's drop-in check holds to release
1.2's committed abstract. The cell names stay ``crake_oce`` and
``crake_tile`` in both, with the same ports and the same 152 scan chains
between the same ports, so the SoC's netlist and floorplan take either grade.
The chains' flop order differs, because each grade's layout stitched its own
chains, so use the ``scan/`` files of the grade that you integrate. Do not mix
the files of the two sets.

Release 1.6's 1.2 GHz top was placed again without the layout tool's
crosstalk cures (``runs/grade1200-buffers-1.rst``). Its netlist holds 32,083
of the top's own cells (34,002 in release 1.5) of 4,883.4 um2
(5,124.8 um2), and the macro draws 260.4 mW at TT on the workload
(260.9 mW), of which 24.3 mW in the top's own cells (25.0 mW). Its abstract
(LEF) and scan chain definitions are byte-equal to release 1.5's, since the
chains are stitched before the changed stage; its netlist, parasitics,
database, GDS and timing views are new, and so is the committed Liberty in
``views/crake_oce_1200/``. In release 1.6's run the set passed its
read-backs (``HANDOFF PASS``), and the top's SS and FF timing views gave
minimum periods of 749.1 ps and 538.7 ps against the clock of 833 ps
(776.9 ps and 553.3 ps in release 1.5). The grade's tile is unchanged.

Release 1.9 makes the write-ready mend on that layout (``runs/eco-3.rst``):
the top's own cells are 32,087 (11 added, 7 removed) of 4,883.4 um2. Its
abstract and scan chain definitions are unchanged; its netlist, parasitics,
database, DEF, GDS and timing views are new, and so is the committed Liberty
(in the SS views the tables' values move by under 1 ps, but for ``scan_en``
in shift mode, by up to 2.3 ps, and two scan outputs, by up to 4.8 ps).
The workload ends 1.9% sooner with the mend, so the macro draws 263.4 mW at
TT on it at the same energy.

Corners and modes
-----------------

=========================== ======================================================
File                        Corner or mode
=========================== ======================================================
``LEVEL_ss.lib``            SS, 0.63 V, 100 C, functional mode
``LEVEL_ff.lib``            FF, 0.77 V, 0 C, functional mode
``LEVEL_shift_ss.lib``      SS, 0.63 V, 100 C, scan shift at 10 ns
``LEVEL_shift_ff.lib``      FF, 0.77 V, 0 C, scan shift at 10 ns
``LEVEL_ss.spef`` and       extracted from the final routes with the kit's one
``_tt``, ``_ff``            set of rules, so the three files are equal
``LEVEL_func.sdc``          functional mode, 937 ps, ``scan_en`` held at 0
``LEVEL_shift.sdc``         scan shift at 10 ns, ``scan_en`` held at 1
=========================== ======================================================

The timing views are written from each mode's constraints without their
input drivers, because a timing model would count the driver's delay into
every arc. Each corner is written in a session of its own. The functional
views are the ones for mission mode. ``scan_en`` has no arc in them, because
functional mode holds it at 0, and ``out_data[63]`` has no arc in any view,
because it is tied low.

The shift views are written at the shift clock of 10 ns with ``scan_en``
left free, since the shift constraints hold it at 1 and would take its arcs
away. ``scan_en`` then has a setup and a hold arc to ``clk``, which count its
path to every scan flop and clock gate, and ``scan_in`` and ``scan_out`` have
the same arcs as in the functional views. The top's shift views are written
on the tile's shift views. Use them to time the scan hook-up at 10 ns
(Integration notes, section Scan). Their other arcs and their minimum
period are those of the functional paths.

Scan chains
-----------

Each chain starts with a header line, followed by one line for each flop in
shift order, the flop nearest ``scan_in`` first::

    chain 140 scan_in[140] scan_out[140] 285 out_inverted 1
      0 u_ingress.pin_data\[36\]$_DFF_P_ 0
      1 u_ingress.pin_data\[35\]$_DFF_P_ 1

The header gives the chain's index, its scan input and output, the number of
flops and whether ``scan_out`` gives the data inverted. A flop line gives the
position, the instance name and whether the value at that flop's scan input
is inverted against ``scan_in``. The kit's scan flop has only an inverting
output, so the inversion alternates along a chain.

The top has 152 chains. Chains 0 to 127 each run through one tile, eight for
each tile, and their flop names begin with the tile's instance name. Chains
128 to 151 hold the top's own flops. No chain holds more than 300 flops.

Read-back
---------

Any error, and any warning that is not about the kit's own files, fails a
read-back.

========== ================ ===================================================
View       Read by          Checked
========== ================ ===================================================
Liberty    OpenSTA          Library name, voltage and temperature as in the
                            kit's cells of the corner. One pin for each port of
                            the netlist, in its direction. A setup and a hold
                            arc from ``clk`` on every input, and a
                            clock-to-output arc on every output. A minimum
                            period no longer than the mode's clock. The tile's
                            views are linked into the top's netlist at all 16
                            instances (12 in the derivative's set), the top's
                            into a socket module, and both are timed at
                            937 ps, or at 10 ns for the shift views.
Shift view OpenSTA          As for Liberty, with arcs on ``scan_en`` too. A
                            setup and a hold path through ``scan_en``,
                            ``scan_in`` and ``scan_out`` of every instance,
                            and setup met on them with every port at zero
                            delay.
LEF        layout tool      Class ``BLOCK`` and an outline equal to the DEF's
                            die. One pin with shapes and direction for each
                            port, and the supply pins ``VDD`` and ``VSS``.
                            Obstructions on every routing layer of the level,
                            and on no layer other than routing and cut layers.
                            Every shape inside the outline.
GDS        KLayout          One top cell, named after the level, whose extent
                            equals the abstract's ``SIZE``. Every pin
                            rectangle of the abstract covered by a pin shape
                            (datatype 251) on its layer, and labelled.
chains     Python, on the   One chain for each scan input, of at most 300
           netlists         flops. Every flop present, a scan flop, and on
                            exactly one chain. The order and the inversions as
                            the netlist connects them from ``scan_in`` to
                            ``scan_out``, through buffers, inverters and tiles.
netlist,   OpenSTA          The netlist linked with the kit's cells and, at the
SPEF, SDC                   top, the tile's timing view of the mode. The SPEF
                            and one mode's constraints read on it, and timed
                            at SS and at FF, in one session for each corner
                            and mode.
database,  layout tool      Both read, the DEF with the kit's and the macros'
DEF                         abstracts. Block name, die, instances, nets and
                            ports equal in the two. Every instance placed, and
                            one port for each port of the netlist and supply.
========== ================ ===================================================

``make handoff`` from a clean checkout of commit ``52b621b`` (run
release-1.2) read the whole set back in 3 minutes, after ``make signoff`` had
built it, with this result: 24 read-backs, all passed. Its top is the ECO
top. The runs release-1.0 (commit ``0f1d392``) and release-1.1 (commit
``0c48b8e``) passed every read-back of their sets too, which had no shift
views and release 1.1's top.

=============================== ============== ==============
Read-back                       ``crake_tile`` ``crake_oce``
=============================== ============== ==============
Liberty, SS and FF              pass           pass
shift views, SS and FF          pass           pass
netlist, SPEF and SDC at SS     pass           pass
netlist, SPEF and SDC at FF     pass           pass
database and DEF                pass           pass
LEF                             pass           pass
GDS                             pass           pass
scan chains                     pass           pass
=============================== ============== ==============

Release-1.2's manifest differs from release-1.1's in the commit, the four
shift views, the SRAM monitor among the testbench files, the tile's abstract
(routing and cut layers only), every file of the top, which is now the ECO
top, and the GDS files' sums, which KLayout's time stamps change.

An earlier clean checkout failed the top's LEF and GDS, whose rails, cells
and strap ends stood up to 23 nm outside the south and north edges, and the
timing at FF of both levels, because the mode constraints named the slow
library in each ``set_driving_cell`` line. The top's rows and grid now stop
one row inside those edges, and the constraints are written without the
library's name. KLayout writes the time into each GDS, so the GDS sums change
with every build. Every other file repeats byte for byte.

The shift views and the abstracts without implant obstructions came after
release 1.1. Before release 1.2, written from the release-1.1 layouts in a
build folder of their own, they gave a set whose 24 read-backs all passed
(``HANDOFF PASS``, in 3 minutes). The functional views written there were
byte-equal to release 1.1's, and the top's abstract differed only in the
four implant obstructions. The release-1.2 run read them back in its set.

``make handoff-faults`` breaks one view for each kind of read-back and passes
only when that read-back fails on it: the tile's abstract, slow timing view and
GDS without the pin ``box_valid``, its functional constraints with a delay on a
port that it lacks, its DEF without one fill cell, the top's chain 140 with
two flops swapped, the tile's abstract as the layout tool writes it, with its
implant obstructions, and the tile's functional slow view read as its shift
view, without arcs on ``scan_en``.

Known limits
------------

The SRAMs are empty cells in the GDS, because the kit has no layout of them,
and their timing views are typical only. Timing through them is an estimate.

Committed views
---------------

The repository holds the top's abstract, its timing views at SS and FF of
both modes and its scan chains for each grade, as ``make handoff-commit``
copies them from that grade's set.

=========================== ========= ======================================
Folder                      Grade     Written by
=========================== ========= ======================================
``views/crake_oce/``        1.067 GHz ``make handoff-commit``
``views/crake_oce_1200/``   1.2 GHz   ``make GRADE=1200 handoff-commit``
=========================== ========= ======================================

The cell and its files are named ``crake_oce`` in both grades, and only the
folder tells the grades apart. Take every file from the folder of the grade
that you integrate. The sign-off of each grade's top (``crake_oce_eco`` and
``crake_oce_1200``) compares the committed files with the copies just built,
so a new layout fails sign-off until you run that grade's
``make handoff-commit`` and commit the folder.

The twelve-tile derivative
--------------------------

The twelve-tile derivative is a second macro, ``crake_oce_12tile``, of
396.576 x 233.28 um. It contains twelve instances of the released tile
``crake_tile`` and the same ten SRAMs (Integration notes, section The
twelve-tile derivative). Its hand-off set is built in the 1.067 GHz grade
alone, in ``build/handoff_12tile/``. ``make handoff-12tile`` assembles it
from the views of ``make crake_tile-views crake_oce_12tile-views`` and reads
every view back, and ``make handoff`` runs it after the sets of both grades.

The set has the form of the released grade's set, with these folders:

========================= ==================================================
Path                      Contents
========================= ==================================================
``crake_tile/``           the released tile, the same files as in
                          ``build/handoff/crake_tile/``
``crake_oce_12tile/``     the derivative's top, in the same folders and with
                          the same kinds of file, named ``crake_oce_12tile``
                          (``lib/crake_oce_12tile_ss.lib``, for example)
``MANIFEST``              as in the released set, under the title line
                          ``# crake-oce twelve-tile hand-off set``
``READBACK``              the verdict of each read-back
``logs/``, ``readback/``  output of each read-back and the logs of its tools
========================= ==================================================

The cell, the libraries and the top's block in the database and GDS are all
named ``crake_oce_12tile``. The derivative has no committed views, so the
headers of its abstract, Liberty views and chains say only that
``make handoff`` generated them.

The derivative's set is read back by the same 24 read-backs as the released
set, under the name ``crake_oce_12tile`` in place of ``crake_oce``. The
tile's timing views are linked into the derivative's netlist at its 12
instances, and the top's views into a socket. The top's chain definitions
hold 120 chains, 96 through the tiles and 24 of the top's own, each of at
most 300 flops, and are traced through the tile's netlist. The top's
abstract must obstruct M1 to M7, and its database is read with the tile's
abstract and the SRAMs' abstracts. The tile's other read-backs repeat those
of the released set on the same files. ``make handoff-faults`` breaks views
of the released set only.

Built from the derivative's first routed top, the set passed all 24
read-backs (``HANDOFF PASS``). Its 120 chains held 227 to 239 flops, and
the top's SS and FF timing views gave minimum periods of 802.4 ps and 475.8 ps
against the clock of 937 ps.

Release 1.5's derivative top was placed again without the layout tool's
crosstalk cures (``runs/twelve-tile-buffers-2.rst``). Its netlist holds
24,955 of the top's own cells (34,327 in release 1.4) of 3,830.3 um2
(4,871.9 um2), and the macro draws 194.5 mW at TT on the workload
(196.8 mW), of which 16.8 mW in the top's own cells (19.4 mW). Its abstract
(LEF) and scan chain definitions are byte-equal to release 1.4's, in the
work build of that record; its netlist, parasitics, database, GDS and timing
views are new. In release 1.5's run the set passed all 24 read-backs, and
the top's SS and FF timing views gave minimum periods of 827.9 ps and
512.3 ps against the clock of 937 ps.
