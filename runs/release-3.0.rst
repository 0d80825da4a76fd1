release-3.0: revision 3 with gated macro and counter clocks
===========================================================

Release 3.0 is commit be0df19. It is revision 3 (``CONTROL.force_bdi`` and
``ID`` ``0x0DF4_0203``) built from its RTL, with a clock gate in front of each
history macro that opens only in the macro's access cycles, one gate for each
slice monitor's fifteen counters, and gates on the history change maps and
the CSR aligner counters (specification, section Power). It keeps release
1.0's outline, pins and pin order and release 2.0's spare-cell plan (950
spares in 50 clusters).

Runs and verdicts
-----------------

* power-01 (``runs/power-01.rst``): release 2.1 rebuilt from 05f0acf and its
  power checked alone, 150.73 mW (36.24 mW outside the macros), the base of
  the plan and of the second power goal.
* signoff-11 (``runs/signoff-11.rst``): ``make signoff
  SIGNOFF_ARGS=--record`` on the working build of 7590901, SIGNOFF PASS
  (30 checks), layout route-10 (``runs/route-10.rst``).
* signoff-12: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  be0df19 with an empty build folder and HOME, 47 minutes on 15 cores.
  SIGNOFF PASS (30 checks, the lock check among them). The final DEF and
  netlist came out byte for byte equal to route-10's, and the recorded
  figures equal to signoff-11's, so ``runs/signoff.csv`` did not change.
* release-3.0: ``signoff run signoff/dfr.toml --release`` on the build of
  signoff-12. Release mode was on,
  nothing was left unrun (``not_run`` empty), and the record check found all
  18 figures as recorded. An excerpt of its output (12 of the 34 check lines,
  the figures line shortened):

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 0 s
     PASS  frozen       3 of 3 items passed, 116 s
     PASS  equiv        6 of 6 items passed, 151 s
     PASS  slack        36 of 36 items passed, 166 s
     PASS  bench        17 of 17 items passed, 433 s
     PASS  power        4 of 4 items passed, 599 s
     PASS  ir           2 of 2 items passed, 712 s
     PASS  drc          3 of 3 items passed, 779 s
     PASS  gatesim      24 of 24 items passed, 894 s
     PASS  mutants      2 of 2 items passed, 927 s
             note: survivor 30 (all): rtl/oh_history.sv:125: bit 0 of a constant inverted in 'tag_row == ROW', in the logic of u_history.g_port[3].rmw_read (Yosys's $eq, pin B, bit 0 of 2)
     PASS  goals        4 of 4 items passed, 0 s
     PASS  faults       11 of 11 items passed, 329 s
     PASS  record       18 of 18 items passed, 0 s
     figures: synth_cells=49416 cell_area_um2=9446.9 wire_length_um=8.2241e+05 power_mw=95.018
              setup_slack_ns=0.083123 hold_slack_ns=0.00513 timed_endpoints=53691
     SIGNOFF PASS dfr: 31 passed; not applicable: antenna, rebuilt, levels
* views-06: ``make check-views`` on route-10 (LEF 2,341 pins exact, Liberty
  within 3.5, 2.6 and 2.3 ps of OpenSTA at SS, TT and FF, both mode SDCs
  clean: VIEWS PASS).
* CI (``.ci/run``, ``make ci``, now with the gate activity check) passed on a
  fresh clone of be0df19 with an empty HOME in 15 minutes, beside the
  sign-off run, and on a fresh clone of 3825e54 (with the extra bench) in 9
  minutes.

What each change saved
----------------------

Against release 2.1 at the workload (mW, sign-off's power check; the
macros' figures are estimates):

==============================================  ========  ========  ========
change                                          2.1       3.0       saved
==============================================  ========  ========  ========
macro clock gates (macros' own power)           50.49     2.28      48.21
counter gates (the 4,080 counter flops)         5.55      0.06      5.49
clock tree (buffers, inverters, gates)          6.96      4.73      2.23
change-map gate (history flops)                 0.66      0.34      0.31
aligner counter gate (CSR flops)                0.76      0.53      0.24
12 ps hold margin (hold buffers)                2.11      1.90      0.21
frame aligner (same RTL, 1,378 more cells)      7.98      8.93      -0.95
everything else                                 12.22     12.25     -0.03
total                                           150.73    95.02     55.71
==============================================  ========  ========  ========

The 64 mW that sign-off adds to the macros for the IR analysis stand in both
totals. The clock tree fell because the gated counter branches and the
macro pins stop, and despite the tree being about 10 ps deeper.

Not run, estimated or open
--------------------------

* Timing and power on macro paths rest on the typical-only macro view, so
  they are estimates. The DRC deck ran on 92 of the die's 459 windows. LVS
  takes the macros as black boxes, and asap7 has no LVS deck.
* No ATPG was run, so no pattern set exists for release 3.0's chains.
* One mutant of sign-off's draw survives the locked testbench (29 of 30 at a
  release). The extra bench ``history_window_tb``, committed after this
  release (commit 05e13d0), catches it.
* The word parity group reaches 17.0 ps of its planned 30 ps late offset.
* Sign-off of earlier releases at their own commits now fails the lock
  check, because the locked testbench is revision 3's.
