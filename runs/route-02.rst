route-02: clock mux repairs and the scan shift ECO
==================================================

The settings of commit c3b3b08, from the placed database of run place-02
through the clock tree, routing, the new ECO stage and the final report. Two
changes in the clock tree hooks answer the electrical misses of route-01: a
BUFx4 repeater on the core clock mux's select net, a third of the way from the
inverter, and one BUFx4 kept between the clk_core pin and the mux.

Scan shift ECO
--------------

``make eco`` works on the routed and filled database (``5_3_fillcell.odb``) in
shift mode, one corner a session, each on parasitics extracted from its input.
The slow session first buffers the core mux's scan_clk pins with a BUFx12,
then strings delay buffers on the APB mux's scan_clk pins until the APB tree
leads the core tree by 30 ps at most, and pads the ends that still miss. The
fast session pads what is left. The result replaces ``5_route.odb`` for the
final stage.

Several trials came first. Each was judged on the shift-mode timing of the
ECO's own sessions and, where it got there, on the functional timing of the
final report.

===========================================  ===========  =====================================
trial                                        buffers      outcome
===========================================  ===========  =====================================
both corners in one session, margin 10 ps    4,601        1,140 ends padded, rejected
both corners, margin 0                       1,959        rejected
one corner a session, APB tree balanced      948          4,215 HB1/HB2 xp cells, SS setup -1.1
same, with the dont-use list, no downsizing  4,157        SS setup -12.2, 8 FF ends left
APB tree left 30 ps ahead                    4,292        SS setup +25.0
scan_clk buffer in the clock tree hook       n/a          router left 2 shorts
scan_clk buffer in the ECO, margin 0         1,579        1,452 of them on ends that met hold
scan_clk buffer in the ECO, margin -0.001    100          kept
===========================================  ===========  =====================================

Three findings decided the stage:

* Before any edit, about 1,100 ends missed hold at FF in shift mode:
  512 ``rx_data`` and 527 ``thru_in`` input ports, 48 paths from APB registers
  into ``u_csr_core`` and the APB outputs. The port misses were a few ps each.
  Sign-off on that database counted 578 misses at FF. The port paths lose in
  the core clock mux: scan_clk arrives through a placement repair buffer
  (BUFx2) at the end of a long wire, and the mux's two scan_clk pins then give
  36 and 65 ps at FF (52 and 101 ps at SS) for the reference register and the
  capturing one. A BUFx12 beside the mux took the FF misses from 1,117 to 85.
* A fully balanced APB tree needs hold padding on ``scan_in[15]`` into the APB
  chain, and that path is bounded at 888.9 ps in functional mode
  (``scan_in[15]`` to ``u_apb_bridge.req_address[0]$_DFF_P_/SI``, -1.1 ps).
  Twelve buffers leave the APB tree 19.3 ps ahead, and functional setup
  at SS stays at +107.9 ps.
* The same buffer placed in the clock tree hook changed the global routes
  enough that detailed routing stopped with two shorts on M6 at
  (66.6, 177.9) um, among ``u_history`` nets in the channel of slice 0. A second
  call and router seeds 3 and 7 left the same two. In the ECO it routes clean.

Shift mode in the ECO's sessions, hold slack and failing ends:

=========  ================  ===============
corner     before            after
=========  ================  ===============
SS         -236.8 ps, 86     +21.9 ps, 0
FF         -146.2 ps, 1,117  +3.1 ps, 0
=========  ================  ===============

Results
-------

Global routing left 252 tracks over the adjusted capacity on 242 gcell edges
after repair, all with free tracks, the tightest gcell at 107% near
(75, 170) um. Detailed routing and each ECO route ended with no violation and
no antenna violation.

==================================  ==========  ============
                                    global      final
                                    route       (after ECO)
==================================  ==========  ============
WNS at SS, functional (ps)          +93.3       +107.9
TNS at SS (ps)                      0.0         0.0
hold at SS (ps)                     +41.0       +37.9
WNS at FF (ps)                      +268.3      +269.2
hold at FF (ps)                     +15.0       +8.3
hold buffers                        9,674       9,774
hold buffer share of cell area      8.37%       8.45%
SLVT cells                          4.12%       4.11%
cells                               63,971      64,084
cell area (um2)                     9,228.4     9,237.1
utilization of the band's rows      63.7%       63.7%
==================================  ==========  ============

The final figures come from the final report with the extracted SPEF read for
each corner. The clock report on the final database with the same SPEF:

.. code-block:: text

   PASS insertion max 298.8 ps, limit 350 (every sink, macro clock pins included)
   PASS skew 25.4 ps over 12047 unscheduled registers, limit 80
   PASS port registers 2237, farthest -6.1 ps from the mean arrival 263.7 ps, limit 30
   PASS macro_s0: 4 pins at 222.0 ps, offset -64.2 ps against the nominal 286.3 ps, limit +-120
   PASS macro_s1: 4 pins at 221.3 ps, offset -64.9 ps against the nominal 286.3 ps, limit +-120
   PASS macro_s2: 4 pins at 225.6 ps, offset -60.6 ps against the nominal 286.3 ps, limit +-120
   PASS macro_s3: 4 pins at 219.0 ps, offset -67.3 ps against the nominal 286.3 ps, limit +-120

A sign-off run of the slack and electrical checks on this layout passed both
(36 and 13 items). The ECO's 13 clock path buffers are not named ``hold*`` and
are left out of the share. The macros have a typical view only, so figures on
macro paths are estimates.
