release-4.0: the 1.25 GHz speed grade, one layout at 1.25 and 1.125 GHz
========================================================================

Release 4.0 is commit 74c0414. It is revision 3's function (``ID``
``0x0DF4_0203``, unchanged) in one layout that closes at 1.25 GHz (800 ps)
for the next switch chip and at 1.125 GHz (888.9 ps) for the current one, at
SS (0.63 V, 100 C), on release 1.0's outline, pins and pin order, with
release 2.0's spare-cell plan and release 3.0's macro and counter clock gates
(specification, section Speed grade). ``signoff/dfr_1g25.toml`` judges it
against the grade's limits, ``signoff/dfr.toml`` against the 1.125 GHz
limits and release 3.0's power goals; the functional SDC takes the period
from ``CLK_CORE_PERIOD``.

Runs and verdicts
-----------------

* grade-01 (``runs/grade-01.rst``): release 3.0's layout timed at 800 ps
  before any change, 5 endpoints failing in sign-off, worst -5.8 ps (own
  session -13.5 ps), the aligner's MFAS select.
* synth-02 (``runs/synth-02.rst``): synthesis at 800 ps with the MFAS
  select tree, and the cause of release 3.0's larger aligner (the byte
  rotator's mapping).
* route-11 (``runs/route-11.rst``): the first layout at 800 ps, one endpoint
  failing (-3.2 ps, ``scan_in[15]`` into the APB chain).
* route-12 (``runs/route-12.rst``): the release layout, with chain 15's scan
  ports on ``pclk``; signoff-13, power-02, signoff-14, drc-seeds-01 and
  views-07 on its working build. route-13 gave a byte-equal DEF once the
  word parity group left the schedule.
* signoff-15: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  7de89e2 with an empty build folder and HOME, on a new machine, 60 minutes
  on 15 cores from RTL to both verdicts. SIGNOFF PASS dfr_1g25 (30 checks,
  the lock check among them) and SIGNOFF PASS dfr (30 checks). All sixteen
  recorded figures equal route-12's figures from the working build (setup,
  hold, power, cell area, wire length and the rest), and the own checks
  passed with route-12's lines (insertion 333.2 ps, skew 29.8 ps, hold
  buffers 7.63%, SLVT 6.48%, spares within 20.2 um, 868 shift cycles,
  XCHECK PASS). Commit 74c0414 holds the figures it wrote
  to ``runs/signoff.csv``.
