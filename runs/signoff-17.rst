signoff-17: both layouts rebuilt from a fresh clone with the capture mode
=========================================================================

A fresh clone of the repository at fe01da6, with an empty build folder and
an empty HOME, ran ``make layouts``: synthesis, every layout stage of
release 4.0's block and of the derivative with the capture step, the views
(an SDC per mode and grade, capture included), release 1.0's layout for the
frozen check and the own checks. The capture step padded the same ends as
on the working build (71, then 31, then none below 25 ps in release 4.0),
and release 4.0's final DEF came out byte-equal (SHA-256 98aa141b...) to the
working build's of capture-01.

The clone was then moved to 5a3d8e0, whose changes (the gate activity check
and its faults, bench revision 4, documents) are inputs of no layout stage,
and ``make signoff SIGNOFF_ARGS=--record`` started. Its first sign-off run
failed the crossing check in the new mode and was stopped:

::

  FAIL  crossings    8 of 9 items passed, 290 s
        fail unlisted/capture: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
        to u_core_to_apb_reset_sync.sample_first (scan_clk), presetn (asynchronous) to ...

In capture the raw resets reach the reset synchronizers' first stages on
``scan_clk``, and the reset entry named only the func mode. A reset entry
for the capture mode (commit 5e406d8) passed the check on release 4.0's
layout (10 of 10). The three sign-off runs of the recipe were then started
by hand in the clone, each with ``--record`` and its own ``--out``, two at
a time with ``-j 6``. A first attempt with all three at once ran the
machine out of memory within four minutes and was repeated. The
derivative's first complete run failed the faults check, because its
widened-enable fault was listed twice (``each [[fault]] needs a name, or a
patch, of its own``); with one entry (commit 259263b) it was run again.

Results
-------

::

  SIGNOFF PASS dfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record   (3,261 s, at 5e406d8)
  figures: synth_cells=49459 cell_area_um2=9295.9 wire_length_um=8.1606e+05 power_mw=97.759
           period_ns=0.8 setup_slack_ns=0.07299 hold_slack_ns=0.006285 timed_endpoints=81378 exceptions=19
  SIGNOFF PASS dfr_m8_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record   (3,368 s, at 259263b)
  figures: synth_cells=51332 cell_area_um2=9495.2 wire_length_um=8.921e+05 power_mw=96.842
           period_ns=0.8 setup_slack_ns=0.039045 hold_slack_ns=0.004316 timed_endpoints=81162 exceptions=19
  SIGNOFF PASS dfr: 30 passed; not applicable: antenna, rebuilt, levels, record   (3,443 s, at 259263b)
  figures: power_mw=94.582 period_ns=0.88889 setup_slack_ns=0.16188 hold_slack_ns=0.006285
  goals: power_mw 94.582 (at most 100), logic_power_to_release_2_1 0.78101 (at most 0.9)

Against release 5.0's records, release 4.0's layout at 1.25 GHz keeps its
setup (+73.0 ps), hold (+6.3 ps, a shift chain link at FF) and power
(97.76 mW), and gains 7.4 um2 of cell area and 126 um of wire for the 102
capture delay buffers. The timed endpoints grow from 53,691 to 81,378 and
the exceptions from 14 to 19 with the capture mode. The own checks on the
clone's layouts: insertion 333.2 ps, skew 29.8 ps, port registers 11.9 ps,
offsets -76.7 to -42.8 ps, hold buffers 7.70% (capture buffers included),
SLVT 6.47% in release 4.0; 327.3 ps, 30.7 ps, 14.3 ps, -76.3 to -45.4 ps,
7.27% and 2.75% in the derivative.

The derivative keeps release 5.0's recorded figures within 0.1%: setup
+39.0 ps, hold +4.3 ps, power 96.84 mW, with 7.3 um2 of cell area and
122 um of wire more for its 100 capture buffers. Mutants were 30 of 30 and
20 of 20 in all three runs. IR drop: 1.58% and 1.67% (release 4.0 at
1.25 GHz), 1.43% and 1.50% (1.125 GHz), 1.60% and 1.78% (derivative).

The view check of release 4.0's new views (run views-10, the Makefile's
check-views command line run by hand in the clone) gave VIEWS PASS: LEF
2341 pins, Liberty arcs within 5.0 ps at SS, TT and FF, and the capture
SDCs of both grades clean.

Not run here: ``signoff run ... --release`` at the release commit, sign-off's
DRC with four more seeds on the new GDS, and the view check on the
derivative's new views.
