signoff-19: release 6.0's layouts with the monitor mends, from a fresh clone
===========================================================================

A fresh clone of the repository, with an empty build folder and an empty
HOME, ran ``make layouts`` at 9cc155a and again at 01f7d5a, after the clock
tree step for late gated branches (``runs/route-15.rst``): synthesis, every
layout stage of release 4.0's block and of the derivative, the views, release
1.0's layout for the frozen check and the own checks. The final DEFs of both
products are byte-equal to the working build's (SHA-256 44cafea9... and
c827698b...). The clone then moved to c3d9037, whose changes (benches,
faults, documents) are inputs of no layout stage, and no stage ran again.

signoff-18
----------

The first sign-off runs on these layouts, at 01f7d5a with ``--record``, two
at a time with ``-j 6``, passed every check but one:

::

  ERROR faults       12 of 15 items passed, 554 s
        error dm_stop_on_level: the command prints 'FAILED' without the fault too
  SIGNOFF FAIL dfr_1g25 (not signed off): 29 passed; failed: faults
  SIGNOFF FAIL dfr_m8_1g25 (not signed off): 29 passed; failed: faults

The three new faults expected the word FAILED, which ``make monitor-rules``
also prints when it echoes its recipe. They now expect the bench's own error
lines (commit 5a23ac4). The 1.125 GHz run was stopped, and the records of
these runs were not kept. Their mutant draw left two survivors in the
mended modules, which two new runs of the monitor rules bench catch
(``runs/monitor-01.rst``, commit 8dd62bd).

Results
-------

The three runs of signoff-19 were started by hand in the clone at c3d9037
with ``--record`` and their own ``--out``, two at a time with ``-j 6``. The
1.125 GHz run, started when the first pair ended, was killed by the kernel
for lack of memory after its crossings check, with the derivative's release
run and the view check beside it. It was started again at 6475284, which
adds only the first two runs' records.

::

  SIGNOFF PASS dfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: synth_cells=49489 cell_area_um2=9350.6 wire_length_um=8.1117e+05 power_mw=97.915
           period_ns=0.8 setup_slack_ns=0.062269 hold_slack_ns=0.00779 timed_endpoints=81690 exceptions=19
  SIGNOFF PASS dfr_m8_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: synth_cells=50753 cell_area_um2=9686.3 wire_length_um=8.6537e+05 power_mw=97.633
           period_ns=0.8 setup_slack_ns=0.047569 hold_slack_ns=0.005024 timed_endpoints=81474 exceptions=19
  SIGNOFF PASS dfr: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: power_mw=94.72 period_ns=0.88889 setup_slack_ns=0.15116 hold_slack_ns=0.00779
  goals: logic_power_to_release_2_1 0.78484 (at most 0.9)

.. list-table:: Against release 6.0's first sign-off (signoff-17, before the mends)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - 4.0's block, signoff-17
     - signoff-19
     - Derivative, signoff-17
     - signoff-19
   * - Setup at SS, func
     - +73.0 ps
     - +62.3 ps
     - +39.0 ps
     - +47.6 ps
   * - Hold, worst (shift FF)
     - +6.3 ps
     - +7.8 ps
     - +4.3 ps
     - +5.0 ps
   * - Hold, func FF
     - +11.8 ps
     - +10.4 ps
     - +12.3 ps
     - +11.2 ps
   * - Power at the workload
     - 97.76 mW
     - 97.92 mW
     - 96.84 mW
     - 97.63 mW
   * - Synthesized cells
     - 49,459
     - 49,489
     - 51,332
     - 50,753
   * - Cell area
     - 9,295.9 um2
     - 9,350.6 um2
     - 9,495.2 um2
     - 9,686.3 um2
   * - Wire length
     - 816,057 um
     - 811,166 um
     - 892,100 um
     - 865,370 um
   * - IR drop, VDD and VSS
     - 1.58%, 1.67%
     - 1.64%, 1.77%
     - 1.60%, 1.78%
     - 1.71%, 1.93%
   * - Insertion, skew (own check)
     - 333.2, 29.8 ps
     - 337.6, 35.3 ps
     - 327.3, 30.7 ps
     - 339.6, 28.9 ps
   * - Hold buffers, SLVT (own check)
     - 7.70%, 6.47%
     - 7.94%, 4.15%
     - 7.27%, 2.75%
     - 9.64%, 3.10%

Coverage is 99.5% of lines and 97.5% of branches in release 4.0's block and
99.6% and 97.6% in the derivative. Mutants: 30 of 30 and 20 of 20 with the
extra benches in both; by the locked testbench alone 27 of 30 in release
4.0's block (release 3.0's row-constant survivor and the two caught by the
monitor rules bench) and 28 of 30 in the derivative. The faults check passed
15 of 15 and 16 of 16 with the three faults of the monitor rules. The
derivative's synthesis came out 579 cells smaller with 52 registers more;
its netlist was not compared unit by unit with signoff-17's.

The capture classes on sign-off's corner parasitics of signoff-18, which
timed the same layouts (``make capture-classes CAPTURE_SPEF_DIR=...``, on the
working build's byte-equal layouts), passed in
both products: no hold end below 0, and the worst ends between the trees
hold 24.3 ps (release 4.0's block, ``access_wdata[28]`` from the APB
bridge) and 23.8 ps (derivative, the ready synchronizer's first stage) at
FF, above the check's 20 ps and under the capture step's 25 ps, which the
step reaches on the flow's own extraction. The core tree's mean behind the
scan muxes minus the ``pclk`` tree's is -10.2, -2.9 and +3.6 ps at SS, TT and
FF in release 4.0's block, and +18.5, +14.0 and +15.8 ps in the derivative.

The view check (run views-11, ``make check-views`` and ``make
m8-check-views`` in the clone) gave VIEWS PASS on both products' views: LEF
2341 pins, Liberty arcs within 5.0 ps at SS, TT and FF, and every SDC clean
(func, shift and capture at both grades for release 4.0's block, at 800 ps
for the derivative).

Release run of the derivative (run release-6.0, ``signoff run
signoff/dfr_m8_1g25.toml --release`` in the clone at 6475284, which holds its
records): SIGNOFF PASS, 31 checks passed, the record check 17 of 17, nothing
left unrun.

Release runs of release 4.0's block in the same clone at 3768c2d, which
adds only the 1.125 GHz records: SIGNOFF PASS under ``signoff/dfr_1g25.toml``
and ``signoff/dfr.toml``, 31 checks each, nothing left unrun.

Not run here: sign-off's DRC with four more seeds on the new GDS, and the power breakdown
by unit.
