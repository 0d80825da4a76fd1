==============================
Bangkok-DFR integration notes
==============================

Bangkok-DFR is the OTUC4 deframer and ODUCn path monitor of one 400G line port.
It is a flat ASAP7 block of about 50,000 cells and 16 SRAM macros, closed at
1.25 GHz and at 1.125 GHz at SS (0.63 V, 100 C). The transport switch carries sixteen of them,
one per line port. These notes give what the chip team needs to place and
connect it. Ports, budgets and registers are in the interface document
(``doc/interface.rst``), and the behaviour behind them in the specification
(``doc/specification.rst``).

Releases
========

The current layouts of both products (run route-15, commit 01f7d5a) carry two
mends of the slice monitors (commit 9cc155a). A delay measurement ends only
where the received DM bit changes to the bit sent (specification, section
Delay measurement), and the last row 2 word that leaves with ``pl_lock = 1``
before a loss of frame or a rehunt keeps its checks, counts and defect
samples (section Slice monitors). Function, registers and ``ID``
(``0x0DF4_0203``) are otherwise release 4.0's, and outline, pins and pin order
are unchanged. The clock arrival, port margins, hold buffers, scan chains and
spare cells in these notes are route-15's. For the chip they differ from
route-12 (release 4.0) and route-14 (release 5.0) in the clock arrival at the
ports, the port margins and the scan chain lengths. The IR drop, power and
view check figures below are sign-off's on the same layouts (runs signoff-19
and views-11).

Release 5.0 adds the eight-macro derivative beside release 4.0, for a chip
whose memory set has the single-port 256-word, 256-bit macro
(``fakeram7_256x256``) and not the 256 x 128 one. It drops into the same slot:
function, registers, ``ID``, ports, outline, pins, pin order and port budgets
are release 4.0's, and it is signed off at 1.25 GHz only. Its layout, masks,
clock arrival and margins are its own (section The eight-macro derivative
below). Release 4.0's product is unchanged in release 5.0.

Release 4.0 is one layout for two chips: the next switch chip, which runs
``clk_core`` at 1.25 GHz, and the current one at 1.125 GHz (specification,
section Speed grade). It is signed off at both periods on the same GDS, and
its hand-off carries an SDC per mode for each. Function, registers and
``ID`` (``0x0DF4_0203``) are those of release 3.0, so software tells the two
apart only by the release. Its outline, pins and pin order are exactly those
of release 1.0 (frozen check), and its port budgets are the same picoseconds
at both periods, because the neighbors' wires do not shorten with the clock.
It is a new layout (run route-12), so its masks, clock arrival and port
margins are its own, and its scan chains have release 3.0's lengths.

Release 3.0 is revision 3 (``CONTROL.force_bdi``, ``ID`` ``0x0DF4_0203``)
rebuilt from its RTL with less power: the history macros and the slice
counters are clocked only when they are used (specification, section Power).
Its function, registers and ``ID`` are those of release 2.1, so software
tells the two apart only by the release. Its outline, pins and pin order are
exactly those of release 1.0 (sign-off's frozen check against the release
1.0 layout built from its commit), so it drops into the same place in the
chip floorplan as every earlier release.

