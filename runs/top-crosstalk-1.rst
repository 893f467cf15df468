top-crosstalk-1: crosstalk bound of the routed top
==================================================

The top's repair runs without the layout tool's crosstalk cures, and the
sign-off command times no crosstalk. This run bounds the effect of coupling on
the release-1 layouts with the new own check, ``make check-crosstalk``
(``scripts/coupled_nets.tcl`` and ``scripts/check_crosstalk.tcl``), at commit
``d3a4e34``. Every figure below is from that run and its log,
``build/own/logs/crosstalk.log``. ``make own-checks`` at commit ``1367bd7`` on
the same layouts gave the same figures and ``OWN CHECKS PASS``.

The figures are an estimate, not a crosstalk analysis. Setup is timed flat,
with every tile instance read from its netlist and SPEF, and every coupling
capacitance counted twice (Miller factor 2, as for a neighbour that switches
the other way). Hold is timed with every coupling left out (factor 0, as for
a neighbour that switches the same way). Both passes run in both modes and at
both corners, and the parasitics as extracted are timed first for comparison.

Parasitics
----------

The final stage extracts with the kit's rules and writes couplings between
nets as such, so no other extraction was needed. The top's SPEF holds
1,352,040 coupling entries (each capacitor is written in the sections of both
its nets) beside 579,592 grounded capacitors, and the tile's holds 190,596
beside 157,858. The fill stage writes the same file through the flow's
extraction step, byte for byte.

::

    coupling: top wires 141557 fF, coupled 62767 fF (44.3%)
    crosstalk: func flat design wires 404103 fF, coupled 129515 fF (32.0%)

The 20 nets of the top with the most coupling are listed below. Length is the
routed length, the layer is the one that carries most of it, and the source
is the register, pin or port behind the net's buffers.

==== ====================================================== ====== ======= ===== ======= ====== =====
Rank Source                                                 Length M6 + M7 Layer Coupled Total  Share
==== ====================================================== ====== ======= ===== ======= ====== =====
1    ``g_row[3].u_repeater.load_data_east[18]``             93.4   82.9    M7    18.27   23.50  78%
2    ``g_row[2].g_tile[0].u_tile/result_cost[9]``           135.1  90.4    M6    18.17   30.50  60%
3    ``g_row[3].u_repeater.load_data_west[30]``             135.4  89.9    M6    18.09   29.57  61%
4    ``g_row[3].u_repeater.load_data_east[55]``             86.6   85.5    M7    17.98   23.29  77%
5    ``g_row[3].u_repeater.load_data_east[46]``             88.1   85.1    M7    17.83   22.84  78%
6    ``g_row[3].u_repeater.box_west[70]``                   104.9  99.0    M6    17.32   24.86  70%
7    ``g_row[3].u_repeater.box_west[49]``                   97.9   95.3    M7    17.00   23.62  72%
8    ``g_row[2].u_repeater.load_data_west[10]``             110.9  46.7    M2    16.86   29.92  56%
9    ``g_row[0].g_tile[0].u_tile/result_cost[12]``          93.4   88.2    M7    16.80   22.67  74%
10   ``g_row[3].u_repeater.load_data_east[56]``             97.2   93.4    M7    16.78   25.72  65%
11   ``g_row[3].u_repeater.load_data_east[15]``             92.1   89.8    M7    16.76   22.73  74%
12   ``g_row[3].u_repeater.load_data_east[48]``             88.0   84.6    M7    16.73   21.73  77%
13   ``u_object_store.g_bank[4].u_bank.u_macro/rd_out[84]`` 122.4  117.3   M6    16.72   27.22  61%
14   ``scan_in[24]``                                        94.3   92.4    M7    16.65   22.61  74%
15   ``g_row[0].u_sequencer.load_data[3]``                  116.3  64.2    M6    16.52   25.44  65%
16   ``g_row[3].g_tile[0].u_tile/scan_out[1]``              88.1   87.1    M7    16.09   22.76  71%
17   ``g_row[3].u_repeater.box_west[27]``                   97.5   92.6    M7    16.00   23.34  69%
18   ``g_row[3].u_repeater.box_west[67]``                   115.2  110.0   M7    15.93   26.44  60%
19   ``g_row[1].u_repeater.load_data_west[33]``             107.9  105.6   M6    15.86   23.97  66%
20   ``g_row[2].u_repeater.load_data_east[39]``             116.0  111.2   M7    15.80   27.01  58%
==== ====================================================== ====== ======= ===== ======= ====== =====

