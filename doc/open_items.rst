Open items, unmet checks and estimates
======================================

This is the full list of what is open, what was not checked, and which
figures are estimates, for the three released macros: the 1.067 GHz grade
(handed off as the ECO top), the 1.2 GHz grade and the twelve-tile
derivative. The README gives the targets and the measured results; this
document gives their limits. Figures name the run that made them; runs
without a record name are release 1.6's (``runs/release-1.6.rst``).

The sign-off command's pending list (``signoff/pending``) holds no row: every
level signed off with SIGNOFF PASS under the release bars
(``runs/release-1.9.rst``).

Open from releases 1.8 and 1.9
------------------------------

* The 1.2 GHz grade's write-ready stage (``flow/crake_oce/pose_1200.tcl``)
  is cut to that grade's layout: it expects one far reader that keeps the
  flag, an AND gate of the flag, and at least one branch of the flag's tree
  on each side of 40 um from the flag, and stops with an error otherwise.
  A new layout of the grade needs the stage checked again
  (``runs/eco-3.rst``).
* The grade's stage closed its detailed route only with the router's time
  limit (1,800 s), which lets the router make further starts; the third
  start closed it after about 300 s at four threads. On a machine so loaded
  that three starts take over 1,800 s the limit would bind; the stage then
  calls the router again from its wires, up to four times, and stops with an
  error if violations remain, and the routes could differ from this
  release's. The further starts routed 1,797 nets again around the change,
  against 300 on the ECO top; the sign-off goal of at most 1,800 is that
  run's own figure, not a requirement.
* The longest wait of a pose write for reads, 16 cycles with four row groups
  and 3 with three, follows from the sequencers' read schedule and was not
  reached in simulation, where the longest run of writes lost to reads was 3
  cycles (``make check-stream``).
* The derivative's layout is release 1.7's with the ECO stage on it. Laid out
  anew from the mended RTL it left three pins over the slew limit and the
  crosstalk bound at -26.9 ps (``runs/eco-2.rst``), so it was not taken.

Twelve-tile derivative
----------------------

* The derivative is 1.70:1, where the requirements ask for a block of about
  3:2. Its outline is the specification's for the derivative: a rectangle
  wider east to west under 98,500 um2. 3:2 cannot be met under that ceiling,
  because the band's run from the ingress to the egress needs 396.2 um and a
  3:2 outline under the ceiling is at most 384.4 um wide. A 1.61:1 outline
  would fit by adding 12.96 um of height that holds no cell, and was not
  taken (review finding D1).
* The derivative's static IR drop is 2.15% against the top's 2.2% share,
  with 28 bump sites from the sixteen-tile top's rule (a centred array at a
  50 um pitch), against 1.62% in the sixteen-tile top. No denser array was
  tried. Release 1.5's recovery of the top's buffers (below) left it at
  2.15%. Its worst VDD drop sits at the pose buffers, 27.7 um from the
  nearest VDD site, with 7.7 mV of it on M8 and M9 against 4.8 mV in the
  sixteen-tile top, whose array has 40 sites (``runs/ir-drop-1.rst``). Its
  central channel's ends were not examined.
* The derivative shares the released tile with the 1.067 GHz engine, and the
  library merge check passes against it. It must not go into one library
  with the 1.2 GHz grade, whose tile is another layout under the name
  ``crake_tile``, and the check fails there (review finding D2).
* The derivative's SRAM power is the specification's full-rate figure, as in
  the sixteen-tile engine. Its banks are read about three quarters as often,
  so its power (194.5 mW) and its energy of a test (15.19 pJ) err high by up
  to 12 mW and 0.94 pJ (``runs/twelve-tile-power-1.rst``, at release 1.4's
  196.8 mW and 15.37 pJ).
* Release 1.4's derivative carried about 6,400 more placed buffers than the
  sixteen-tile top. Release 1.5 removed their cause, the layout tool's
  crosstalk cures in the placer's repairs, in the derivative alone
  (``runs/twelve-tile-buffers-2.rst``): 24,955 placed cells against 34,327,
  cell area 3,830.3 um2 against 4,871.9, the top's own cells 16.8 mW against
  19.4 mW. Two derivative-only goals now hold the cell area at most
  3,840 um2 and the power at most 195.0 mW.
