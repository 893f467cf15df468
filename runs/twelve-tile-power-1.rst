twelve-tile-power-1: the derivative's power beside the sixteen-tile engine
==========================================================================

This analysis sets the twelve-tile derivative's power and area beside the
released sixteen-tile engine's, as energy of one separating-axis test and
area for one test a cycle. It changed no layout. The figures come from::

    python3 scripts/vt_power.py --grade 12tile --out ...
    python3 scripts/vt_power.py --grade 1067 --build <release 1.3 build> --out ...

The first read the derivative's final netlist, the parasitics and the
workload's activity of its sign-off run with ``--record`` (see
``runs/twelve-tile-route-1.rst``). The second read release 1.3's sign-off
reports of the ECO top, whose layout equals the released grade's of this
build. Power is at TT with the activity of the ``+test=workload`` run, as
the sign-off command gives it, and the SRAMs draw the specification's 6 mW a
bank and 3 mW a pose buffer on top of their own Liberty power.

=================================== ============== ============== ========
Figure                              Sixteen tiles  Twelve tiles   Change
=================================== ============== ============== ========
Tests a cycle                       16             12             -25%
Power at TT (sign-off)              231.01 mW      196.84 mW      -14.8%
of which tiles (7.764 mW each)      124.2 mW       93.2 mW        -25%
of which the SRAMs                  84.0 mW        84.0 mW        0
of which the top's own cells        21.8 mW        19.0 mW        -13.1%
Energy of one test                  13.529 pJ      15.370 pJ      +13.6%
Die area                            118,273 um2    92,513 um2     -21.8%
Area for one test a cycle           7,392 um2      7,709 um2      +4.3%
=================================== ============== ============== ========

The tiles' power falls with their count, but the SRAMs and most of the top's
logic serve the whole engine, so each test carries a larger share of them.
The SRAM figure is the specification's full-rate assumption in both
engines. With three rows at most three of a frame's four banks are read in
a cycle, so the derivative's banks are read about three quarters as often,
and a power that followed the reads would take up to 12 mW off its figure
(14.43 pJ a test). The derivative's top has less SLVT (1.1%
against 2.1% of the top's cells), and no cell of either top is on a path
within 5% of the period.

The area for one test a cycle rises by 4.3%, because the band, which holds
the SRAMs and the top's logic, keeps its length while the tile rows drop by
a quarter.

What was not run
----------------

No power analysis at SS or FF, and no analysis with the SRAMs' power
following their reads.
