release-1.0: Bangkok-DFR 1.0
============================

Release 1.0 is commit c8b9c61. Its build inputs (RTL, testbench, constraints,
synthesis, flow, scripts and the sign-off configuration) are those of commit
2dd2fbc. The commits between change only the README, ``doc/`` and ``runs/``
(``git diff --stat 2dd2fbc c8b9c61``).

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2dd2fbc, with an
   empty build folder and an empty HOME (run signoff-06, 45 minutes): every
   stage from synthesis to GDS and the views, the own checks and the full
   sign-off. The layout is route-06.

   .. code-block:: text

      SIGNOFF PASS dfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. ``signoff run signoff/dfr.toml --release`` in the same checkout, brought to
   c8b9c61 by ``git pull``, on the build of run 1 (27 minutes). The record
   check compared the figures with ``runs/signoff.csv`` from run 1.

   .. code-block:: text

      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS dfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The report gives ``release: true`` and no check left out.

Besides these, ``make check-views`` passed on the views of run 1 (run views-02),
``make tables`` wrote ``doc/offsets.rst`` and ``doc/pins.rst`` and the port
timing of the integration notes from the same layout, and CI (``.ci/run``,
which runs ``make ci``) passed on a fresh clone of c8b9c61 with an empty HOME
in 21 minutes, beside the release run.

Figures
-------

=============================================  ===============================
setup at SS, functional / shift                +81.9 ps / +788.2 ps
hold, worst / functional at FF                 +2.5 ps (shift, FF) / +11.4 ps
insertion max, unscheduled skew, port spread   333.0 ps, 42.0 ps, 23.1 ps
scheduled groups                               macros -64.0 to -66.6 ps, offset
                                               copies -49.9, compare control
                                               -45.1, word parity +30.0
hold buffers, SLVT, utilization                8.30%, 4.13%, 63.5%
IR drop VDD / VSS                              1.76% / 1.68%
synthesized cells, die area                    47,929, 43,376 um2
coverage lines / branches, mutants             99.5% / 97.4%, 30/30 and 20/20
power at the workload (estimate)               150.7 mW
=============================================  ===============================

What was not run or is only estimated
-------------------------------------

* Timing and power on macro paths rest on the typical-only macro view, so
  they are estimates.
* The DRC deck ran on 92 of the die's 459 windows (sign-off's sample) and
  judged no marker; 71,784 markers lie in 13 rules that stock blocks break
  too.
* LVS takes the macros as black boxes, and asap7 has no LVS deck: sign-off
  traced the GDS's metal and vias to the cells' pins.
* Scan capture is not a timed mode, and no fault simulation or ATPG was run.
* The view check compares each Liberty arc at one table point and leaves out
  LEF obstructions, antenna data and the Liberty's clock tree, pulse-width and
  period arcs. The three SPEF files are one extraction, because the kit has
  one set of rules.
* The testbench at ``TCM_LEVELS`` 0 and 1 runs in CI on the RTL in the
  simulator only, not in Verilator and not on netlists.
