spares-01: the spare-cell stage
===============================

Release 2.0 is rebuilt from the revision 2 RTL with spare cells, so that the
next functional fix can be made in metal only. ``flow/spare_cells.tcl`` runs
at the end of the clock tree stage's preparation (``flow/cts.tcl``), after
placement, timing repair and the root buffer, and before the tree is built.
It reads the band's rows and every placed cell, puts the spare clusters on
free sites nearest to their points (within 10 rows), ties their inputs low on
two tie cells a cluster, joins the spare flops' clock pins to the net of the
root buffer and fixes the spares. Gates and tie nets are marked dont-touch
at once, the spare flops in ``flow/post_cts.tcl`` once the tree is built. The
plan is in the specification, section Spare cells.

First layout
------------

The first layout used the grid and cluster that the plan gave before its
review: 7 x 5 tiles, and clusters of 3 AO21, 3 NOR2, 2 AO22, 2 NAND2,
2 INV, 2 BUFx2, 1 SDFHx1 and 2 TIELOx1. The control region (10th to 90th
percentile of the CSR and APB bridge cells) came out at x = 58.2 to 140.2 um,
y = 108.0 to 153.4 um on this placement, which holds 8 tile corners, so the
stage placed 731 cells in 43 clusters. The first try stopped at once on
``setPlacementStatus FIXED``, because the database calls a fixed instance
``FIRM``.

On the clock tree database (written to DEF) every register had a spare of
every kind within 20.9 um, but the revision 2 sample did not fit near every
register:

.. code-block:: text

   kind buf        spares   86  worst 20.9 um at u_rx_stage.word_data\[490\]$_DFF_P_ (2.5, 144.2)  over 0
   sample ao21=19,nor2=16,nand2=8,inv=5,buf=10,ao22=4,scan_flop=4  worst reach 69.2 um
     at u_rx_stage.word_data\[0\]$_DFF_P_ (2.7, 175.8)  planned 60 um  over 150

The review of the plan had found the same shortage near the CSR registers
(design review P5): the sample needs 19 AO21 and 16 NOR2, which the clusters
held only three at a time.

Fix
---

Each cluster now carries 4 AO21 and 4 NOR2, and the band grid went to 8 x 5
tiles of 19.6 x 18.5 um. With the same control region (10 tile corners on the
finer grid) the stage placed 950 cells in 50 clusters. That placement was
routed as route-08 and again, with the same spares, as route-09, the release
2.0 layout. The check on the route-09 final DEF:

.. code-block:: text

   layout build/layout/final/dfr_top.def, 12146 registers, planned distance 30 um
   kind ao22       spares  100  worst 18.7 um at u_frame_aligner.group_index\[23\]$_DFF_P_ (21.5, 143.6)  over 0
   kind ao21       spares  200  worst 18.5 um at g_slice\[0\].u_slice_monitor.tcm_status_received\[0\]\[2\]$_DFFE_PP_ (41.1, 180.1)  over 0
   kind nand2      spares  100  worst 18.7 um at u_payload_stage.pl_data\[73\]$_DFF_P_ (59.8, 162.5)  over 0
   kind nor2       spares  200  worst 17.8 um at ...u_biae_counter.snapshot\[24\]$_SDFFE_PP0P_ (139.1, 162.0)  over 0
   kind inv        spares  100  worst 18.5 um at u_rx_stage.word_data\[430\]$_DFF_P_ (2.5, 106.4)  over 0
   kind buf        spares  100  worst 18.8 um at u_frame_aligner.group_mfas\[56\]$_DFF_P_ (21.9, 144.4)  over 0
   kind scan_flop  spares   50  worst 19.3 um at u_frame_aligner.window_older\[9\]$_DFF_P_ (20.8, 162.8)  over 0
   spares ao22 100, ao21 200, nand2 100, nor2 200, inv 100, buf 100, scan_flop 50, tie 100, total 950
   sample ... worst reach 52.6 um at u_rx_stage.word_data\[0\]$_DFF_P_ (2.7, 175.8)  planned 60 um  over 0
   check_spares: PASS

The worst reach of the sample is at the band's north-west corner, where a
register has only a quarter of the clusters around it. At the four relearn
registers of revision 2 (x = 55.6 to 61.9 um, y = 108.0 to 119.9 um) the
whole sample lies within 22.5 to 27.2 um, so revision 2 could be remade from
the spares within 30 um.

``make check-spares-bad`` removes the spares whose origin lies in x = 50 to
110 um, y = 115 to 155 um (310 cells) from a copy of the final DEF, and the
check fails on it as it must:

.. code-block:: text

   check_spares: FAIL, registers farther than 30 um from a spare: ao22 591, ao21 548, nand2 201,
     nor2 205, inv 557, buf 474, scan_flop 777

Counts
------

==============================  =========  =========
figure                          first      route-09
==============================  =========  =========
clusters (band grid, control)   35 + 8     40 + 10
spare cells                     731        950
of them tie cells               86         100
spare scan flops                43         50
spare area                      70.8 um2   91.1 um2
worst distance, any kind        20.9 um    19.3 um
worst reach of the sample       69.2 um    52.6 um
==============================  =========  =========

The 950 cells are 1.47% of the 64,649 standard cells of route-09 and 0.98%
of its cell area. Sign-off's netlist checks (structure, equiv, rtl) named
none of the spares, so the configuration has no ``[[allow]]`` entry for them.
The tie nets carry 19 or 20 pins each, and repair left them as they are
(``tools/README.rst`` quotes the repair's note on them).

Not checked
-----------

No metal-only fix was made on this base, so the plan's clock edits for a
used spare flop and the reroute of a remade revision 2 are worked in the
review only. The sample's reach counts cells by kind within a distance, and
does not route them.
