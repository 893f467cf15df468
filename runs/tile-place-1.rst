tile-place-1: first placement of the tile
=========================================

The tile was taken from the first RTL through synthesis, floorplan, pins,
grid, scan swap, bit-slice placement, two global placements with scan
stitching between them, and detailed placement, with ideal clocks. It decided
the tile's outline, which the top's floorplan takes.

Synthesis gave 12,411 cells, about half the plan's 26,000, so the core was
sized from the placed cell area for 60% rather than taken from the plan:
88.02 x 41.58 um. Timing at SS met with margin, and no stage needed a change.

From ``build/crake_tile/reports/func_figures.rpt``::

    setup_worst_slack_ss_ps  48.0
    hold_worst_slack_ss_ps   9.2
    hold_worst_slack_ff_ps   0.3
    cells                    13562
    flops                    1830
    slvt_share_pct           14.5
    utilization_pct          59.4

The eight chains hold 229 flops each (the last 227). The placed netlist was
proved equal to the RTL with ``scan_en`` held at 0. Clocks were ideal, so hold
here says little. The picture of the routed tile is ``images/crake_tile_routed.png`` (tile-route-1).