* The derivative's DRC ran on the sign-off command's default sample of 192
  of its 960 windows. Its crosstalk bound rests on two repair settings of
  its ECO stage: setup repaired a second time with couplings counted 2.5
  times, taken from the 1.2 GHz grade, and, from release 1.5, hold repaired
  a second time with no coupling counted. Without the second, the bound's
  hold at FF was -1.2 ps on ``in_valid`` (``runs/twelve-tile-buffers-2.rst``).
* CI runs the derivative's lock, design and bench and its top through
  placement, but not its mutant draws, which take over ten minutes; they run
  in ``make signoff``.

Sixteen-tile tops
-----------------

* The 1.067 GHz grade's sixteen-tile tops (the frozen top and the ECO top)
  still place with the crosstalk cures, the cause that release 1.5 removed
  from the derivative and release 1.6 from the 1.2 GHz grade. A scratch
  placement of the 1.067 GHz top without them, not routed and not in any
  release, gave at detailed placement 26,892 cells against 29,030,
  4,340.8 um2 against 4,556.7 um2, 2,866 buffer cells against 8,533 and setup
  +64.5 ps against +36.1 ps (``runs/twelve-tile-buffers-2.rst``). That grade
  is not laid out again: its frozen top carries the handed-off ECO, whose
  frozen comparison a new base layout would void.
* The 1.2 GHz grade's top was closed against the crosstalk bound by a second
  setup repair in its ECO stage, with couplings counted 2.5 times. Since
  release 1.6 that repair keeps a margin of 50 ps and added 1,837 buffers;
  the bound passed with 9.7 ps at the top and 13.5 ps in the tile, against
  66.6 ps and 21.5 ps in the 1.067 GHz grade. Only the 20 ps and 50 ps
  margins were routed (``runs/grade1200-route-1.rst``,
  ``runs/grade1200-buffers-1.rst``). The worst end at the bound is a tile's
  result output, whose wire inside the tile the repair sees only through the
  tile's timing view.
* The 1.2 GHz grade's tile is at 64.7% utilization once routed, 0.3 points
  under the top of the floorplan check's band (55% to 65%), against 63.2% in
  the 1.067 GHz grade. Its hold at FF is 8.9 ps in the tile alone, against
  10.9 ps, and 10.6 ps flat across the hierarchy.
* The layout of both grades times ``scan_en`` at the functional period, so
  that the shift paths get hold repair. In the 1.2 GHz grade's top those
  paths end at -3.5 ps in the layout's own view (into the ingress), and the
  guard's paths from ``scan_en`` to the SRAM enables keep 9.5 ps. No mode of
  the specification times ``scan_en`` at 833 ps: sign-off holds it at 0 in
  functional mode and times it at 10 ns in shift mode.
* The 1.2 GHz top's DRC ran on the sign-off command's default sample of 250
  of 1,247 windows, and one further draw (``--only drc --seed 1``, after the
  release run) passed too, with no marker outside the stock classes. The
  union of the two draws was not counted, and the rest of the top's windows
  were not read by the deck.
* The 1.2 GHz grade's top was placed and routed anew, so its 152 scan chains
  have the same ports but another flop order than the 1.067 GHz grade's.
  Its views and chains are committed in ``views/crake_oce_1200/``.

Closed in release 1.9
---------------------

* The 1.2 GHz grade now carries the pose store's write-ready mend, made by
  a stage of its own on its released layout: 11 cells added, 7 repeaters of
  the flag's tree removed, nothing else of the layout moved or resized, and
  the own check ``stream`` passes on it (27 words in 27 cycles;
  ``runs/eco-3.rst``).

Closed in release 1.8
---------------------

* No sign-off mode timed ``scan_en``: the shift constraints held it at 1 and
  the functional ones at 0. Shift mode now times it as an input with 40% of
  the 10 ns period on each side at the tops (the broadcast inputs' 300 ps at
  the tiles), on its paths to the scan flops, the tile clock gates' test
  enables and the SRAM guards. Every level meets it at SS and FF: shift-mode
  setup is at least +5.43 ns at the tops and +9.11 ns at the tiles, and
  shift-mode hold at FF equals the functional mode's (``runs/release-1.8.rst``).
* The ECO top and the derivative take trajectory words one a cycle when no
  read wins a pose buffer (``runs/eco-2.rst``).

