release-1: both levels from a clean checkout
============================================

``make -k signoff`` ran from a clean checkout of commit ``daf76ee``, with an
empty build folder. It synthesized and laid out the tile and the top to GDS
and hand-off views, ran the sign-off command on each level, and ran the
project's own checks. It took 19 minutes.

From the run's log::

    SIGNOFF PASS crake_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS crake_oce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=20529 cell_area_um2=4853.3 power_mw=227.54 setup_slack_ns=0.12295 hold_slack_ns=0.010068
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
    timing: func ss setup worst slack 33.4 ps
    timing: func ff hold worst slack 9.9 ps
    timing: func ss skew 38.5 ps across the hierarchy (latency 315.5 to 354.0 ps, limit 100)
    latency: object-store address to accumulator update 15 cycles (at most 17)
    latency: final accumulator update to out_valid 5 cycles (at most 5)
    whole macro: 259647 cells, SLVT 12.6%
    OWN CHECKS PASS

Both ``record`` checks compared the run's figures with ``signoff.csv`` and
passed, so the clean rebuild gave the same layouts as the runs that wrote it.

Not checked: the DRC deck's other windows, devices in LVS (ASAP7 has no LVS
deck), and the SRAMs' timing and power beyond their typical-only views.
