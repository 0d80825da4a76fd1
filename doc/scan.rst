=========================
Bangkok-DFR scan for test
=========================

Bangkok-DFR is tested by full scan. Every register of the block is an ASAP7
scan flop (SDFH), and the layout flow stitches the flops after the first
placement into 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Fifteen chains are on the ``clk_core`` tree and chain 15 is on the ``pclk``
tree. The history macros are not on the chains. The SDFH cell has only an
inverting output (QN), so every flop inverts the data that passes it, and a
chain of odd length gives its data back inverted. These notes are for the test
team. They give the test pins in each mode, the shift and capture sequences,
and the scan description that the build writes for each product, release 4.0
and the eight-macro derivative.

Test pins and modes
===================

The block has three modes, each with an SDC of its own. The values below are
the case analysis of those SDCs, and "clock" marks a clock that the mode's SDC
defines on the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Functional
     - Shift
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_clk``
     - 0
     - clock, 10 ns
     - clock, 10 ns
   * - ``clk_core``
     - clock
     - 0
     - 0
   * - ``pclk``
     - clock
     - 0
     - 0
   * - ``core_rst_n``, ``presetn``
     - not set
     - 1, held by the tester
     - 1, held by the tester

``scan_mode = 1`` makes both clock muxes (``u_core_clock_mux`` and
``u_apb_clock_mux``) give ``scan_clk`` to their trees and holds the outputs of
the four reset synchronizers inactive, so neither reset can act. It stays at 1
for the whole test. The SDCs set no value on the two resets and bound them
without a hold check, which is safe only while the tester holds both at 1
(inactive) through shift and capture, as the shift simulation does. ``scan_en = 1`` selects
the SI input of every scan flop and opens every clock gate through its test
enable (the counter gates through the monitors' snapshot input, which carries
``scan_en``).

Shift
=====

A load or an unload runs as follows:

1. Set ``scan_mode = 1`` and ``scan_en = 1``, and hold ``clk_core`` and
   ``pclk`` at 0.
2. Apply ``scan_in`` and pulse ``scan_clk`` at 100 MHz (10 ns period). The
   shift SDC gives ``scan_in`` and ``scan_out`` 4 ns of input and output delay
   against ``scan_clk``.
3. Each rising edge of ``scan_clk`` moves every chain by one flop. A full load
   or unload takes as many edges as the longest chain has flops (804 in
   release 4.0, 805 in the derivative).

Capture
=======

1. Load every chain in shift mode.
2. Set ``scan_en = 0`` and keep ``scan_mode = 1``, a full ``scan_clk`` period
   ahead of the capture edge, because ``scan_en`` reaches every flop and clock
   gate and no mode times it as a switching signal. Every scan flop selects
   its D input, and every clock gate follows its functional enable.
3. Pulse ``scan_clk`` once, with ``clk_core`` and ``pclk`` at 0. Every flop
   behind an open clock gate takes its D input. A flop behind a closed gate
   keeps the value it was loaded with, so the pattern generator must model
   the gates (macro gates, counter gates, change map and aligner counter
   gates) with their functional enables.
4. Hold ``core_rst_n`` and ``presetn`` at 1 through the capture cycle.
5. Set ``scan_en = 1`` a full ``scan_clk`` period after the capture edge and
   unload in shift mode, which loads the next pattern at the same time.

The history macros are on no chain and their contents are not loaded. Their
clock gates open in shift through the test enable, so the macros see random
reads and writes there, and a capture pulse can write one if the loaded
state enables it. Treat the macro read data as unknown in capture: the flops
that take it capture no known value.

Both trees run on ``scan_clk`` in capture, so each path between a
``clk_core`` register and a ``pclk`` register, a crossing in functional mode,
is a path inside one clock between trees of different insertion. The capture
SDC keeps setup and hold checks on those paths, the synchronizers' first
stages included, and sign-off times them at SS, TT and FF (specification,
section Scan capture).
Before leaving test, set ``scan_mode = 0`` with ``scan_clk`` low and assert
both resets, because the flops and macros hold test data (integration notes,
section Scan).

Scan chains
===========

The flow stitches the chains by location, so their order and their lengths
change with each layout, by a flop or so in length. No chain ends on a
synchronizer's first stage. No chain crosses between the two trees, so none
needs a lock-up latch, and the layouts have none. The 50 spare flops are on
no chain, with SI and SE tied, until a metal fix stitches one in.

The tables below come from the routed DEF of each product, as written by
``scripts/scan_description.py``, on the working build of this machine at
commit 305dca6, with the capture step (runs scan-desc-01),
whose DEFs have SHA-256 sums starting 98aa141b (release 4.0) and ebc4ebb6
(derivative). The shift simulation of each product's final netlist agreed with its
description flop by flop.

Release 4.0 (12,151 flops on chains, 12,201 scan flops):

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 18 18 18

   * - Chain
     - Ports
     - Flops
     - Clock tree
     - Data at ``scan_out``
     - Lock-up elements
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 803
     - ``clk_core``
     - inverted
     - none
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 803
     - ``clk_core``
     - inverted
     - none
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 803
     - ``clk_core``
     - inverted
     - none
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 803
     - ``clk_core``
     - inverted
     - none
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - 95
     - ``pclk``
     - inverted
     - none

