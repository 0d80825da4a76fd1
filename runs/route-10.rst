route-10: the release 3.0 layout
================================

route-10 is revision 3 built from the RTL with the macro and counter clock
gates (specification, section Power), on the release 1.0 floorplan and
outline, with the fixes of cts-04: ICGx4 SLVT for the twenty new gates, 12 ps
of hold in hand, and fifty spare clusters whatever the placement. Synthesis
gave 49,416 cells by sign-off's count (47,950 for revision 3 before the
gates). ``make signoff SIGNOFF_ARGS=--record`` on the working build of commit
7590901 ran every stage, the own checks and the full sign-off (run
signoff-11), which ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 196 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  power        4 of 4 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 445 s
   SIGNOFF PASS dfr: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals, from report.json: ``power_mw`` 95.02 (at most 100),
``logic_power_to_release_2_1`` 0.793 (at most 0.90, so 20.7% below release
2.1), ``bench_words_per_cycle`` 1 and ``die_area_um2`` 43,376 (at most 43,400).

Clock tree
----------

Every macro slice reached its target from the tree's first level or the
mux output (``macro_clock.rpt``, on global routes: -70.2 to -77.4 ps). The
clock report on the routed layout with its extraction:

.. code-block:: text

   PASS insertion max 332.2 ps, limit 350 (every sink, macro clock pins included)
   PASS skew 34.9 ps over 12012 unscheduled registers, limit 80
   PASS port registers 2237, farthest -13.7 ps from the mean arrival 283.8 ps, limit 30
   PASS bip_word: 32 pins at 323.2 ps, offset +17.0 ps against the nominal 306.2 ps, limit +-120
   PASS compare_control: 11 pins at 264.4 ps, offset -41.9 ps against the nominal 306.2 ps, limit +-120
   PASS macro_s0: 4 pins at 243.1 ps, offset -63.1 ps against the nominal 306.2 ps, limit +-120
   PASS macro_s3: 4 pins at 227.7 ps, offset -78.5 ps against the nominal 306.2 ps, limit +-120
   PASS offset_copies: 51 pins at 255.5 ps, offset -50.7 ps against the nominal 306.2 ps, limit +-120

The macro gates' clock pins are 121.3 to 138.8 ps ahead of the nominal tree,
and sign-off's gating check on their enables passed with the rest of the
slack check. Four of the word parity clusters got no delay stage, because a
stage would have put a sink past 350 ps on global routes, so the group sits
17.0 ps late instead of 30 ps.

Other own checks
----------------

* Cell shares: hold buffers 8.62% (10,298 buffers, 814.6 of 9,446.9 um2),
  SLVT 4.81% of cells, utilization 65.2%.
* Scan shift simulation: all 16 chains shift, 12,151 of 12,151 scan flops on
  a chain (chains of 803 and 804 flops and the APB chain of 95), 868 cycles.
* Spare check: 950 spares, every kind within 19.2 um of every register, the
  revision 2 sample within 54.9 um (planned 30 and 60 um).
* Four-state reset check (``make xcheck``): XCHECK PASS.
* Gate activity (``make gate-activity``, RTL): each macro gate open only in
  its 22 to 24 access cycles of 12,392, the counter gates 0.51%, the change
  map gate 0.37% and the aligner counter gate 0.04% of the cycles.
* Own equivalence of the routed netlist with the RTL (``make equiv-layout``):
  EQUIVALENT (exit 0).
* Hand-off views (run views-06, ``make check-views``): LEF 2,341 pins exact,
  Liberty arcs within 3.5 ps (SS), 2.6 ps (TT) and 2.3 ps (FF) of OpenSTA on
  the routed netlist and SPEF, both mode SDCs read clean: VIEWS PASS.

Power
-----

``scripts/power_breakdown.py --macro-mw 4`` on sign-off's
``power/instances.tsv``, against run power-01 (release 2.1):