Closed in release 1.7
---------------------

* Top 1/104 and 3/107, a row that walks an early-ended batch to step 15,
  needed a figure for the time from a batch's last lane to the next batch.
  The specification now gives it (Turnover after an early end), the bench
  times it, and the ``collisions`` case covers last ends in steps 0, 7 and 14
  with next batches of 1 to 4 trajectories. Both mutants are caught, and
  tile 2/4 with them; no other verdict of the eight draws changed, and the
  default draws keep their scores (``runs/mutants-turnover-1.rst``).
* The static IR drop of the tops was not traced. ``runs/ir-drop-1.rst``
  places each worst drop: the pose buffers in the 1.067 GHz tops, and in the
  1.2 GHz top the east end of the central channel, whose cell rails run past
  their last M5 strap pair and which its placement without the crosstalk
  cures loads with 25% more power than release 1.5's. The grid changes that
  it points to are listed under All three macros.

Closed in release 1.6
---------------------

* The 1.2 GHz grade's top placed with the crosstalk cures. It now places
  without them (``runs/grade1200-buffers-1.rst``): 32,083 placed cells
  against 34,002, 7,121 buffer cells in the final layout against 13,007,
  cell area 4,883.35 um2 against 5,124.83, power at TT 260.39 mW against
  260.89 (the top's own cells 24.31 mW against 25.01), setup at SS +61.4 ps
  against +44.6 ps, and 2 congested global-route edges against 14. Two goals
  of the grade now hold the cell area at most 4,890 um2 and the power at
  most 260.5 mW. Its tile places byte-equal with or without the cures and
  stays as released. The static IR drop rose from 1.82% to 2.07% (traced in
  release 1.7, see above).

All three macros
----------------

* Mutant draws other than the default were run at seeds 1, 2 and 3
  (``runs/mutants-draws.rst``, ``runs/mutants-turnover-1.rst``). With the
  bench alone, which is what a
  release scores, the tile meets both bars at all four draws and the top at
  the default draw and seed 1; at seeds 2 and 3 the top catches 25 of 30
  over all modules, against a bar of 26, because their survivors change
  nothing at the ports. Two monitors bound inside the design, one in each
  tile clock gate cell and one in each pose buffer, run as an extra bench,
  which the sign-off command counts in mutant draws outside a release. With
  them every draw of both levels meets both bars (the top 27 of 30 at seeds
  2 and 3). The remaining survivors are the pose-buffer arbiter's order,
  which the specification leaves free, valid-bit resets that a
  minimum-length reset makes up for, and guards that the holds make
  redundant. The
  own check ``check-monitors`` runs the monitors on the RTL; they do not run
  on netlists, and the clock gate monitor judges a closed gate only in the
  drain at the end of each run.
* The bench times a turnover after an early end only to within the
  specification's allowance for other rows' batch requests and pose reads
  (up to 27 cycles at four row groups), which the ports do not show, and
  does not time one that the rule on results held. A row a cycle or two late
  is caught only by the own check ``turnover``, which binds a monitor into
  the row sequencers of the RTL. It does not run in the mutant draws or on
  netlists (``runs/mutants-turnover-1.rst``).
* After a batch whose lanes all ended before step 15, the sequencer spends
  about ``3n`` cycles that no load or result rule requires before the next
  batch of ``n`` trajectories starts: 12 of the 44 cycles at ``n`` = 4. With
  every lane colliding in step 0, a tile scores an estimated 10.0 million
  trajectories a second at 1.067 GHz against 11.2 million without them, and
  with collisions in step 7, 1.92 million against 1.97 million. The figure
  is an estimate from the schedule; the RTL is frozen and was not changed
  (design review, Turnover after an early end).
* The DRC deck runs on a sample of windows. Six further draws with
  ``--seed`` covered every window of the tile (``runs/drc-coverage-1.rst``).
  On the ECO top, eight further draws covered 748 of the 1,247 windows
  (60.0%), and 131 of the 151 windows that the ECO changed, with no marker
  outside the stock classes (``runs/drc-coverage-2.rst``). The 20 left
  include pose buffer 1's two guard cells, which only the router's own rule
  check of the guard stage has read. The draws gather in the central channel
  and the band, and were stopped when each added only two to four of the
  ECO's windows.
* The crosstalk figures are a bound, not a crosstalk analysis. They use no
  timing windows and no glitch analysis, the factors of 2 and 0 hold only
  for neighbours with edges as fast as the victim's, and the coupling
  between the top's wires and the tiles' own M5 wires is in neither level's
  extraction (``runs/top-crosstalk-1.rst``, ``runs/top-crosstalk-2.rst``).
* The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and their share of power and IR drop, is an estimate, and
  LVS takes them as black boxes at their LEF pins. The sign-off power
  analysis adds the SRAMs' own Liberty power (about 3 mW each) to the
  specification's 6 mW a bank and 3 mW a pose buffer, so the SRAM power and
  the IR drop err high.
* Power is at TT with the activity of a run without cell delays, so glitch
  power is left out; no power analysis ran at SS or FF.
* ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and vias
  to every cell's pins, and extracted no device.
* The top's sign-off timing reads the tile through its Liberty views. Flat
  timing across the hierarchy is the project's own check.
* The macro was signed off in R0 alone, and its LEF has no SYMMETRY
  statement. The shift-mode Liberty views give ``scan_en`` setup and hold
  arcs at the 10 ns shift clock, but no view times ``scan_en`` switching at
  the functional period, and their ``scan_in`` and ``scan_out`` arcs equal
  the functional views'.
* The ECO's guard is proved in logic only. The sign-off equivalence check
  holds ``scan_en`` at 0 and cannot tell the guard from its absence; the own
  check ``sram-guard`` proves, with ``scan_en`` free and for every register
  state, that no SRAM enable of the final netlist is high while ``scan_en``
  is high. It says nothing of timing or glitches, and the SRAM shift check,
  which simulates, has no delays and runs one shift after reset. A capture
  cycle is functional and may still write the SRAMs, by the specification.
* The frozen top (release 1.1's) fails the SRAM shift check, the SRAM guard
  proof and the stream check by design, so they are counted in the other
  tops' own checks alone.
* No simulation ran two engines side by side. The integration notes'
  statements on the redundant channels rest on the specification and the
  four-state reset check.
* Power by threshold class and the SLVT cells near the period's margin are in
  ``runs/vt-mix-1.rst``. No cell of either level sits on a path within 5% of
  the period, and any move of SLVT cells to LVT is later work.
* The hand-off read-backs' planted faults run with ``make handoff-faults``
  and are not declared as faults in the sign-off configurations.
* The hold margin of about 10 ps at FF sits just above the hold repair's
  6 ps margin on the scan paths, by that setting (``runs/hold-margin-1.rst``).
* The buffer report by net class (``make LEVEL-buffers``) is a report that
  gates nothing, and it has not been seen to fail on a bad input.
* Grid changes that the drop maps of ``runs/ir-drop-1.rst`` point to, none
  of them made. The central channel's cell rails run 2 um short of the tiles
  on both sides, past the last M5 strap pair that has vias down to them, so
  the VDD and VSS rails at the channel's east end and the VSS rails at its
  west end hang 4.5 to 5.3 um beyond their last feed. An M5 pair at each end
  of the channel's rows, or an M5 offset that puts a pair inside each end,
  would take about 3.5 mV off the 1.2 GHz top, whose worst cells sit on the
  east end, and leave its worst at the pose buffers (about 12.8 mV, 1.82%,
  against 14.5 mV, 2.07%). The pose buffers set the worst of the three
  1.067 GHz tops. About 43 to 54% of their drop is spread on M8 and M9, 28 to
  34 um from the nearest bump site of the rail, and about half is on M5 to M7
  over the macro. With every M9 strap fed ideally, the frozen top would fall
  from 11.3 mV to 7.2 mV, which bounds what any bump change can buy, but the
  bump array moved 16.2 um east, a column over the pose buffers, took them
  down by only 0.2 to 0.7 mV and raised the channel's east end above them. Straps
  at twice the M5 and M6 density over the two pose buffers alone would take
  an estimated 2.5 mV, at the cost of M5 and M6 tracks over 2 x 16.7 um of the
  band. Three VSS bump sites of the sixteen-tile tops (the column at
  x = 85 um) cover two M9 straps where the others cover three. None of
  these was laid out.
* The GDS files differ from build to build only in KLayout's time stamps.
