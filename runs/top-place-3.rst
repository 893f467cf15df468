top-place-3: result repeaters and per-side row repeaters
========================================================

The top was placed again after the RTL change of top-place-2, with the scan
swap now passing over the tiles and keeping regions, and 24 top chains.

From ``build/crake_oce/reports/func_figures.rpt`` and ``unit_paths.rpt``::

    setup_worst_slack_ss_ps  91.0
    hold_worst_slack_ss_ps   13.5
    hold_worst_slack_ff_ps   0.3
    cells                    32223
    flops                    6829

    path                 from           to               slack_ps
    sram_read_rotation   object_store   crossbar            258.6
    box_broadcast_in     repeater       tile                223.3
    result_arbiter       egress         id_select            91.0
    id_lookup_select     id_select      east_register       116.7
    slot_free            egress         ingress             379.1

The SRAM figures rest on the kit's typical-only SRAM view and are estimates.
The floorplan check passed: aspect 1.50, central channel 24.95 um, widest
plain channel 9.99 um, four facing bank pairs (MY and R0), no cell inside a
macro's 2 um keep-out, and 24 chains of 285 flops. The layout picture is
``images/crake_oce_placed.png``. Clocks were ideal, so hold here says little.
