route-15: both layouts with the monitor mends, and late gated branches
=====================================================================

Both products were built again from the RTL of 9cc155a, which mends two
faults of the slice monitors (``runs/monitor-01.rst``): a delay measurement
keeps the received DM bit of the previous strobe (one flop for the path and
each TCM level of each slice) and a defect filter keeps a late clear (one
flop for each filter), 52 registers in all. ``make layouts`` ran in a fresh
clone with an empty build folder and HOME, and the same stages ran on the
working build, with byte-equal final DEFs in both products. Each flow takes
about six minutes to GDS at eight threads.

The derivative's insertion limit
--------------------------------

Release 4.0's block passed every own check at 9cc155a. The derivative did
not:

::

  FAIL insertion max 356.7 ps, limit 350 (every sink, macro clock pins included)
  PASS skew 46.3 ps over 12104 unscheduled registers, limit 80

1,265 registers lay beyond 340 ps, all behind three history gates
(``u_new_word_gate`` of slices 0 and 1 and ``u_hist_data_gate``). The tree
builder had hung the three gates on one leaf at 263 ps, and built each
gate's own branch of two levels below it (the gate 27 ps, a BUFx16f root and
BUFx4 leaves with 19 to 23 sinks, 90 ps in all), so their registers landed
27 ps after the nominal arrival of 328.6 ps and their latest at 356.7 ps. In
release 4.0's layout the same gates hung at 240 to 245 ps and reached
336.7 ps. The schedule's group buffers on the BUFx4 level above that leaf
slowed it further in one trial (clknet_4_0 from 48 to 62 ps).

Two fixes were tried on the working build and rejected:

* Moving every gate whose latest register passed 340 ps on global routes,
  in repeated passes: each move loaded a tap that other branches share, and
  after three passes sixteen gates were late, up to 386 ps.
* Giving the late branches' buffers the strongest cell of the list: under
  10 ps gained, and some branches came out later, because the larger inputs
  load the gate.

The step now in ``flow/post_cts.tcl`` (commit 01f7d5a) runs once the
schedule is in: a gate whose registers' mean lies more than 16 ps
(``CTS_GATE_LATE``) after the nominal arrival has its clock pin moved, in
one pass, to the ungated tap that brings them back to the nominal, by the
groups' prediction. In the derivative it moved the three gates (+27.6,
+25.5 and +22.2 ps to +1.4, -1.9 and -6.6 ps on global routes), and in
release 4.0's block two (slice 0's new-word gate and the readout data gate,
+17.5 and +15.2 ps to -7.2 and -1.5 ps).

Results
-------

Flow figures at the end of the ECO step, and the own checks on the routed
layouts (the clean clone's ``make layouts``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 4.0's block
     - Derivative
     - Limit
   * - Setup at SS (flow's report)
     - +54.1 ps
     - +35.9 ps
     - no violation
   * - Hold at FF (flow's report)
     - +12.0 ps
     - +9.0 ps
     - no violation
   * - Insertion, every sink
     - 337.6 ps
     - 339.6 ps
     - 350 ps
   * - Skew, unscheduled registers
     - 35.3 ps
     - 28.9 ps
     - 80 ps
   * - Port registers from the mean
     - 15.9 ps
     - 11.7 ps
     - 30 ps
   * - Scheduled offsets
     - -76.0 to -36.4 ps
     - -73.2 to -43.8 ps
     - within 120 ps
   * - Hold buffers, share of cell area
     - 7.94%
     - 9.64%
     - under 10%
   * - SLVT share
     - 4.15%
     - 3.10%
     - 25%
   * - Utilization
     - 64.5%
     - 66.8%
     - 70%

Scan chains, spare cells (950, every kind within 19.6 um), the four-state
check and the scan shift simulation passed in both products. The capture
step padded 74, 70, 9 and then no ends in release 4.0's block, which used
all four of its rounds, and 74, 34 and then none in the derivative.

The registers behind the moved gates lost the late clock that they had by
accident. The flow's setup estimate at SS fell from +72.8 ps to +54.1 ps in
release 4.0's block and from +67.5 ps to +35.9 ps in the derivative
(signoff-17: +39.0 ps); the paths behind the fall were not traced. The derivative's hold buffers rose from 7.27% of the
cell area (signoff-17) to 9.64%, close to the 10% limit. The likely cause is
the write data of the 256-bit macros, which those registers launch and
which needs about 50 ps of hold at each pin; moving the gates to the nominal
arrival, not just under the bound, gave that margin away. This was reasoned
from the design and not measured.
