signoff-07: release 1.0 and revision 2 from a clean checkout, with --record
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 62ed15a with
an empty build folder and an empty HOME. One make call rebuilt every stage of
release 1.0 from synthesis to GDS and the views, ran the own checks and the
full sign-off of ``signoff/dfr.toml``, then applied the revision 2 patch,
synthesized its reference, ran the ECO stage on the release's final database
(layout eco-01 again), its final, view and own-check rules, and the full
sign-off of ``signoff/dfr_revision2.toml``. It took 84 minutes in all, beside a
CI run at first. The run wrote ``runs/signoff.csv`` for both
configurations, and the file came out equal to the committed one.

.. code-block:: text

   SIGNOFF PASS dfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfr_revision2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of the release 1.0 sign-off equals signoff-06, and every figure
of the layout equals route-06, since the flow repeats exactly at a fixed
thread count. The ECO stage gave the same 57 cells and 106 routed nets as
eco-01, and its layout, own checks and sign-off figures equal those of eco-01
and signoff-eco-01. The bench of the revision 2 sign-off now holds the
review's two checks (design review V2 and V3).

=====================================  ==============  ==============
figure                                 dfr (1.0)       dfr_revision2
=====================================  ==============  ==============
layout                                 route-06        eco-01
setup, func, SS (ps)                   +81.9           +58.3
setup, shift, SS (ps)                  +788.2          +788.2
hold, func, FF (ps)                    +11.4           +11.3
hold, worst (ps)                       +2.5 (shift)    +2.8 (shift)
IR drop VDD / VSS                      1.76% / 1.68%   1.76% / 1.68%
power at the workload (mW)             150.7           150.7
synthesized cells                      47,929          47,903
coverage, lines / branches             99.5% / 97.4%   99.5% / 97.4%
mutants, all / control                 30/30, 20/20    30/30, 20/20
bench runs                             11              12
frozen: added, removed, resized,       not applicable  57, 0, 0, 0, 122
moved, nets rerouted
=====================================  ==============  ==============

The own checks passed on both layouts: on eco-01, insertion 333.1 ps,
unscheduled skew 42.0 ps, port registers within 23.1 ps of the mean, every
scheduled group within 120 ps, hold buffers 8.29% of cell area, SLVT 4.14%
of cells, utilization 63.6%, all 12,146 scan flops on the sixteen chains with
the shift simulation passing, and the four-state reset check on the patched
RTL. The notes of both sign-off runs stand: paths through the macros and their
power rest on a typical-only view (estimates), the DRC deck ran on 92 of the
die's 459 windows, and LVS takes the macros as black boxes.
