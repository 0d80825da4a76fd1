release-1.1: Bangkok-DFR 1.1 (revision 2)
===========================================

Release 1.1 is commit f0a87ea, revision 2 of the design made as an ECO on the
release 1.0 layout. Its build inputs (the frozen release 1.0 sources, the
revision 2 patch, the ECO script, the make rules and both sign-off
configurations) are those of commit 62ed15a. The commits between change only
the README, ``doc/`` and ``runs/`` (``git diff --stat 62ed15a f0a87ea``).

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 62ed15a, with an
   empty build folder and an empty HOME (run signoff-07, 84 minutes): release
   1.0 rebuilt to GDS with its own checks and sign-off, then the patch, the
   reference synthesis, the ECO stage on the release's final database (layout
   eco-01), the ECO's final, view and own-check rules and its sign-off.

   .. code-block:: text

      SIGNOFF PASS dfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS dfr_revision2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2. ``signoff run signoff/dfr_revision2.toml --release --out
   build/signoff/release-1.1`` in the same checkout, brought to f0a87ea by
   ``git pull``, on the build of run 1 (28 minutes). The record check
   compared the figures with ``runs/signoff.csv`` from run 1.

   .. code-block:: text

      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS dfr_revision2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   The report gives ``release: true`` and no check left out.

Besides these, ``make eco-check-views`` passed on the views of eco-01 (run
views-03), ``make eco-tables`` wrote ``doc/offsets_revision2.rst``, and CI
(``.ci/run``, which runs ``make ci`` with the revision 2 bench) passed on fresh
clones of 62ed15a and f0a87ea with an empty HOME (12 and 16 minutes).

Figures
-------

=============================================  ==============================
ECO: cells added, removed, resized, moved      57, 0, 0, 0
ECO: nets rerouted (script / sign-off)         106 / 122
setup at SS, functional / shift                +58.3 ps / +788.2 ps
hold, worst / functional at FF                 +2.8 ps (shift, FF) / +11.3 ps
read multiplexer, worst setup at SS (OpenSTA)  +50.0 ps (release 1.0: +70.1)
insertion max, unscheduled skew, port spread   333.1 ps, 42.0 ps, 23.1 ps
scheduled groups                               macros -64.0 to -66.6 ps, offset
                                               copies -49.9, compare control
                                               -45.1, word parity +30.0
hold buffers, SLVT, utilization                8.29%, 4.14%, 63.6%
IR drop VDD / VSS                              1.76% / 1.68%
reference cells, die area                      47,903, 43,376 um2
coverage lines / branches, mutants             99.5% / 97.4%, 30/30 and 20/20
power at the workload (estimate)               150.7 mW
=============================================  ==============================

What was not run or is only estimated
-------------------------------------

* Timing and power on macro paths rest on the typical-only macro view, so
  they are estimates.
* The DRC deck ran on 92 of the die's 459 windows (sign-off's sample). LVS
  takes the macros as black boxes, and asap7 has no LVS deck.
* The project's own equivalence target ends INCONCLUSIVE on the ECO netlist.
  Sign-off's equiv and rtl checks, which prove it against the reference
  netlist and the patched RTL, pass.
* The testbench at ``TCM_LEVELS`` 0 and 1 and the bench in the simulator
  (``make bench-tcm``) run on the release 1.0 sources only.
* Scan capture is not a timed mode, and no fault simulation or ATPG was run.
  The view check compares each Liberty arc at one table point.
