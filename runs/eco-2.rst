eco-2: pose writes no longer hold the west stream without a read
=================================================================

In the frozen RTL the pose store's pending write register reports
``write_ready = !write_pending`` and loads only while no write is pending. A
trajectory word that enters it therefore holds the west stream in the next
cycle even when no sequencer reads the pose buffers, and the sampler's
trajectory rate halves: three trajectory packets without end of batch, 27
words, take 46 cycles in place of 27. This run mends it as a second
functional ECO on the ECO top, after the SRAM guard of ``runs/eco-1.rst``, and
as the same ECO on the twelve-tile derivative's layout. The 1.2 GHz grade is
not mended (see the last section).

The fault
---------

The own check ``stream`` (``scripts/check_stream.py``; ``doc/verification.rst``,
West stream rate check) runs the bench on the case ``stream`` with a monitor
bound into the pose store. On the frozen top (``make check-stream``) it
fails::

    stream: FAIL test=stream: window 1: 27 words in 46 cycles, expected 27
    stream: FAIL test=stream: window 2: 12 words in 21 cycles, expected 13
    stream: FAIL test=stream: ERROR: ... stream monitor: cycle 1075, pending write refused with no read granted
    stream: FAIL test=stream: 424 pending writes refused with no read granted
    STREAM FAIL

The same check with the mend taken out of the ECO top's RTL copy is the ECO
configuration's fault ``stream``.

The change
----------

The RTL change is ``eco/pose_write_ready.patch``. A read wins a pose buffer
in a cycle exactly when a row asks and holds no grant, so the register is
ready when no write is pending or no row's read wins, and it loads whenever
it is ready. No port changes. Make applies the patch after the SRAM guard to
the copies of ``rtl/`` of the ECO top and the derivative.

The layout stage (``flow/crake_oce_eco/pose.tcl``) works on a routed and
filled database:

#. Follow the pending flag's inverted output through its repeaters and sort
   its readers by the registers and macro pins within ten cells of them. The
   flag's next state, the buffers' write strobe and the scan inputs keep the
   flag. Every other reader (the pending register's load muxes and the
   ingress's hold, take and close terms) gets the new ready signal.
#. Form the ready signal from registers alone: an inverter on each row's
   grant register, the rows joined two by two (``OA22x2``, or ``OR2x2`` for a
   last row alone), and one ``AO21x2`` with the flag, placed beside the flag.
#. Hand the flag's repeater tree to the ready signal, and give the readers
   that keep the flag their polarity back, through one new inverter where
   they need the flag itself.
#. Let a new word set the flag in the cycle in which the old word is written.
   Where synthesis cleared the flag with the write strobe and left the ready
   term out of the set term, one ``OR2x2`` beside the next-state gate lets the
   set term override the clear term. Where the next state already lets the
   set term win, nothing changes.
#. Place each new cell where only LVT fillers stand, route the changed nets
   incrementally, refill and check placement and DRC.

Trials on the ECO top
---------------------

=================================================== ====== ============ ===========================
Trial                                               Cells  Setup at SS  Equivalence
=================================================== ====== ============ ===========================
ready from the buffers' write strobe                2      -379.5 ps    not run
ready from the rows' requests and grants            8      +106.2 ps    ``write_pending`` differs
the same, and the flag's set term mended            9      +105.1 ps    proved
the RTL's ready from requests and grants, the       9      +107.6 ps    proved
ready gate beside the flag
=================================================== ====== ============ ===========================

The setup figures are the worst path through the ready signal in the
functional mode, on the stage's extraction; the last trial keeps +73.5 ps of
hold at FF on the same paths. The first trial took the ready signal from the
write strobe at the far end of its net, about 830 ps after the edge out of
the read arbiter, and then crossed the flag's slow repeater tree: 137
endpoints of the pending register and 578 of the ingress failed. The request
and grant registers lie within 35 um of the flag, so the ready signal settles
about 530 ps after the edge. The equivalence check of the second trial found
one register whose next state differed, the flag itself, which step 4 mends.
Release 1.8's sign-off counts 31 cells added (22 of the guard and 9 here),
none removed, moved or resized, and 300 nets routed again against the goal of
at most 345.

The twelve-tile derivative
--------------------------

A new layout from the mended RTL came out worse than the released one. Its
ECO stage routed 823 nets again, and the routes left three pins over the
slew limit (0.462 ns at ``g_row[1].g_tile[0].u_tile/load_data[10]``,
against 0.320 ns) and the crosstalk bound at -26.9 ps with couplings
doubled. A second pass of the ECO stage repaired both on the extraction but
did not close its detailed route (6,103 violations).

The derivative is therefore laid out from a copy of the RTL without the
mend, which gives release 1.7's layout (its final DEF from that copy is
byte-equal, ad39a1b2bccefe40), and stage ``16_pose`` makes the mend with the
same script: 7 cells (three rows), 16 nets changed. Its synthesis of the
mended copy stays the reference of the equivalence check. Two faults of the
stage showed on the way. A reader of the flag five cells from the write
enables was first sorted to the ready signal, because the search reached only
three cells, and the check found both buffers' ``we_in`` different. Then 468
registers of the ingress differed, because with three rows the read
arbiter's pointer has a fourth state that reset never gives, in which the
arbiter's found term and the requests disagree. The RTL now forms the ready
signal from the requests and grants, as the stage does, and the check proves
the derivative's netlist equal to its synthesis and to the RTL.

The 1.2 GHz grade
-----------------

The grade is released with release 1.7's layout and without the mend:

=========================================== ==================================================
Attempt                                     Result
=========================================== ==================================================
new layout from the mended RTL              setup and the crosstalk bound met (+7.5 ps at the
                                            top), but cells of 4,917.0 um2 in the layout's own
                                            count against the released 4,870.0, over the
                                            grade's goal of 4,890 um2 in sign-off's count
                                            (4,883.35 released)
ECO stage on the released layout            detailed route left 6,227 violations
the same, with the new nets routed first    6,550 violations left
the same, with new starts for up to 900 s   stopped after five minutes at 18,316 and rising
=========================================== ==================================================

In this layout the flag's repeater tree runs 85 um west to the band before it
turns back, and one reader that keeps the flag, in the write strobe's logic,
sits 66 um west of the flag. The mend needs one more signal along that path,
and the band's horizontal tracks there (M2, M4 and M6 at y = 182 to 185 um)
are full: after the first round of the detailed route 19 of its 25 shorts
were between the new net and others, most of them on M6. An earlier stage
that sorted the readers within three cells closed its route, but handed that
reader the ready signal, which would have stopped the buffers' writes. Its own check ``stream`` fails on the grade's RTL as on the
frozen top, and the item is open (``doc/open_items.rst``).
