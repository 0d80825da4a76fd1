signoff-08: release 2.0 from a clean checkout, with --record
=============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 8db8f31 with
an empty build folder and an empty HOME. One make call synthesized revision 2,
rebuilt every stage to GDS and the views (layout route-09, equal byte for byte
to the working build), ran the own checks, built release 1.0's layout from its
commit for the frozen check, and ran the full sign-off of ``signoff/dfr.toml``.
It took 57 minutes, beside a CI run for part of it. The run wrote
``runs/signoff.csv`` with the figures below.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 292 s
   PASS  ir           2 of 2 items passed, 1341 s
           drop/VDD 1.5731 % (at most 3), 11 mV at macro_clock_s07537 (41.85, 180.63)
           drop/VSS 1.6737 % (at most 3), 11.7 mV at hold16726 (9.423, 107.46)
   PASS  drc          3 of 3 items passed, 1486 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1533 s
           all 30 of 30 caught (2 others proved equivalent), control 20 of 20
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's netlist checks (structure, equiv, rtl, crossings) passed with the
950 spare cells in the netlist and named none of them, so the configuration
lists no spare under ``[[allow]]``. The own checks passed on the same layout:
clock report, cell shares, the four-state reset check, the scan shift
simulation of all 16 chains and the spare-cell check.

=====================================  ==============  ==============
figure                                 signoff-06      signoff-08
=====================================  ==============  ==============
layout                                 route-06 (1.0)  route-09 (2.0)
setup, func, SS (ps)                   +81.9           +87.7
setup, shift, SS (ps)                  +788.2          +788.1
hold, func, SS / FF (ps)               +33.2 / +11.4   +41.8 / +11.7
hold, shift, SS / FF (ps)              +14.2 / +2.5    +10.6 / +9.1
IR drop VDD / VSS                      1.76% / 1.68%   1.57% / 1.67%
power at the workload (mW, estimate)   150.7           150.7
cell area (um2)                        9,207.8         9,256.5
wire length (um)                       834,334         826,047
synthesized cells                      47,929          47,903
coverage, lines / branches             99.5% / 97.4%   99.5% / 97.4%
mutants, all / control                 30/30, 20/20    30/30, 20/20
bench runs                             11              12
frozen: outline, pins, pin order       not applicable  equal to 1.0
=====================================  ==============  ==============

The antenna check is not applicable on this kit, and no view, block or fault
is listed for the rebuilt, levels and faults checks.
