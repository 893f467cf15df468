Hand-off set
============

crake-oce goes to chip integration as one hard macro, ``crake_oce``, of
421.2 x 280.8 um. It contains sixteen instances of the hardened tile
``crake_tile`` and ten SRAMs. The top level's files are all that you need to
place, route and time the macro in the SoC. The tile's files come with them,
so that you can time across the hierarchy and look at the tile alone.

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
``LEVEL/lib/``           timing views at SS and FF
``LEVEL/netlist/``       netlist, without taps and fillers
``LEVEL/spef/``          parasitics at SS, TT and FF
``LEVEL/sdc/``           constraints of the functional and the shift mode
``LEVEL/scan/``          scan-chain definitions
``logs/``, ``readback/`` output of each read-back and the logs of its tools
======================== ======================================================

The manifest also names the reference model and the testbench, which you get
as files of the repository: ``model/``, ``tests/cases/`` and ``tb/``, each
with its SHA-256 sum. The manifest says whether the checkout had changes
against its commit when the set was built. ``make model-test`` runs the
model's self-test, and ``make sim RUN=+test=workload`` runs one testbench run
in the simulator.

Corners and modes
-----------------

=========================== ======================================================
File                        Corner or mode
=========================== ======================================================
``LEVEL_ss.lib``            SS, 0.63 V, 100 C, functional mode
``LEVEL_ff.lib``            FF, 0.77 V, 0 C, functional mode
``LEVEL_ss.spef`` and       extracted from the final routes with the kit's one
``_tt``, ``_ff``            set of rules, so the three files are equal
``LEVEL_func.sdc``          functional mode, 937 ps, ``scan_en`` held at 0
``LEVEL_shift.sdc``         scan shift at 10 ns, ``scan_en`` held at 1
=========================== ======================================================

The timing views are written from the functional constraints without their
input drivers, because a timing model would count the driver's delay into
every arc. ``scan_en`` has no arc in them, because functional mode holds it at
0, and ``out_data[63]`` has none, because it is tied low. No timing view of
the shift mode is written. Time the scan ports in shift mode from the netlist,
the SPEF and the shift constraints.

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
                            clock-to-output arc on every output. The tile's
                            views are linked into the top's netlist at all 16
                            instances, the top's into a socket module, and
                            both are timed at 937 ps.
LEF        layout tool      Class ``BLOCK`` and an outline equal to the DEF's
                            die. One pin with shapes and direction for each
                            port, and the supply pins ``VDD`` and ``VSS``.
                            Obstructions on every routing layer of the level.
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
SPEF, SDC                   top, the tile's timing view. The SPEF and one
                            mode's constraints read on it, and timed at SS and
                            at FF, in one session for each corner and mode.
database,  layout tool      Both read, the DEF with the kit's and the macros'
DEF                         abstracts. Block name, die, instances, nets and
                            ports equal in the two. Every instance placed, and
                            one port for each port of the netlist and supply.
========== ================ ===================================================

``make handoff`` from a clean checkout of commit ``0f1d392`` (run release-1.0)
read the whole set back in 4 minutes, after ``make signoff`` had built it,
with this result. The run release-1.1, from commit ``0c48b8e``, gave the same
result in 3 minutes; its manifest differs from release-1.0's only in the
commit, the two monitor files among the testbench files, and the GDS files'
sums, which KLayout's time stamps change (the GDS sizes are equal).

=============================== ============== ==============
Read-back                       ``crake_tile`` ``crake_oce``
=============================== ============== ==============
Liberty, SS and FF              pass           pass
netlist, SPEF and SDC at SS     pass           pass
netlist, SPEF and SDC at FF     pass           pass
database and DEF                pass           pass
LEF                             pass           pass
GDS                             pass           pass
scan chains                     pass           pass
=============================== ============== ==============

An earlier clean checkout failed the top's LEF and GDS, whose rails, cells
and strap ends stood up to 23 nm outside the south and north edges, and the
timing at FF of both levels, because the mode constraints named the slow
library in each ``set_driving_cell`` line. The top's rows and grid now stop
one row inside those edges, and the constraints are written without the
library's name. KLayout writes the time into each GDS, so the GDS sums change
with every build. Every other file repeats byte for byte.

``make handoff-faults`` breaks one view for each kind of read-back and passes
only when that read-back fails on it: the tile's abstract, slow timing view and
GDS without the pin ``box_valid``, its functional constraints with a delay on a
port that it lacks, its DEF without one fill cell, and the top's chain 140 with
two flops swapped.

Known limits
------------

The SRAMs are empty cells in the GDS, because the kit has no layout of them,
and their timing views are typical only. Timing through them is an estimate.

Committed views
---------------

``views/crake_oce/`` holds the top's abstract, its timing views at SS and FF
and its scan chains, as ``make handoff-commit`` copies them from the set. The
top's sign-off compares them with the copies just built, so a new layout fails
sign-off until you run ``make handoff-commit`` and commit the folder.