Lengths are in um and capacitances in fF, with the total including pin loads.
Fourteen of the 20 are row-broadcast bits driven by a row repeater, and two
are tile results on their way back. Together they are 67.7% coupled (338.1 of
499.7 fF). Their largest neighbours are mostly other bits of the same bus.
``load_data_east[55]`` couples 9.1 fF to bit 48 and 8.9 fF to bit 46, and
``load_data_east[18]`` couples 8.1 fF to bit 15 and as much to a tile's scan
output beside it. The bus runs side by side with no spacing or shield.

Timing
------

Slacks are in ps and come from the functional mode. The shift mode gives the
same hold figures and several nanoseconds of setup slack. A path counts as
the tile's when both its ends lie in one tile instance, and as the top's
otherwise, boundary paths included.

=================== ====== ============ ========= ======
Check               Paths  As extracted At bound  Change
=================== ====== ============ ========= ======
Setup SS, x2        top    +115.5       +20.0     -95.5
Setup SS, x2        tile   +33.4        -9.5      -42.9
Setup FF, x2        top    +260.8       +252.0    -8.8
Setup FF, x2        tile   +405.0       +400.1    -5.0
Hold SS, x0         top    +30.3        +16.3     -13.9
Hold SS, x0         tile   +33.8        +33.9     +0.1
Hold FF, x0         top    +9.9         +2.1      -7.8
Hold FF, x0         tile   +11.4        +11.0     -0.4
=================== ====== ============ ========= ======

No path of the top fails the bound, so no layout script was changed. The
top's worst setup path at the bound is a row broadcast to the outer tile west
of the channel in row 3, which has 190.3 ps as extracted::

    crosstalk: func coupling x2 ss setup top worst slack 20.0 ps,
        g_row[3].u_repeater.load_data_west[56]$_DFF_P_/QN ->
        g_row[3].g_tile[0].u_tile/u_sets.load_input_data[56]$_DFF_P_/D

That bit passes seven BUFx2 and one BUFx3 over about 310 um of wire. Of the
wire capacitance of its four long nets, 56% to 64% is coupling, and one of
them runs 62 um on M2. The arrival grows by 182 ps at the bound, 22 ps of it
in the launch clock and most of the rest on those four nets, which carry 20
to 35 fF each at the bound. The worst hold path at the bound is
``g_row[1].u_result_repeater.valid_out[0]`` into the scan input of
``u_pose_store.read_data[62]``, with 2.1 ps at FF.

Paths inside the tiles
----------------------

Sixteen ends miss the setup bound by 9.5 ps, one in each tile, on the same
path from the configuration set to the radius products::

    crosstalk: func coupling x2 ss setup, 16 ends inside the tiles below zero,
        for the tile to close
    crosstalk: func coupling x2 ss setup tile -9.5 ps,
        g_row[3].g_tile[3].u_tile/u_sets.g_set[1].config_a_word[2]$_DFFE_PP_/QN ->
        g_row[3].g_tile[3].u_tile/u_datapath.t4_radius3_high[17]$_DFF_P_/D

The tile alone gives the same -9.5 ps with its own couplings doubled. The
path runs from the configuration word through an AO22, an INVx4 that drives
20 loads (23.1 fF at the bound) and a chain of full adders. The tile's layout
is not part of this check, so these ends are listed and do not fail it. The
tile's own sign-off and the flat timing check read the couplings as
extracted, where the worst tile path has 33.4 ps.

Fault
-----

``make fault-crosstalk`` makes the couplings of the 2,672 top nets that reach
a tile's box or load inputs five times larger in both corners' SPEF and runs
the check on them. It fails, and make exits with 2::

    crosstalk: FAIL func coupling x2 ss setup, 515 ends of the top below zero
    crosstalk: func ss setup top -142.1 ps as extracted, -699.4 ps at the bound (-557.3)
    CROSSTALK FAIL

What the estimate leaves out
----------------------------

* It uses no timing windows. Every neighbour is taken to switch against the
  victim in every cycle, which overstates setup and hold on most nets.
* It makes no noise analysis. A quiet net that switching neighbours push into
  a glitch, such as a configuration word, a reset or ``scan_en``, is not
  checked.
* A factor of 2 and a factor of 0 bound the coupling only for neighbours with
  edges as fast as the victim's. A much faster neighbour can shift an edge by
  more.
* Couplings that the extraction grounds below its threshold count once in
  every pass.
* The top is extracted over the tiles' abstracts and each tile alone, so the
  coupling between the top's wires over a tile and the tile's own M5 wires is
  in neither file.
* The clock nets take the same factor as the data in each pass, at launch and
  capture alike.
* The kit has one set of extraction rules, so both corners read the same
  capacitances.
* The SRAMs have typical-only timing views, so the paths through them are
  estimates.
* The sign-off command was not run again, because no layout changed.
