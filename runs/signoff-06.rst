signoff-06: full sign-off of route-06 from a clean checkout, with --record
===========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 2dd2fbc with an
empty build folder: synthesis, every layout stage to GDS and the views, the
project's own checks and the full sign-off. The layout is route-06, with the
three register groups and the review's fixes. It took 45 minutes, while the
view check and the tables ran beside it. The run wrote ``runs/signoff.csv``,
which is committed.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, macros, crossings, coverage,
         equiv, bench 16/16, lvs, parasitics, electrical, corners, slack 36/36,
         routing, power, ir, rtl, drc, mutants, gatesim 22/22, exceptions, clocks,
         constrained, sdc, goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults,
         record (figures written, not compared)
   SIGNOFF PASS dfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 signoff-05      signoff-06
=====================================  ==============  ==============
layout                                 route-05        route-06
setup, func, SS (ps)                   +101.1          +81.9
setup, shift, SS (ps)                  +787.1          +788.2
hold, func, FF (ps)                    +11.4           +11.4
hold, worst (ps)                       +6.1 (shift)    +2.5 (shift, FF)
IR drop VDD / VSS                      1.52% / 1.72%   1.76% / 1.68%
power at the workload (mW)             150.6           150.7
synthesized cells                      47,929          47,929
coverage, lines / branches             99.5% / 97.1%   99.5% / 97.4%
mutants, all / control                 28/30, 19/20    30/30, 20/20
bench runs                             10              11
=====================================  ==============  ==============

The worst functional setup path is now the CSR read multiplexer
(``access_word`` to ``rsp_rdata``), which belongs to no feedback class. The worst
hold is a shift-mode path from ``scan_in[0]`` at FF, 2.5 ps above zero. The
three mutants that survived signoff-05 are caught (the new ``scan`` run and
the checks of ``pl_data`` and ``apb_prdata`` in every cycle), and the branch
coverage rose with the scan run. The notes the run printed still stand:
paths through the macros and their power rest on a typical-only view
(estimates), and the DRC deck ran on 92 of the die's 459 windows and judged no
marker (71,784 markers lie in 13 rules that stock blocks break too).

The own checks on the same layout passed: insertion 333.0 ps, unscheduled
skew 42.0 ps, port registers within 23.1 ps of the mean, every scheduled group
within 120 ps (macros -64.0 to -66.6 ps, offset copies -49.9, compare control
-45.1, BIP-8 word parity +30.0), hold buffers 8.30% of cell area, SLVT 4.13% of
cells, utilization 63.5% of the band's rows, all 12,142 scan flops on the
sixteen chains with the shift simulation passing, and the four-state reset
check.