* release-4.0: ``signoff run signoff/dfr_1g25.toml --release`` and then
  ``signoff run signoff/dfr.toml --release``, each with its own ``--out``,
  on the build of signoff-15 with the clone checked out at 74c0414 (which
  changes only ``runs/signoff.csv``). Both ran with release mode on, left
  nothing unrun (``not_run`` empty) and found every recorded figure as
  recorded: SIGNOFF PASS dfr_1g25 (31 checks, record 17 of 17) in 28
  minutes and SIGNOFF PASS dfr (31 checks, record 18 of 18) in 27 minutes.
  An excerpt of the 1.125 GHz run's output (14 of its 34 check lines, the
  figures line shortened); the 1.25 GHz run's lines are alike, with three
  goals and the figures of signoff-15:

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 0 s
     PASS  frozen       3 of 3 items passed, 170 s
     PASS  equiv        6 of 6 items passed, 180 s
     PASS  slack        36 of 36 items passed, 204 s
     PASS  bench        17 of 17 items passed, 206 s
     PASS  rtl          6 of 6 items passed, 755 s
     PASS  power        4 of 4 items passed, 903 s
     PASS  ir           2 of 2 items passed, 1032 s
     PASS  drc          3 of 3 items passed, 1054 s
     PASS  mutants      2 of 2 items passed, 1152 s
             note: survivor 29 (all): rtl/oh_history.sv:125: bit 0 of a constant inverted in 'tag_row == ROW', in the logic of u_history.g_port[3].rmw_read (Yosys's $eq, pin B, bit 0 of 2)
     PASS  gatesim      24 of 24 items passed, 1195 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  faults       11 of 11 items passed, 355 s
     PASS  record       18 of 18 items passed, 0 s
     figures: synth_cells=49459 cell_area_um2=9288.5 wire_length_um=8.1593e+05 power_mw=94.581
              period_ns=0.88889 setup_slack_ns=0.16188 hold_slack_ns=0.006285 logic_power_to_release_2_1=0.781
     SIGNOFF PASS dfr: 31 passed; not applicable: antenna, rebuilt, levels

  At 1.25 GHz the figures line read ``power_mw=97.758 period_ns=0.8
  setup_slack_ns=0.07299 hold_slack_ns=0.006285`` and ended ``SIGNOFF PASS
  dfr_1g25: 31 passed; not applicable: antenna, rebuilt, levels``.
* views-08: ``make check-views`` and ``make check-views-bad`` on the build
  of signoff-15: VIEWS PASS (LEF 2,341 pins exact, Liberty arcs within
  4.4, 3.1 and 2.5 ps of OpenSTA at SS, TT and FF, the four SDCs clean),
  and the check failed on each broken copy, as views-07 did.
* The project's own equivalence run on the routed netlist of signoff-15's
  build (``make equiv-layout LAYOUT_NETLIST=build/layout/final/dfr_top.v``):
  EQUIVALENT (exit 0), as on route-12.
* drc-seeds-02: sign-off's DRC check on the GDS of signoff-15's build with
  ``--seed`` 1, 2, 3 and 4 (``signoff run signoff/dfr_1g25.toml --only drc
  --seed N -j 7``, each with its own ``--out``, 8 to 9 minutes each): PASS
  in all four, with 65,581, 67,879, 66,146 and 66,492 markers in the rules
  that stock blocks break too and none in a judged rule, the same counts as
  on route-13's GDS (drc-seeds-01).
* CI (``.ci/run``, ``make ci``) passed on a fresh clone of 74c0414 with an
  empty HOME in 37 minutes, beside the release runs.

Before and after
----------------

Release 3.0 (route-10, signoff-11) against release 4.0 (signoff-15). Setup
and hold are sign-off's, the clock, share and spare figures the own checks'.
Power at the macros is an estimate (typical-only view).

=======================================  ==========================  ==========================  ==========================
figure                                   3.0, 1.125 GHz              4.0, 1.125 GHz              4.0, 1.25 GHz
=======================================  ==========================  ==========================  ==========================
setup, func, SS                          +83.1 ps                    +161.9 ps                   +73.0 ps
setup, shift, SS                         +814.5 ps                   +815.9 ps                   +727.0 ps
hold, func, SS / TT / FF                 +30.6 / - / +9.0 ps         +29.2 / +20.0 / +11.7 ps
hold, shift, SS / TT / FF                +17.9 / - / +5.1 ps         +12.9 / +14.1 / +6.3 ps
insertion max at SS                      332.2 ps                    333.2 ps
unscheduled skew, port spread            34.9, 13.7 ps               29.8, 11.9 ps
scheduled offsets                        -78.5 to +17.0 ps (7)       -76.7 to -42.8 ps (6)
hold buffers, share of cell area         8.62%                       7.63%
SLVT share of cells                      4.81%                       6.48%
IR drop VDD / VSS                        1.48 / 1.58%                1.43 / 1.50%                1.58 / 1.67%
power at the workload                    95.02 mW                    94.58 mW                    97.76 mW
power outside the macros                 28.74 mW                    28.30 mW                    31.45 mW
sequential, clock, combinational         14.75, 4.74, 9.26           14.14, 4.86, 9.30           15.71, 5.40, 10.33
internal, switching, leakage             17.94, 10.93, 2.15          17.59, 10.84, 2.15          19.56, 12.05, 2.15
frame aligner, all cells                 8.93 mW                     8.68 mW                     9.64 mW
slice monitors with counters             2.03 mW                     1.95 mW                     2.17 mW
hold buffers, port buffers               1.90, 2.61 mW               1.88, 1.91 mW               2.09, 2.13 mW
synthesized cells (sign-off's count)     49,416                      49,459
placed cells                             66,895                      65,906
standard-cell area                       9,446.9 um2                 9,288.5 um2
wire length                              822,413 um                  815,931 um
=======================================  ==========================  ==========================  ==========================

Where one figure stands for release 4.0, it holds at both clocks, since
hold, the tree, shares, cells, area and wire length do not depend on the
period that is timed. Hold at TT was not recorded for release 3.0 (a dash).
The offsets give the number of scheduled groups in brackets.

What each change bought and cost
--------------------------------

* The MFAS select of the FAS search as a tree of two-way selects (commit
  1717e49, proved equal to the old select by a SAT miter): release 3.0's
  worst path, -13.5 ps at 800 ps in the own session, has +83.3 ps on
  route-12, together with closing at 800 ps. Cost: none measurable; with
  all changes together the aligner's power at 1.125 GHz went from 8.93 to
  8.68 mW.
* Synthesis and every layout stage at 800 ps (route-11): every register
  path +90 ps or more at 800 ps; the CSR read rose from +17.4 to +91.1 ps
  and the history readout from +25.9 ps to above 100 ps. Cost: SLVT from
  4.81% to 6.48% of cells and 43 more synthesized cells; at 1.125 GHz
  logic power (sequential plus combinational) moved from 24.01 to 23.44 mW
  and the clock from 4.74 to 4.86 mW.
* Chain 15's scan ports on ``pclk`` in the functional mode (commit
  cc43662): the last failing endpoint of route-11 (-3.2 ps) left the
  functional mode's 355 ps budget, and the worst path became a TCM
  counter at +73.0 ps. Cost: none; the port keeps its 4 ns at the APB
  neighbor.
* The word parity group off the schedule (commit 9500fcf): nothing either
  way, since the deeper tree had given the group no delay stage; its class
  has +104.2 ps at 800 ps on the nominal tree.
* Hold repair unchanged (12 ps margin): hold buffers fell from 8.62% to
  7.63% of the cell area, and the worst hold (shift, FF) rose from +5.1 to
  +6.3 ps.

At 1.125 GHz the grade costs the current chip no power (94.58 mW against
95.02 mW) and gives it 78.8 ps more setup margin (+161.9 against +83.1 ps).
At 1.25 GHz the power outside the macros grows with the clock to 31.45 mW,
and the total stays 6.2 mW under its goal of 104 mW.

Not run, estimated or open
--------------------------

* Timing and power on macro paths rest on the typical-only macro view, so
  they are estimates. Each DRC run samples 92 of the die's 459 windows; five
  draws (the default and seeds 1 to 4) were run on the release layout, on
  route-13's GDS and again on signoff-15's, and how many distinct windows
  they covered together was not counted. LVS takes
  the macros as black boxes, and asap7 has no LVS deck.
* No ATPG was run, so no pattern set exists for release 4.0's chains;
  capture in scan test is not a timed mode.
* One mutant of sign-off's draw survives the locked testbench (29 of 30 at
  the release), release 3.0's survivor: bit 0 of the row constant of macro
  (slice 0, row 3). The extra bench ``tests/benches/history_window_tb.sv``
  catches it.
* The timing-class tables and feedback-class figures of
  ``runs/route-12.rst`` were made on the working build and not repeated on
  signoff-15's build, whose sign-off figures and own-check lines are the
  same. The read-path report was not run for release 4.0.
* Sign-off of earlier releases at their own commits now fails the lock
  check, because the lock holds the revision 3 testbench and a second limits
  file; those runs were not repeated.