Eight-macro derivative (12,159 flops on chains, 12,209 scan flops):

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 18 18 18

   * - Chain
     - Ports
     - Flops
     - Clock tree
     - Data at ``scan_out``
     - Lock-up elements
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 805
     - ``clk_core``
     - inverted
     - none
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 805
     - ``clk_core``
     - inverted
     - none
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 805
     - ``clk_core``
     - inverted
     - none
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - 804
     - ``clk_core``
     - as shifted in
     - none
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - 805
     - ``clk_core``
     - inverted
     - none
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - 95
     - ``pclk``
     - inverted
     - none

The scan description
====================

``make scan-description`` writes the description of release 4.0 to
``build/checks/scan/dfr_top_scan.txt``, and ``make m8-scan-description``
writes the derivative's to ``build/m8/checks/scan/dfr_top_m8_scan.txt``.
Each is generated from the routed DEF (``build/layout/final/dfr_top.def`` or
``build/m8/layout/final/dfr_top.def``) with the cells' LEF for pin
directions, and from the three mode SDCs for the pin values. It is a hand-off
view and is not kept in the repository. Its first lines say which script
generated it and from which DEF, with the DEF's SHA-256.

The file is plain text, one record a line, named by its first word. Lines
that start with ``#`` are comments, and the file repeats the format in its
header.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Record
     - Meaning
   * - ``scan_flops N``, ``chained_flops N``
     - scan flops in the DEF, and those on chains
   * - ``unchained NAME``
     - a scan flop on no chain (the spares)
   * - ``pin NAME func V shift V capture V``
     - a test pin's value in each mode (0, 1, ``clock``, or ``unset`` where
       the SDC sets neither)
   * - ``sequence MODE: TEXT``
     - one step of the shift or capture sequence
   * - ``chain N in PORT out PORT length L tree T inverted yes|no lockup none|COUNT``
     - the start of chain N
   * - ``flop K NAME tree T link P in P out P``
     - the flop at position K, counted from 0 at ``scan_in``
   * - ``lockup K NAME CELL``
     - a latch on the link into flop K
   * - ``crossing K FROM TO``
     - flop K is on another tree than flop K-1
   * - ``falling K``
     - flop K's clock path inverts, so it takes the falling edge
   * - ``tail link P``, ``end chain N``
     - the link from the last flop to ``scan_out``, and the end of the chain

T is ``clk_core`` for the tree behind ``u_core_clock_mux``, ``pclk`` for the
tree behind ``u_apb_clock_mux``, or ``mixed``. The script finds it by
following each CLK pin back through buffers, inverters and clock gates to the
mux. Instance names are those of the netlist, without the DEF's escapes.

Every P is a parity. ``link 1`` marks an odd number of inverters between the
previous flop's QN (or ``scan_in``) and the flop's SI. A flop's state is the
value it took at SI, which its QN shows inverted. ``in`` is the parity from
``scan_in`` to that state and ``out`` the parity from the state to
``scan_out``, so a flop loads ``scan_in`` XOR ``in`` and unloads as its state
XOR ``out``. For example, chain 15 of release 4.0 starts like this:

.. code-block:: text

   chain 15 in scan_in[15] out scan_out[15] length 95 tree pclk inverted yes lockup none
   flop 0 u_apb_bridge.req_address[0]$_DFF_P_ tree pclk link 0 in 0 out 1
   flop 1 u_apb_bridge.req_address[1]$_DFF_P_ tree pclk link 0 in 1 out 0

A 1 shifted into ``scan_in[15]`` lands as 1 in ``req_address[0]``, moves on as
0 into ``req_address[1]``, and leaves ``scan_out[15]`` as 0, 95 edges after
it went in. Some links pass through inverters, but always an even number,
so in these layouts no link inverts.

Check against the shift simulation
==================================

The same make target runs the scan shift simulation of the final netlist
(``scripts/scan_shift_sim.py``) with ``--order``. The simulation pushes a
random pattern through all chains for the longest chain plus 64 cycles, and
records ``scan_out`` and every scan flop's QN in every cycle. A flop at
position k repeats its chain's ``scan_in`` k + 1 cycles later, so the last 64
cycles of its QN place it in its chain, at its position and with its parity,
and the rest of its record must agree. The placing uses only the simulated
values, not the netlist's connections. The check
(``scripts/check_scan_description.py``) fails on any difference in chain
ports, length, flop order, inversion of the chain or of any flop, and the set
of flops on no chain. ``make check-scan-description-bad`` exchanges flops 100
and 101 of chain 0 in a copy of the description, and passes only when the
check fails on that copy with exactly those two differences. It reuses the
simulation of the last ``scan-description`` run.

The clock tree of each flop is not measured by the shift simulation, because
both trees carry ``scan_clk`` in shift. It comes from the DEF alone and is
tested on a small case only.

Patterns and coverage
=====================

No ATPG tool is on the machine, so no pattern set and no fault coverage exist
for this block.
