grade1200-route-1: closing the 1.2 GHz top against the crosstalk bound
=======================================================================

The grade's tile signed off on its first routed database. The top met
timing as extracted, but the crosstalk bound of the verification plan failed
on it, and this run found the cause and fixed it in the grade's ECO stage.
Every figure is from the layouts of ``make GRADE=1200`` with the settings of
each row, routed to the fill stage, and from ``make GRADE=1200
check-crosstalk`` on their views. The variants ran in scratch build folders
at four threads, two at a time.

Failing paths
-------------

On the trial's routed top (release 1.2's settings) the bound left 13 ends of
the top below zero::

    crosstalk: func coupling x2 ss setup top -42.6 ps, g_row[3].u_repeater.load_data_west[14]$_DFF_P_/QN
        -> g_row[3].g_tile[0].u_tile/u_sets.load_input_data[14]$_DFF_P_/D
    crosstalk: func coupling x2 ss setup top -32.8 ps, g_row[3].u_repeater.load_data_east[46]$_DFF_P_/QN
        -> g_row[3].g_tile[3].u_tile/u_sets.load_input_data[46]$_DFF_P_/D
    crosstalk: func coupling x2 ss setup top -19.0 ps, u_crossbar.rotation[0]$_DFF_P_/QN
        -> u_object_store.g_bank[4].u_bank.u_macro/addr_in[5]
    crosstalk: func coupling x2 ss setup top -15.0 ps, u_egress.g_tile[10].count[0]$_DFFE_PP_/QN
        -> u_egress.pick_fields[16]$_DFF_P_/D

The worst path keeps 107.8 ps as extracted. It runs from the northern row's
west load register in the central channel to the outer west tile, about
190 um, behind an INVx1, three BUFx2 repeaters and three BUFx3, each driving
14 to 19 fF of wire on M5 to M7. With every coupling counted twice those
loads rose to 21 to 26 fF, the slews to 100 to 275 ps, and the path lost
150 ps. Repair had left the weak drivers in place, because the path met
the period with 100 ps to spare as extracted. The same structure cost the
released grade as much, but it had 104 ps more period.

Fix
---

A larger setup margin in the repairs did not reach these paths, which
already met it. The ECO stage now repairs setup a second time with the
couplings scaled, then hold as extracted, and routes the changed nets
(``flow/eco.tcl``, ``crake_oce_SETUP_COUPLING``). The released grade keeps
a factor of 1, which runs none of the new steps, and its ECO stages gave
final DEFs byte-equal to those of commit ``c484abb``.

.. list-table::
   :header-rows: 1

   * - Variant
     - As extracted
     - Bound x2
     - Ends below
     - Top cells
   * - release 1.2's settings (the trial)
     - +21.2
     - -42.6
     - 13
     - 32,570
   * - setup margin 45 ps from global route on
     - flow +14.7
     - not run
     -
     - 32,578
   * - setup margin 70 ps from global route on
     - flow +11.5
     - not run
     -
     - 32,593
   * - ECO repair at x2, scan_en free
     - not kept
     - -5.3
     - 6
     - 32,572
   * - ECO repair at x2, scan_en free, margin 35 ps
     - +13.5
     - -56.7
     - 40
     - 32,577
   * - ECO repair at x2.5, scan_en free
     - +44.0
     - -18.1
     - 1
     - 33,340
   * - ECO repair at x2, scan_en at 0
     - route left 57 violations
     -
     -
     -
   * - ECO repair at x2.5, scan_en at 0 (chosen)
     - +43.6
     - +10.7
     - 0
     - 33,697

As extracted and bound are the top's worst functional setup at SS in ps
(the flat timing of the crosstalk check, tiles included). "Flow" marks the
layout's own figure, which includes ``scan_en`` at the functional period.

The larger margins changed little, because the repair could not keep them
on the ``scan_en`` paths and the broadcasts already had them. Repairing with
the couplings doubled closed most of the gap, but with ``scan_en`` free the
repair spent its steps on the ``scan_en`` tree, which the functional mode
does not time, and left the broadcasts' BUFx2 repeaters in place. Holding
``scan_en`` at 0 for that repair aimed it at the paths that the bound judges.
At twice, the 819 rerouted nets left 57 routing violations over object bank
5 and the extraction stopped. At 2.5 times, the repair added 1,130 buffers
and resized 537 cells, 5,058 nets were routed again without a violation,
and the bound passed with 10.7 ps at the top and 13.5 ps in the tile.

The chosen variant was then built in ``build/1200/`` by make, and gave the
same fill-stage DEF as the scratch run.

Figures at the chosen layout
----------------------------

From ``make GRADE=1200 own-checks``::

    timing: func ss setup worst slack 26.3 ps, ... u_datapath.t1_box_sin[10] -> ... t2_projection2_high[25]
    timing: func ff hold worst slack 10.6 ps, u_crossbar.g_row[1].read_frame_q -> g_row[1].u_sequencer.box_slot[0]/SI
    timing: func ss skew 39.1 ps across the hierarchy (latency 295.9 to 335.0 ps, limit 100)
    timing: func ff skew 25.8 ps across the hierarchy (latency 191.0 to 216.8 ps, limit 100)
    crosstalk: func coupling x2 ss setup top worst slack 10.7 ps
    crosstalk: func coupling x2 ss setup tile worst slack 13.5 ps
    crosstalk: func coupling x0 ff hold top worst slack 9.8 ps
    crosstalk: func coupling x0 ff hold tile worst slack 9.6 ps
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    floorplan: tile utilization 0.647 (target 0.55 to 0.65)
    whole macro: 282370 cells, SLVT 17.0%
    drop-in: size 421.2 x 280.8 um, 505 pins, 2351 pin shapes; released 505 pins
    OWN CHECKS PASS

.. image:: images/crake_oce_1200_routed.png
   :width: 480

Not checked: each variant was routed once, so part of the spread between
them is placement and routing noise. The layout's own view still has
``scan_en`` paths at -3.5 ps at the functional period, which no mode of the
specification times. The tile's routed utilization of 64.7% sits 0.3 points
under the top of the floorplan check's band.
