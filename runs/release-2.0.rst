release-2.0: Bangkok-DFR 2.0 (revision 2 with spare cells)
==========================================================

Release 2.0 is commit 23ba4a7: revision 2 built from its RTL on the release
1.0 outline and pins, with 950 spare cells for metal-only fixes. Its build
inputs (RTL, constraints, synthesis, flow scripts and settings, make rules and
the sign-off configuration) are those of commit 8db8f31. The commits between
change only the README, ``.ci/run``, ``doc/`` and ``runs/`` (``git diff --stat
8db8f31 23ba4a7``), and the tag release-2.0 points at 23ba4a7.

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 8db8f31, with an
   empty build folder and an empty HOME (run signoff-08, 57 minutes): revision
   2 synthesized and built to GDS and the views (layout route-09), the own
   checks, release 1.0's layout rebuilt from its commit for the frozen check,
   and the full sign-off.

   .. code-block:: text

      SIGNOFF PASS dfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2. ``signoff run signoff/dfr.toml --release --out build/signoff/release`` in
   the same checkout, brought to 23ba4a7 by ``git pull``, on the build of run 1
   (28 minutes). The record check compared the figures with
   ``runs/signoff.csv`` from run 1.

   .. code-block:: text

      PASS  frozen       3 of 3 items passed
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS dfr: 30 passed; not applicable: antenna, rebuilt, levels, faults

   The report gives ``release: true`` and no check left out.

Besides these, on the same layout in the working build: ``make check-views``
passed (run views-04) and ``make check-views-bad`` failed on each broken copy,
``make check-spares-bad`` failed on the copy with a region of spares removed,
the project's own equivalence target proved the routed netlist equal to the
RTL, and ``make tables``, ``make read-path`` and ``make pictures`` wrote the
committed tables and pictures. CI (``.ci/run``) passed on a fresh clone of
0b5f9da with an empty HOME in 15 minutes.

Figures
-------

=============================================  ==============================
outline, pins, pin order                       equal to release 1.0 (frozen)
setup at SS, functional / shift                +87.7 ps / +788.1 ps
hold, worst / functional at FF                 +9.1 ps (shift, FF) / +11.7 ps
read multiplexer, worst setup at SS (OpenSTA)  +94.7 ps (1.0: +70.1, 1.1: +50.0)
insertion max, unscheduled skew, port spread   327.7 ps, 36.1 ps, 22.7 ps
scheduled groups                               macros -65.3 to -83.4 ps, offset
                                               copies -45.1, compare control
                                               -44.7, word parity +27.4
hold buffers, SLVT, utilization                8.19%, 3.26%, 63.9%
IR drop VDD / VSS                              1.57% / 1.67%
synthesized cells, die area                    47,903, 43,376 um2
spare cells                                    950 in 50 clusters: 200 AO21,
                                               200 NOR2, 100 each of AO22,
                                               NAND2, INV, BUFx2, 50 SDFHx1,
                                               100 TIELOx1
spare distance, each kind / sample reach       19.3 um / 52.6 um at most
coverage lines / branches, mutants             99.5% / 97.4%, 30/30 and 20/20
power at the workload (estimate)               150.7 mW
=============================================  ==============================

What was not run or is only estimated
-------------------------------------

* Timing and power on macro paths rest on the typical-only macro view, so
  they are estimates.
* The DRC deck ran on 92 of the die's 459 windows (sign-off's sample). LVS
  takes the macros as black boxes, and asap7 has no LVS deck.
* No metal-only fix has been made on the spares yet, so the clock edits and
  reroutes that the plan gives for one are worked on paper.
* Scan capture is not a timed mode, and no fault simulation or ATPG was run.
  The view check compares each Liberty arc at one table point.
