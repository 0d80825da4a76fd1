signoff-05: full sign-off of route-05 from a clean checkout
============================================================

``make signoff`` in a fresh clone of commit 418f4cf with an empty build
folder: synthesis, every layout stage to GDS and the views, the project's own
checks, and the full sign-off under the limits of RTL freeze (50,000 cells
planned, die area at most 43,400 um2). The layout is route-05, byte for byte.
The whole run took 46 minutes, 34 of them in sign-off.

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, grid 7/7, design 14/14, structure 7/7,
         macros 7/7, bench 15/15, crossings 8/8, lvs 7/7, coverage 3/3, electrical 13/13,
         parasitics 3/3, corners 11/11, slack 36/36, equiv 6/6, routing 6/6, power 4/4,
         rtl 6/6, ir 2/2, drc 3/3, mutants 2/2, gatesim 20/20, exceptions, clocks,
         constrained, sdc, goals, record 17/17
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
   SIGNOFF PASS dfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure                                 signoff-04      signoff-05
=====================================  ==============  ==============
layout                                 route-04        route-05
setup, func, SS (ps)                   +97.7           +101.1
hold, func, FF (ps)                    ..              +11.4
hold, worst (ps)                       +7.2 (shift)    +6.1 (shift, FF)
IR drop VDD / VSS                      1.55% / 1.74%   1.52% / 1.72%
power at the workload (mW)             150.7           150.6
synthesized cells                      47,929          47,929
die area (goal 43,400 um2)             43,376          43,376
coverage, lines / branches             99.5% / 97.1%   99.5% / 97.1%
mutants, all / control                 28/30, 19/20    28/30, 19/20
=====================================  ==============  ==============

The worst setup path is now the aligner's 32-bit FAS error counter feeding
back on itself, which no offset moves. The notes the run printed still stand:
paths through the macros and their power rest on a typical-only view
(estimates), the DRC deck ran on 92 of the die's 459 windows and judged no
marker (72,433 markers lie in 13 rules that stock blocks break too), and three
mutants survive within the bars: the byte rotator's fine offset reset, the
scan_clk leg of the APB clock mux and apb_prdata outside an access.

The own checks on the same layout passed: insertion 330.9 ps, unscheduled
skew 40.2 ps, port registers within 23.0 ps of the mean, every scheduled group
within 120 ps (macros -64.4 to -76.6 ps, offset copies -49.6, compare control
-39.8, BIP-8 word parity +31.0), hold buffers 8.16% of cell area, SLVT 4.02% of
cells, utilization 63.4% of the band's rows, all 12,142 scan flops on the
sixteen chains with the shift simulation passing, and the four-state reset
check.