Release 2.1 was revision 3 made on the release 2.0 layout in metal only, from
its spare cells. Release 2.0 is revision 2 rebuilt from its RTL, with spare
cells for metal-only fixes. Revision 2 adds the MFAS re-learn status and
interrupt of each slice and reads ``0x0DF4_0202`` in ``ID`` (the interface
document's Revisions section). Release 1.1 carried the same function as an
ECO on the release 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Contents
   * - 1.0
     - c8b9c61
     - revision 1, layout route-06
   * - 1.1
     - f0a87ea
     - revision 2 as an ECO on route-06 (57 cells added on all layers)
   * - 2.0
     - 23ba4a7
     - revision 2 from its RTL, 950 spare cells, layout route-09
   * - 2.1
     - 05f0acf
     - revision 3 in metal on route-09 (51 spares used, layout eco-02)
   * - 3.0
     - be0df19
     - revision 3 from its RTL with gated macro and counter clocks, 950 spare
       cells, layout route-10
   * - 4.0
     - 74c0414
     - revision 3 closed at 1.25 GHz and 1.125 GHz, 950 spare cells, layout
       route-12

Each release rebuilds from its own commit with ``make signoff`` (the README
gives the commands). The chip-level changes from 1.0 to 2.0 are the ``ID``
value, the scan chain lengths (Scan below) and the port timing figures below,
which moved by a few picoseconds. From 2.0 to 2.1 they are the ``ID`` value,
the new ``CONTROL`` bit and chain 7, which gains one flop. From 2.1 to 3.0
they are the power (Power below), the clock arrival at the ports, which is
about 13 ps later at SS, the port margins and the scan chain lengths. From
3.0 to 4.0 they are the 1.25 GHz grade, the SDC files per grade, the clock
arrival at the ports, which is about 12 ps later at SS, and the port margins.

Spare cells
-----------

The band holds 50 clusters of spare cells (``doc/spare_cells.png``): 200
AO21, 200 NOR2, 100 each of AO22, NAND2, INV and BUFx2, 50 scan flops and 100
tie cells, named ``spare_*``. Their inputs are tied low and their outputs
open, so they do nothing until a fix connects them in metal. The spare flops
are clocked by the core tree and stay off the scan chains. In release 4.0's
block (route-15) every register of the band has a spare of every kind within
19.6 um, and spares for a change the size of revision 2 within 52.5 um
(specification, section Spare cells). Release 2.1 used 51 spares of the
release 2.0 layout (``doc/spares_revision3.png``); releases 3.0 and 4.0 have
all 950 free.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 1.25 GHz or 1.125 GHz
     - From the switch core PLL, synchronous with the FEC block (ingress), the
       ODU switch (payload) and the through-bus owner. Pin in the middle of the
       west edge.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk_core``. Every crossing goes through the
       block's own synchronizers.
   * - ``scan_clk``
     - 100 MHz
     - Shift and capture (``scan_mode = 1``). It drives both domains through
       the block's clock muxes.

The block was closed at 800 ps and signed off at 800 ps and 888.9 ps. The
functional SDC of each grade differs only in ``clk_core``'s period and in the
one-period bounds on the raw resets and the crossings, which follow it. The
block was closed with clock uncertainty of 25 ps (``clk_core``) and 300 ps
(``pclk``) for setup, and 10 ps for hold. The neighbors' budgets assume the
block's port registers see ``clk_core`` within 30 ps of the block's mean
arrival, which the block meets on its own tree. No port runs on a divided or
generated clock.

Clock arrival at the ports
--------------------------

The port budgets count from the mean clock arrival at the block's registers, so
the chip balances its neighbors to the arrival at our ``clk_core`` pin plus the
figures below. Arrival is the insertion delay from the pin to the register's
clock pin, midway between the early and late arrival with the 5% derate. The
figures come from the routed layout of run route-15 with its extracted
parasitics (``make port-report``), one corner per session.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean arrival (ps)
     - SS
     - TT
     - FF
   * - ``clk_core``, every register
     - 295.8
     - 224.4
     - 185.1
   * - ``clk_core``, the 2,238 port registers
     - 295.0
     - 224.5
     - 185.8
   * - ``clk_core`` port registers, earliest to latest
     - 285.3 to 311.9
     - 216.4 to 235.6
     - 178.5 to 193.7
   * - ``pclk``, the 87 APB port registers
     - 216.2
     - 162.5
     - 133.1

In shift mode ``scan_clk`` reaches the registers through the same tree after
the clock muxes, at a mean of 472.0 ps (SS) and 280.5 ps (FF) over the 3,221
registers that the timer reaches. It does not time registers behind a clock
gate whose test enable is held at 1, so those are left out of these two
figures. Sign-off times them.

Resets
======

``core_rst_n`` (clk_core domain) and ``presetn`` (pclk domain) are active low and
may be asserted and released at any time and in any order. Each is synchronized
inside the block, so both may come straight from the chip's reset controller. A
reset must span at least one rising edge of its clock to act. There is no
required sequence between them.

A core reset alone drops ingress words, holds ``pl_valid`` and the backward
report low and answers APB accesses with ``apb_pslverr``. A ``presetn`` alone
blocks the APB port while traffic and monitoring go on. The through-bus ignores
both. History macro contents survive a core reset, but the design does not use
them until a whole multiframe has been rewritten.

Through-bus
===========

The neighbor's 528-bit egress bus enters on the east edge (``thru_in``) and
leaves on the west edge (``thru_out``) after exactly 2 ``clk_core`` cycles. The
two flop stages (stage 1 at the east edge, stage 2 at the west edge) belong to
the neighbor's timing but sit inside our outline on our clock tree, within the
80 ps skew of the unscheduled tree. They have no reset and no enable and never
stop, so ``thru_out`` is unknown for two cycles after power-up. In shift mode
they are part of the scan chains, and ``thru_out`` then carries chain data.

Port budgets and pins
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 42 22 24

   * - Edge
     - Ports
     - Budget
     - Placement
   * - west
     - ``rx_data``, ``rx_valid``
     - input 355 ps
     - band height, M4 and M6
   * - west
     - ``thru_out``
     - output 400 ps
     - band height, M4 and M6
   * - west
     - ``bwd_*``
     - output 355 ps
     - band height, M4 and M6
   * - west
     - ``clk_core``
     -
     - middle of the edge
   * - east
     - ``pl_*``
     - output 445 ps
     - band height, M4 and M6
   * - east
     - ``thru_in``
     - input 400 ps
     - band height, M4 and M6
   * - south
     - ``apb_*``, ``irq``
     - 4 ns on ``pclk``
     -
   * - south
     - ``scan_in``, ``scan_out``
     - 4 ns on ``scan_clk``, shift mode
     -
   * - south
     - ``pclk``, ``presetn``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``
     -
     -

Budgets are the external delays that the neighbor may use, counted from the
mean clock arrival at our registers. Minimum delays are 0. The budgets assume
``BUFx4_ASAP7_75t_L`` drivers and 5 fF loads. The west and east pins lie
only within the height of the band between the two macro banks (about 93 um in
the middle of the 261 um edges), so the neighbors' buses should arrive there.
The payload budget is the largest because the ODU switch is across the die.

Pin positions by bus are listed in ``doc/pins.rst``, generated from the routed
layout. In short, ``rx_data`` and ``pl_data`` lie on M4 between y = 97 and 172 um
on the west and east edges, the through-bus on M6 between y = 101 and 168 um,
``clk_core`` at y = 134.4 um on the west edge, and the APB, reset, clock and
scan pins on M7 along the south edge between x = 4 and 157 um. The LEF view
holds every pin's exact shape.

Hold margin at the ports
------------------------

The table gives the worst hold slack of each port group with the minimum
external delay of 0, the block's 10 ps hold uncertainty and the 5% derate. For
an input it is how much earlier than the budget's minimum the neighbor's data
may change. For an output it is the hold requirement that the neighbor's
register may have beyond a minimum delay of 0. The figures come from run
route-15 (``make port-report``). In shift mode every port is timed on
``scan_clk`` at the 4 ns scan budget, and the timer leaves out the registers
behind clock gates, as above.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group (ps)
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - ``rx_data``, ``rx_valid``
     - 70.4
     - 21.2
     - 79.2
     - 18.5
   * - ``thru_in``
     - 74.6
     - 21.2
     - 63.2
     - 8.1
   * - APB inputs
     - 66.7
     - 21.7
     - 88.8
     - 37.7
   * - ``scan_in``
     - 43.7
     - 19.5
     - 54.0
     - 11.2
   * - ``pl_*``
     - 117.5
     - 50.3
     - 108.5
     - 51.9
   * - ``thru_out``
     - 131.9
     - 74.0
     - 122.9
     - 75.7
   * - ``bwd_*``
     - 135.3
     - 59.8
     - 126.3
     - 61.4
   * - APB outputs and ``irq``
     - 118.7
     - 62.6
     - 121.4
     - 59.8
   * - ``scan_out``
     - 128.8
     - 62.3
     - 130.2
     - 66.7

Hold buffers
------------

Hold buffers take 7.94% of the standard-cell area on run route-15, under the
10% target: 9,516 buffers with 742.4 um2 of the 9,350.6 um2 of standard cells.
They are counted by instance in the final DEF. A hold buffer is a buffer that
the hold repair inserted in the clock tree stage or in the ECO stage
(instance names ``hold*``), one of the ECO stage's delay buffers on the APB
scan clock (``scan_clock_delay*``), or one of the capture step's delay
buffers between the two clock trees (``capture_hold*``). The area of every
standard cell counts, the 950 spare cells included, and fill, decap and tap
cells aside (``scripts/cell_shares.py``). A spare is never counted as a hold
buffer.

Power
-----

The block routes signals on M1 to M7. M8 and M9 carry power only, and the M9
straps are the block's supply pins: eight ``VDD`` and eight ``VSS`` straps, each
1.6 um wide, running the full height of the core (264.6 um) at a pitch of
21.6 um, with ``VDD`` and ``VSS`` 3.6 um apart (positions in ``doc/pins.rst``).
The chip's M9 or bump grid should land on every strap.

The block's share of the IR limit is 3% of the supply per rail, measured from
those straps as ideal sources with 4 mW in each macro and the workload's
activity. Sign-off measured 1.64% on ``VDD`` and 1.77% on ``VSS`` at 1.25 GHz
and 1.48% and 1.59% at 1.125 GHz (run signoff-19). Because the drops of the levels add, the chip's own grid
drop up to the straps must fit in the chip's total budget less these 3%.

At the workload's activity (sustained all-valid traffic, typical corner) the
block draws 97.9 mW at 1.25 GHz and 94.7 mW at 1.125 GHz on route-15,
against 95.0 mW in release 3.0 and 150.7 mW in releases 1.0 to 2.1 at
1.125 GHz: 66.3 mW in the macros, of which 64 mW is the 4 mW per macro that
the IR analysis assumes, and 31.6 mW (1.25 GHz) or 28.4 mW (1.125 GHz) in the
logic and its clock tree. The macros see clock edges only when they are read
or written, so their real power depends on the overhead and readout
traffic, and every macro figure is an estimate from a typical-only view.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the routed block, standard cells and macros merged
   * - LEF
     - abstract with the outline, pins and M1 to M7 blockages, supply pins on
       M9
   * - Liberty
     - one timing model per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - netlist
     - the routed Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block, one file per corner
   * - SDC
     - one per mode for each grade, with the port budgets above:
       ``dfr_top_func.sdc``, ``dfr_top_shift.sdc`` and ``dfr_top_capture.sdc``
       at 1.125 GHz, and the same names with ``_1g25`` before ``.sdc`` at
       1.25 GHz

The Makefile builds all of these from a clean checkout. The macro models are
typical-only, so the macro arcs in the Liberty views are estimates.

Each Liberty model is written from the functional constraints in a session
that loads only its own corner. The input drivers are left out, so the arcs
are indexed by the slews that the top's own drivers give. The setup and hold
arcs include the block's 5% derates but no clock uncertainty. The
clock-to-output arcs carry no derate, because the top derates them as it does
any cell's, and each comes twice: the late delay, and the early delay in the
group with an ``sdf_cond``. An output's table starts at the capacitance of the
block's own wire, which the model also gives as the pin capacitance, so the
top reads it at that value plus its own load.

In the functional mode the scan ports carry nothing, but each keeps a
budget: ``scan_in[15]`` and ``scan_out[15]``, whose chain is on ``pclk``, the
APB ports' 4 ns on ``pclk``, and the other chains' ports 355 ps on
``clk_core``. Releases up to 3.0 timed ``scan_in[15]`` on ``clk_core``, and
their models held a hold arc against ``pclk`` that the block's constraints
removed. Release 4.0's model has no such arc.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The project's mode SDCs anchor the port
budgets at the mean clock arrival of the block's registers through a helper of
the sign-off tool. The hand-off SDCs are written out from the final layout
(``scripts/write_view_sdc.tcl``) with that register named as the reference pin
of every port delay, so they stand alone.

``make check-views`` compares the views with the routed layout. It matches the
LEF pins with the DEF, each Liberty model with OpenSTA on the routed netlist
and its SPEF at the same corner, and reads each SDC afresh on the netlist. Its
results for route-15's layouts are in run views-11 (``runs/signoff-19.rst``):
LEF pins exact, Liberty arcs within 5.0 ps of OpenSTA at SS, TT and FF, and
every SDC clean, the capture SDCs included.

Scan
====

The block has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``: fifteen on the
``clk_core`` tree and one on the ``pclk`` tree. Shift runs at 100 MHz on
``scan_clk`` with ``scan_mode = 1`` and ``scan_en = 1``. ``scan_mode`` is static
and also holds both internal resets inactive. The scan flops have only an
inverting output, so a chain of odd length inverts its data. The SRAM macros
are not on the chains. The chain order comes with the stitched netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Chain
     - Flops
     - Data at ``scan_out``
   * - 0 to 4, 6 to 10, 12, 13
     - 807 each
     - inverted
   * - 5, 11, 14
     - 808 each
     - as shifted in
   * - 15 (APB domain)
     - 95
     - inverted

Chain lengths are those of run route-15, measured by the scan shift
simulation of the routed netlist (``scripts/scan_shift_sim.py``), which pushes
a pattern through every chain in 872 ``scan_clk`` cycles. The lengths follow
the stitching by location, so they move by a flop between layouts, and a
chain of odd length inverts. In release 1.0 chains 8 and 14 held 804 flops
and the others 803, and release 1.1 added four to chain 6 (807). Release 2.1
stitches the ``force_bdi`` register into chain 7 as its 426th flop, so chain
7 holds 804 flops and its data leaves ``scan_out[7]`` as shifted in, and
patterns of release 2.0 for chain 7 do not fit 2.1. Release 3.0 is stitched
anew, so patterns of earlier releases do not fit it. Releases 3.0 and 4.0
held 803 or 804 flops a chain on ``clk_core``. The monitor mends add 52 flops,
and route-15 is stitched anew, so patterns of release 4.0's layout do not fit
it. The spare flops are on no chain until a fix uses one. Every clock gate,
the new macro and counter gates included, is open in shift mode.

A test runs in this order:

1. Set ``scan_mode = 1`` and keep it there for the whole test. Both clock muxes
   select ``scan_clk``, and both internal resets are held inactive. Hold
   ``core_rst_n`` and ``presetn`` at 1 through shift and capture, because they
   still reach the reset synchronizers' first stages, which are timed
   against ``scan_clk`` without a hold check.
2. Set ``scan_en = 1`` and shift for the longest chain, 808 ``scan_clk``
   cycles on route-15 in both products, with ``scan_in`` driven and ``scan_out``
   sampled within the 4 ns budgets on ``scan_clk``.
3. Set ``scan_en = 0`` a full ``scan_clk`` period ahead of the capture pulse,
   pulse ``scan_clk`` once, and set ``scan_en = 1`` a full period after it,
   then shift again to unload. Capture is timed at ``scan_clk``'s 10 ns at
   SS, TT and FF since release 6.0 (specification, section Scan capture).
   The macros are on no chain, so their read data is unknown in capture.
4. Before leaving test, set ``scan_mode = 0`` with ``scan_clk`` low and assert
   both resets, because the flops and the macros hold test data.

The scan notes (Bangkok-DFR scan for test) give the test pins by mode, the shift and
capture sequences and each product's chains, and ``make scan-description``
writes the scan description of the routed layout, flop by flop, checked
against the scan shift simulation.

Reset sequence
==============

At power-up both resets are asserted with both clocks running, and released in
either order. Each reset must span at least one rising edge of its clock. The
core registers are cleared at the third ``clk_core`` edge after ``core_rst_n``
goes low, and the first ``rx_`` word is accepted in the second cycle after the
release (see the specification, section Resets). After a core reset the APB
port answers with ``apb_pslverr`` until ``core_ready`` has crossed into the
``pclk`` domain, a few ``pclk`` cycles, and then completes accesses normally.
Software should configure the block (interrupt enables, DM control) after that
and then wait for ``pl_lock``. The history compares start one whole multiframe
after lock, so no change bit can come from the stale or random macro contents.

Backward report
===============

The egress framer takes the ``bwd_`` fields when ``bwd_strobe`` is 1 and
inserts them in its next outgoing frame of each slice. The fields do not change
between strobes.

* While locked, there is one strobe a frame, 2 cycles after ``pl_`` carries
  word 478 of the frame (the overhead word of row 2).
* At loss of frame there is one strobe in the cycle in which ``pl_lock`` falls,
  with every BDI = 1 and every BEI = 0. No strobe follows until the first frame
  after the next lock, so the framer simply keeps sending BDI.
* Right after a core reset there is one strobe with the same values, so the
  framer sends BDI while the block has no frame.
* While the core is in reset, ``bwd_strobe`` and every field are 0. A framer
  that has seen no strobe since its own reset should send BDI.

While this block alone is in core reset, the framer must send every BDI = 1 and
every BEI = 0, as after loss of frame, until the strobe that follows the reset.
The block gives no strobe in reset, so a framer that held the last strobe's
values would keep sending BDI 0 and the last frame's BEI, which the far end
would count again in every frame.

The DM bits follow the same strobes. In return mode they echo what was
received, and in originate mode they carry the block's own bit, which software
toggles through ``DM_CONTROL``.

The eight-macro derivative
==========================

The derivative is built with ``make m8-views``; its hand-off views land in
``build/m8/layout/views`` with the same names as release 4.0's, and an SDC
per mode at 800 ps (``dfr_top_func_1g25.sdc``, ``dfr_top_shift_1g25.sdc``,
``dfr_top_capture_1g25.sdc``).
Everything in the sections above holds for it except the figures below, which
come from its routed layout (run route-15, ``make m8-port-report``).

.. list-table:: Mean clock arrival of the derivative (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean arrival
     - SS
     - TT
     - FF
   * - ``clk_core``, every register
     - 304.5
     - 231.1
     - 191.2
   * - ``clk_core``, the 2,239 port registers
     - 303.4
     - 230.9
     - 191.4
   * - ``clk_core`` port registers, earliest to latest
     - 293.1 to 315.2
     - 223.8 to 238.3
     - 186.1 to 198.4
   * - ``pclk``, the 87 APB port registers
     - 227.9
     - 171.2
     - 140.0

In shift mode ``scan_clk`` reaches the 3,229 registers that the timer sees at a
mean of 504.0 ps (SS) and 293.6 ps (FF).

.. list-table:: Worst port slack of the derivative at 800 ps (ps, functional mode)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``rx_`` inputs
     - 123.4
     - 59.8
     - 258.6
     - 15.5
   * - ``thru_in`` inputs
     - 124.6
     - 71.3
     - 253.7
     - 18.3
   * - ``pl_`` outputs
     - 105.7
     - 102.3
     - 207.3
     - 47.6
   * - ``thru_out`` outputs
     - 105.0
     - 137.0
     - 185.2
     - 79.7
   * - ``bwd_`` outputs
     - 161.5
     - 112.3
     - 295.9
     - 53.1

The eight macros stand four in each bank, each 33.25 x 84 um, so the banks
hold 22,344 um2 of macro where release 4.0 held 22,472 um2. The power grid
and its pins are release 4.0's; the drop analysis takes 8 mW in each macro
(64 mW in all) and gives 1.71% on ``VDD`` and 1.93% on ``VSS``. Power at the
workload is 97.63 mW at 1.25 GHz (estimate on the macros). The chains have
807 or 808 flops on ``clk_core`` (chains 0, 3, 6 and 9 have 807 and invert
their data) and 95 on ``pclk`` (inverting); the chain order comes with the
stitched netlist. Hold buffers take 9.64% of the standard-cell area (12,072
buffers with 933.9 um2 of 9,686.3 um2), under the 10% target. The 950 spare
cells are placed by the same plan, every kind within 19.5 um of every
register and spares for a change the size of revision 2 within 56.8 um.

Software sees one difference: a history capture issued while the macro that
holds the row is busy with the other row's read-modify-write waits up to two
more ``clk_core`` cycles, so ``HIST_STATUS.busy`` can stay 1 that much longer.
The word captured is the same (interface document, History readout).

What the design does not do
===========================

* It does not decode FEC or find the FEC block's own framing. It expects OTUC4
  frames in the 512-bit stream.
* It does not generate or insert overhead. The egress framer does that from the
  backward report.
* It monitors ``TCM_LEVELS`` TCM levels (two as built, TCM1 and TCM2), not all six.
* It does not compare TTIs with an expected value (no dTIM). Software reads the
  accepted TTI from the history.
* It does not tell LCK, OCI and AIS apart. All three are reported as dMS.
* It keeps no per-second performance counts. Software takes counter snapshots
  at its own interval.
* It never back-pressures the ingress and never drops a valid word outside a
  core reset.
* It does not terminate GCC, APS/PCC, OPU overhead or the payload. Those bytes
  pass to the ODU switch in ``pl_data``, and the overhead among them is also
  kept in the history.

RTL freeze
==========

The RTL is frozen at commit dd9f076, the last change to ``rtl/`` before the
first full sign-off run. The first routed layouts and that sign-off run were
made from the netlist that this RTL synthesizes to. From here on an RTL change
needs a reason from a report, a review or a failing test, and the commit that
makes it states that reason. Release 3.0's RTL changes (revision 3 moved into
the source at commit baa3a82, and the clock gates at commit d0f9beb) have
their reason in the power breakdown of release 2.1 (run power-01). Release
4.0's one RTL change, the MFAS select tree of the FAS search (commit
1717e49), has its reason in release 3.0's worst path timed at 800 ps (run
grade-01). The commit of the two monitor mends (9cc155a) states their
reason, two monitor faults seen at the block's ports in simulation.
