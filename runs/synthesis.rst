First synthesis and the choice of TCM_LEVELS
============================================

The first synthesis of the full RTL (commit f26b855, every unit wired in
``dfr_top``) was run at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, once for each accepted ``TCM_LEVELS`` (0, 1 and 2), by
``make cells-sweep``. Each run took about 15 seconds on four threads. The
netlists keep every register of the RTL under its own name and polarity, use
LVT and RVT cells only (no SLVT), and map every flop to ``DFFHQNx1`` to
``DFFHQNx3`` so that layout can swap in the scan flops. The tools behind each
step are listed in ``tools/README.rst``.

Cell counts
-----------

Counts are leaf cells per instance under ``dfr_top``. The glue row holds the
cells that synthesis places at the top level, mostly inverters behind the
QN-only flops.

==========================  ==========  ==========  ==========
Instance                    TCM 0       TCM 1       TCM 2
==========================  ==========  ==========  ==========
``u_frame_aligner``         10,416      12,262      10,270
``g_slice[0..3]`` (4 x)     9,692       14,930      21,236
``u_history``               5,252       5,338       5,364
``u_csr_core``              2,849       4,181       4,551
``u_through_bus``           1,584       1,584       1,584
``u_slice_tracker``         1,541       1,547       1,537
``u_payload_stage``         587         587         588
``u_rx_stage``              516         516         516
``u_apb_bridge``            194         194         191
``u_backward_report``       115         164         221
reset and clock wrappers    16          16          16
``dfr_top`` glue            1,896       1,954       1,871
**total**                   **34,658**  **43,273**  **47,945**
registers                   9,326       10,734      12,142
cell area (um2, no macros)  5,154       6,265       6,970
==========================  ==========  ==========  ==========

Each TCM level adds about 1,300 to 1,600 cells per slice monitor, against the
1,200 of the plan. Note that the frame aligner moves by up to 2,000 cells
between runs (10,270 to 12,262) with no change to its RTL, because its
512-bit rotator is mapped for timing and takes other multiplexer trees as the
rest of the design changes. About a quarter of every netlist is inverters
(11,080 of 43,273 at TCM 1), because the ASAP7 flops that have a scan twin
give only an inverted output (QN).

Choice
------

``TCM_LEVELS = 2`` comes nearest the planned 50,000 cells (47,945, 4% under).
TCM 1 lands 13% under even with the rotator's noise added to it, so the choice
does not depend on that noise. The planned size stands, and nothing is padded
or cut. The default of ``dfr_top`` must become 2 so that the bench, the
sign-off RTL match and synthesis all build the same design. Until then
``make synth`` builds the RTL default (1).

Timing at SS
------------

Synthesis judges timing by its own estimate of the layout, which buffers
high-fanout nets as layout would. The raw timing of the netlist, with ideal
clocks and wire loads by fanout only, is shown beside it.

=========  ==================  ==========================================================
Setting    Estimate slack      Latest paths
=========  ==================  ==========================================================
TCM 0      +1.7 ps             slice monitor saturating counters (``u_sm_iae_counter``)
TCM 1      +0.7 ps             ``pl_data`` output ports, then ``u_csr_core`` read mux
                               (``access_word`` to ``rsp_rdata``, +4.3 ps)
TCM 2      -12.4 ps            ``u_csr_core`` read mux (``access_word`` to ``rsp_rdata``)
=========  ==================  ==========================================================

Without buffering, the worst raw paths are the wide saturating counters:
``u_path_delay.count`` in a slice monitor at TCM 0 (-121 ps), and
``u_csr_core`` ``fas_err_count`` and ``oof_count`` at TCM 1 and 2 (-136 ps and
-81 ps). In each, the all-ones detect of the counter drives 40 or more loads
unbuffered, so they should close once layout buffers that net. The overhead
history's compare to change-flag path (``compare_row`` to ``ev_change``)
arrives at about 843 ps of 889. No path is far over the period, so no unit
needs another pipeline stage now. The two to watch in layout are the CSR read
mux and the history compare.

Checks
------

The equivalence check proved the TCM 1 and TCM 2 netlists equal to the RTL
(replace mode, several clocks, about 20 seconds each). The TCM 0 netlist was not
checked. The check was seen to fail (exit 1) on a test netlist in which one
XNOR gate had been changed to XOR.

The sign-off early check on the TCM 1 and TCM 2 netlists passed lock,
constrained and exceptions in both modes. Its sdc check failed with the
committed configuration, because no port limit covers the functional ports in
shift mode (they are strobed on ``scan_clk`` with a 4 ns budget there). With
those port limits added to a working copy of the configuration, and the scan
chain ports given limits for functional mode, all four checks passed.

Not run here: gate-level simulation of these netlists, the crossing and
structure checks (they need a layout), and timing with a clock tree.
