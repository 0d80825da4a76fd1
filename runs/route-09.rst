route-09: the release 2.0 layout
================================

route-09 is revision 2 built from its RTL on the release 1.0 floorplan, with
the 950 spare cells of run spares-01 and the constraints read again after the
clock schedule (run route-08). Floorplan, grid, clock plan, scheduled groups
and the shift-mode hold ECO stage are release 1.0's, and the schedule was
derived again on this layout by the clock tree stage. ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 8db8f31 rebuilt the
same layout byte for byte (the final DEF and netlist equal the working
build's) and ended in SIGNOFF PASS (run signoff-08):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 292 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  mutants      2 of 2 items passed, 1533 s
   figures: ... cell_area_um2=9256.5 wire_length_um=8.2605e+05 power_mw=150.72 setup_slack_ns=0.087691 hold_slack_ns=0.009132 ...
   SIGNOFF PASS dfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Outline, pins and pin order
---------------------------

``make release-1.0-layout`` builds release 1.0 from its commit (c8b9c61) with
its own scripts, in 5 minutes, and its final DEF equals route-06's. Sign-off's
frozen check (``[frozen]`` in ``signoff/dfr.toml``, keep outline, pins and
pin_order) compares route-09 with it and passes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed

``doc/pins.rst``, generated from route-09, differs from the route-06 table only
in the run name.

Before and after
----------------

route-06 is release 1.0 (sign-off run signoff-06), eco-01 is release 1.1
(signoff-07) and route-09 is release 2.0 (signoff-08). Setup, hold, IR drop
and power are sign-off's, the read path is OpenSTA on each extracted layout
(``make read-path``, no OCV), and the rest comes from the own checks.

===================================  ================  ================  ================
figure                               route-06          eco-01            route-09
===================================  ================  ================  ================
setup, func, SS                      +81.9 ps          +58.3 ps          +87.7 ps
setup, shift, SS                     +788.2 ps         +788.2 ps         +788.1 ps
hold, func, SS / FF                  +33.2 / +11.4 ps  +33.0 / +11.3 ps  +41.8 / +11.7 ps
hold, shift, SS / FF                 +14.2 / +2.5 ps   +14.3 / +2.8 ps   +10.6 / +9.1 ps
read multiplexer, SS (OpenSTA)       +70.1 ps          +50.0 ps          +94.7 ps
read multiplexer hold, FF (OpenSTA)  +57.1 ps          +49.9 ps          +56.5 ps
insertion max at SS                  333.0 ps          333.1 ps          327.7 ps
unscheduled skew, port spread        42.0, 23.1 ps     42.0, 23.1 ps     36.1, 22.7 ps
hold buffers, share of cell area     8.30%             8.29%             8.19%
SLVT share of cells                  4.13%             4.14%             3.26%
IR drop VDD / VSS                    1.76 / 1.68%      1.76 / 1.68%      1.57 / 1.67%
standard cells                       63,760            63,817            64,649
cell area                            9,207.8 um2       9,214.0 um2       9,256.5 um2
spare cells                          0                 0                 950
utilization of the band's rows       63.5%             63.6%             63.9%
power at the workload (estimate)     150.7 mW          150.7 mW          150.7 mW
===================================  ================  ================  ================

The worst functional setup path is now a TCM counter's increment loop:

.. code-block:: text

   Startpoint: g_slice[2].u_slice_monitor.g_tcm[1].u_tcm_monitor.u_biae_counter.increment_q[0]$_SDFF_PP0_
   Endpoint: g_slice[2].u_slice_monitor.g_tcm[1].u_tcm_monitor.u_biae_counter.count[14]$_SDFF_PP0_
                                           0.0877   slack (MET)

The CSR read multiplexer, the worst path of the earlier releases, gained
44.7 ps against eco-01. Revision 2's read terms now come out of synthesis with
the rest of the multiplexer instead of as gates in front of the D pins, and
its worst end moved to ``rsp_rdata[2]``.

Worst hold
----------

Release 1.0's worst hold was +2.5 ps in shift mode at FF, from ``scan_in[0]``
into the first flop of chain 0. Read again on route-09, the worst hold is of
the same kind, +9.1 ps from ``scan_in[7]`` into ``u_csr_core.lof_count[22]``,
the first flop of chain 7:

.. code-block:: text

                    0.2497 ^ g_slice[3].u_slice_monitor.u_sm_bip_counter.snapshot[23]$_SDFFE_PP0P_/CLK   (reference)
   0.0115    0.2612 v scan_in[7] (in)
   0.0294    0.2906 v load_slew5162/Y (BUFx2_ASAP7_75t_R)
   0.0173    0.3079 v u_csr_core.lof_count[22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                    0.2890 ^ u_csr_core.lof_count[22]$_DFFE_PP_/CLK
                                           0.0091   slack (MET)

The port delays count from the reference register, here at 249.7 ps, while
the chain's first flop is clocked at 289.0 ps, 39.3 ps later. The path holds
only the port, its slew buffer and the wire, 58.2 ps in all. In release 1.0 the same gap was
36.6 ps (``u_frame_aligner.position[4]`` against a reference at 248.5 ps). The
ECO stage repairs shift-mode hold only on ends that miss, with a margin just
under zero, so an end that meets by a few picoseconds keeps what the layout
gives it. The next ends are the APB request registers into the CSR (+9.9 ps)
and rx inputs (+11.2 ps).

Other checks on route-09
------------------------

* Own checks (``make own-checks``): clock report (insertion 327.7 ps, skew
  36.1 ps, port spread 22.7 ps, every group and macro slice within its
  window), cell shares, the four-state reset check, the scan shift simulation
  of all 16 chains (12,146 scan flops, 868 cycles, 50 spare flops off the
  chains) and the spare-cell check (run spares-01).
* ``make equiv-layout LAYOUT_NETLIST=build/layout/final/dfr_top.v``: the
  project's own equivalence target proves the routed netlist, spares
  included, equal to the RTL with ``scan_en = 0`` (``tools/README.rst``).
* Views (run views-04): ``make check-views`` passed, LEF pins exact, Liberty
  arcs within 3.7 ps (SS), 2.6 ps (TT) and 2.3 ps (FF) of OpenSTA, both SDCs
  clean, and ``make check-views-bad`` failed on each broken copy. A first
  check of the route-08 views ran while route-09 overwrote the final files
  and compared the two layouts with each other (7,860 arcs off). It was
  discarded, and the check was run again on route-09 alone.

Not run or estimated
--------------------

Macro paths and power rest on the typical-only macro view and are estimates.
The DRC deck samples 92 of the die's 459 windows. Scan capture is not timed.
