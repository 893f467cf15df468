hold-margin-1: what sets the hold margin at FF
==============================================

Hold was met by about 10 ps at FF at both levels in release-1 and in flat
timing. This run reports the worst hold paths at FF after routing by class,
to see whether any class sits on that margin because of a flow setting rather
than the design.

What was run
------------

``make hold-reports`` on the routed layouts of tile-place-2 (the new tile and
the top rebuilt on its views). ``flow/report_hold.tcl`` opens each level's
final database with the FF corner alone, reads that corner's SPEF from the
level's views, applies the mode's constraints, and takes the worst path to
every endpoint within 30 ps of hold. A path is a scan path when it ends on a
scan flop's SI pin or at a scan port, a port path when it starts or ends at
another port, a macro path when it starts or ends on an SRAM or a tile, and a
register path otherwise. Both modes give the same figures, because the
functional mode's case analysis on ``scan_en`` does not take the SI pins'
hold checks away.

From ``build/crake_oce/reports/hold_func_ff.rpt``::

    rank    slack  class     startpoint                                  endpoint
    1         9.9  scan      u_ingress.skid_count[1]$_DFF_P_/QN          u_pose_store.pending_data[127]$_DFFE_PP_/SI
    2        10.7  scan      u_pose_store.pending_data[25]$_DFFE_PP_/QN  u_pose_store.pending_data[30]$_DFFE_PP_/SI
    3        10.8  scan      u_egress.g_row[1].slot_delay[7][2]$_DFF_P_/QN u_egress.g_row[0].slot_delay[6][1]$_DFF_P_/SI

    class      endpoints   worst_ps
    scan            6015        9.9
    port               1       29.4
    macro            122       16.0
    register        1389       13.3

    scan      8:1 10:55 12:224 14:752 16:1224 18:1345 20:827 22:629 ...
    register  12:5 14:6 16:23 18:56 20:115 22:105 24:323 26:545 ...

From ``build/crake_tile/reports/hold_func_ff.rpt``::

    1        12.0  port      box_data[40]                 u_datapath.t0_box_cos[0]$_DFF_P_/D
    2        12.1  port      box_data[86]                 u_datapath.t0_box_class[0]$_DFF_P_/D
    3        12.3  scan      u_datapath.t5_radius2[1]$_DFF_P_/QN  u_datapath.t5_radius2[2]$_DFF_P_/SI

    class      endpoints   worst_ps
    scan            1647       12.3
    port             168       12.0
    register         488       18.5

All twenty worst paths of the top are scan paths, and in the tile they are
scan paths and the tile's box and load inputs.

Diagnosis
---------

The scan paths sit on the margin because of a setting. A scan path is one
flop's QN wired to the next flop's SI, stitched by location, so most of them
are a few microns long with no logic. Every one needs hold buffers at FF, and
the hold repair (``hold_margin`` of 6 ps in ``flow/repair_tree.tcl``,
``flow/route_global.tcl`` and ``flow/eco.tcl``) stops adding them once the
path clears that margin. With the smallest hold buffer's delay on top, the
scan class's lower edge lands at 10 to 12 ps, on the flow's own extraction and
on the sign-off command's alike (top +9.9 ps in both). The margin of 6 ps was
chosen because flat timing reads hold inside the tile 4 to 6 ps worse than the
tile alone; flat timing of release-1 gave +9.9 ps.

The tile's port paths are set by the port budget: the box and load inputs
come straight from the row repeater's registers, with a minimum input delay
of 0 ps, into T0's registers by the pin edge, and repair held them to the
same margin.

Register-to-register paths start at 13.3 ps in the top and 18.5 ps in the
tile, and the SRAM and tile pins at 16.0 ps. None of these needed much
repair, and none sits on the margin.

No setting was changed: the margin holds at every corner and in flat timing,
and a larger margin would only add hold buffers to the scan chains.

Not checked: hold at SS and TT by class (the sign-off command gives +25.6 ps
and +14.4 ps at the top as the worst of each), and hold in flat timing by
class.
