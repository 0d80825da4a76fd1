route-12: the release 4.0 layout, one layout for 1.25 and 1.125 GHz
====================================================================

route-12 is route-11 with chain 15's scan ports timed on ``pclk`` in the
functional mode (commit cc43662). Everything else is route-11's: the MFAS
select tree, synthesis (49,459 cells by sign-off's count) and every layout
stage at 800 ps, release 1.0's floorplan and outline, 950 spares, the macro
and counter clock gates of release 3.0. The layout built after the word
parity group left the schedule (commit 9500fcf, run route-13) has a DEF byte
for byte equal to route-12's, because the tree had given that group no delay
stage, so route-12 is the layout of both.

Sign-off on the working build
-----------------------------

``signoff run signoff/dfr_1g25.toml`` on route-12 passed every check but
five. The RTL match was stopped by the machine running out of memory while
the own checks ran beside it, the power and IR checks refused the workload,
which the bench then ran at 888.9 ps (fixed in commit b51b824), and goals
and record followed from those. ``--only power,ir,goals`` with the fixed
configuration then gave::

  PASS  power        4 of 4 items passed, 380 s
  figures: power_mw=97.758

with an IR drop of 1.58% on ``VDD`` and 1.67% on ``VSS``. ``signoff run
signoff/dfr.toml`` on the route-13 build (the same DEF) passed all 30 checks
that apply, the RTL match included, and failed only the record, whose figures
were still release 3.0's::

  PASS  rtl          6 of 6 items passed, 826 s
  PASS  faults       11 of 11 items passed, 344 s
  FAIL  record       16 of 18 items passed, 0 s
          fail setup_slack_ns: 0.16188, recorded as 0.083123 (within 0.0178)
  figures: ... power_mw=94.581 period_ns=0.88889 setup_slack_ns=0.16188 hold_slack_ns=0.006285 ...

The mutant check passed with 29 of 30 mutants caught by the locked
testbench and 20 of 20 in control logic. The survivor is release 3.0's,
bit 0 of the row constant in ``tag_row == ROW`` for macro (slice 0, row 3),
and the project's extra bench ``tests/benches/history_window_tb.sv`` catches
it (30 of 30 with both benches).

Timing at both periods
----------------------

The worst setup path at 800 ps is a TCM counter's increment into its count
(+73.0 ps in sign-off), and at 888.9 ps the same path has +161.9 ps. The own
session at 800 ps (``scripts/setup_endpoints.tcl``) finds 66 endpoints within
100 ps and none below +66 ps::

  unit               path         count    worst   depth  cell ps  wire ps
  u_slice_monitor    reg->reg        29     66.3  16-21     595.3      3.8
  u_frame_aligner    reg->reg        16     83.3  10-14     469.6     14.3
  u_csr_core         reg->reg         3     91.1  11-12     530.4     22.2
  u_rx_stage         port->gate       1     92.7   4-4      137.4     17.8
  u_history          reg->gate        1     93.6  11-11     385.0     10.8
  ports              reg->port       11     94.4   2-2       96.4     43.5

The aligner's MFAS select went from -13.5 ps (route-10 at 800 ps) to
+83.3 ps, the CSR read from +17.4 to +91.1 ps and the history readout from
+25.9 to above 100 ps. The feedback classes at 800 ps (SS setup / FF hold):
BIP-8 tag stage to word parity 104.2 / 27.8 ps, lock offset copies to coarse
rotator 106.9 / 16.0 ps, compare control to change maps 98.9 / 20.5 ps, macro
read to change maps 113.9 / 215.1 ps (estimate), counters 66.3 / 15.2 ps.
The lock class's FF hold rose from 10.0 to 16.0 ps, so the extra SLVT cost no
hold buffers there (review finding T8).

Hold does not change with the period: functional +29.2 (SS), +20.0 (TT) and
+11.7 ps (FF), shift +12.9, +14.1 and +6.3 ps. The worst is in shift mode at
FF, as in every release.

Clock tree and own checks
-------------------------

.. code-block:: text

   PASS insertion max 333.2 ps, limit 350 (every sink, macro clock pins included)
   PASS skew 29.8 ps over 12044 unscheduled registers, limit 80
   PASS port registers 2237, farthest -11.9 ps from the mean arrival 296.3 ps, limit 30
   PASS compare_control: 11 pins at 276.5 ps, offset -42.8 ps against the nominal 319.3 ps, limit +-120
   PASS macro_s1: 4 pins at 242.5 ps, offset -76.7 ps against the nominal 319.3 ps, limit +-120
   PASS macro_s2: 4 pins at 252.8 ps, offset -66.5 ps against the nominal 319.3 ps, limit +-120
   PASS offset_copies: 51 pins at 271.5 ps, offset -47.7 ps against the nominal 319.3 ps, limit +-120

The macro gates' clock pins are 124.7 to 137.0 ps ahead of the nominal tree.

* Cell shares: hold buffers 7.63% (9,228 buffers, 708.6 of 9,288.5 um2),
  SLVT 6.48% of 65,906 cells, utilization 64.1%.
* Scan shift simulation: all 16 chains shift, 12,151 scan flops on the
  chains and the 50 spare flops off them, 868 cycles.
* Spare check: 950 spares, every kind within 20.2 um of every register, the
  revision 2 sample within 54.4 um (planned 30 and 60 um).
* Four-state reset check: XCHECK PASS (2,589 cycles). Gate activity: each
  macro gate open only in its access cycles, the counter gates 0.51% of the
  cycles: GATE ACTIVITY PASS.
* Own equivalence of the routed netlist with the RTL (``make
  equiv-layout``): EQUIVALENT (exit 0).

Power at both clocks
--------------------

``scripts/power_breakdown.py --macro-mw 4`` on each sign-off power check,
against release 3.0 (signoff-11, 888.9 ps):

=================================  ============  ============  ============
mW                                 3.0, 1.125    4.0, 1.125    4.0, 1.25
=================================  ============  ============  ============
total                              95.02         94.58         97.76
macros (64.00 of them added)       66.28         66.28         66.31
outside the macros                 28.74         28.30         31.45
flops                              14.75         14.14         15.71
clock buffers and inverters        4.69          4.81          5.34
hold buffers                       1.90          1.88          2.09
port buffers                       2.61          1.91          2.13
other logic                        4.75          5.51          6.12
frame aligner (all its cells)      8.93          8.68          9.64
slice monitors with counters       2.03          1.95          2.17
=================================  ============  ============  ============

By sign-off's components at 1.125 and 1.25 GHz: sequential 14.14 and 15.71,
clock 4.86 and 5.40, combinational 9.30 and 10.33, internal 17.59 and 19.56,
switching 10.84 and 12.05, leakage 2.15 and 2.15 mW. At 1.125 GHz the grade
costs the current chip nothing: 0.44 mW less than release 3.0, with more
SLVT and larger logic (+0.76 mW) and smaller port buffers (-0.70 mW).

DRC on more windows
-------------------

Sign-off's DRC check runs the flow's KLayout deck on 92 of the die's 459
windows of 10 um. Besides the default draw (signoff-13 and signoff-14, the
same windows in both), it was run on route-13's GDS with four more seeds,
each with its own ``--out`` (``signoff run signoff/dfr_1g25.toml --only drc
--seed N -j 7``):

====  ========  ==============================================
seed  verdict   markers in rules that stock blocks break too
====  ========  ==============================================
\-    PASS      67,525 in 13 rules (default draw)
1     PASS      65,581 in 14 rules
2     PASS      67,879 in 14 rules
3     PASS      66,146 in 15 rules
4     PASS      66,492 in 14 rules
====  ========  ==============================================

No draw found a marker in a judged rule. Five draws of 92 windows could
reach every one of the 459, but the draws are random, and how many distinct
windows they covered together was not counted.

Hand-off views
--------------

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF
and four SDCs, one per mode for each grade. ``make check-views`` (run
views-07) first failed on all three Liberty corners::

  FAIL liberty slow: 2220 setup, 2212 hold, 2442 late, 2442 early arcs within 5.0 ps, 0 accepted without a path
    the accepted hold arc scan_in[15] pclk no longer occurs

because with chain 15's ports on ``pclk`` the view's hold arc from
``scan_in[15]`` now has a path in the layout, and the entry that had
accepted it in ``signoff/views.accepted`` was stale. With the entry removed
the check passed: LEF 2,341 pins exact, Liberty arcs within 4.4 ps (SS),
3.1 ps (TT) and 2.5 ps (FF) of OpenSTA, and all four SDCs read clean
(VIEWS PASS). ``make check-views-bad`` failed on each broken copy, as it
must.

Not run on route-12: the read-path report (the CSR read is no longer the
worst path), and any timing of the macros with other than their
typical-only view.