=================================  ===========  ===========
mW                                 2.1          3.0
=================================  ===========  ===========
total                              150.73       95.02
macros (64.00 of them added)       114.49       66.28
flops, slice counters (4,080)      5.55         0.06
flops, frame aligner               5.88         6.23
flops, all others                  8.69         8.46
clock buffers and inverters        6.94         4.69
clock gates                        0.03         0.04
hold buffers                       2.11         1.90
port buffers                       2.63         2.61
other logic                        4.43         4.75
=================================  ===========  ===========

By sign-off's components: sequential 20.12 to 14.75, clock 6.97 to 4.74,
combinational 9.16 to 9.26, internal 72.08 to 17.94, switching 12.55 to
10.93, leakage 2.11 to 2.15. The history's own flops fell from 0.66 to 0.34
mW with the change-map gate, and the CSRs' from 0.76 to 0.53 mW with the
aligner counter gate. The frame aligner rose by 0.95 mW: its RTL is
unchanged, but synthesis gave it 1,378 more cells (11,624 against 10,246)
and its flops moved to other leaves of the tree.

Before and after
----------------

===================================  ================  ================  ================
figure                               route-09 (2.0)    eco-02 (2.1)      route-10 (3.0)
===================================  ================  ================  ================
power at the workload                150.72 mW         150.73 mW         95.02 mW
power outside the macros             not split         36.24 mW          28.74 mW
setup, func, SS                      +87.7 ps          +44.1 ps          +83.1 ps
setup, shift, SS                     +788.1 ps         +788.1 ps         +814.5 ps
hold, func, SS / FF                  +41.8 / +11.7 ps  +41.8 / +11.7 ps  +30.6 / +9.0 ps
hold, shift, SS / FF                 +10.6 / +9.1 ps   +10.6 / +9.1 ps   +17.9 / +5.1 ps
insertion max at SS                  327.7 ps          327.8 ps          332.2 ps
unscheduled skew, port spread        36.1, 22.7 ps     36.2, 22.8 ps     34.9, 13.7 ps
macro offsets                        -65.3 to -83.5    -65.3 to -83.5    -63.1 to -78.5
hold buffers, share of cell area     8.19%             8.19%             8.62%
SLVT share of cells                  3.26%             3.26%             4.81%
IR drop VDD / VSS                    1.57 / 1.67%      1.57 / 1.67%      1.48 / 1.58%
synthesized cells                    47,903            47,950            49,416
standard-cell area                   9,256.5 um2       9,256.5 um2       9,446.9 um2
wire length                          826,047 um        827,326 um        822,413 um
===================================  ================  ================  ================

The worst functional setup path is now in the aligner (``window_older[293]``
to ``group_mfas[35]``, +83.1 ps); release 2.1's CSR read path through the
ECO's spare AO21 is gone with the ECO. Against release 2.0 the layout gives
away 4.6 ps of setup, 2.7 ps of functional hold at FF and 4.0 ps of shift
hold at FF, the last two from the smaller hold margin. The worst shift hold
(+5.1 ps at FF) is on ``rx_data[392]`` into its port register.

What failed or was not run
--------------------------

Sign-off's mutant check passed with 29 of 30 (and 20 of 20 in control): one
mutant survives, bit 0 of the constant in ``tag_row == ROW`` for macro
(slice 0, row 3), which then reads at row 2's overhead word instead of row
3's. With the macro's clock gated, the word read at row 2 stays on the
macro's output until the row 3 compare, at the same MFAS, so the compare
still sees the right old word; only a history readout of that macro between
the two overhead words would show it. The locked testbench makes no such
readout. The project's extra bench ``tests/benches/history_window_tb.sv``,
written afterwards from the specification, makes twelve readouts of the row 3
macros between the row 2 and row 3 overhead words, with row 3 overhead that
follows the MFAS, and then checks the change maps, the change interrupt and
the words read. On this RTL it passes (also from random register starts);
with the mutant it fails on macro 3's change map. ``signoff run --only
design,bench,mutants`` with it passed, and mutant 30 is caught by
``history_window_tb`` (30 of 30; 29 of 30 by the locked bench alone, which
is what binds at a release). Its gatesim and coverage checks passed too. The
DRC deck ran on 92 of the 459 windows. ATPG was not run.
