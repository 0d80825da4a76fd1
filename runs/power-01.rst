power-01: release 2.1's power by component
==========================================

Release 2.1 (commit 05f0acf) was rebuilt in a clean clone with ``make
eco-final`` and ``make eco-source`` at that commit, and only sign-off's power
check was run on the ECO layout (``signoff run signoff/dfr_revision3.toml
--only power``). The flow rebuilt route-09 and eco-02; the check's total
equals the one recorded in signoff-09 and signoff-10. The figures are the base
of the release 3.0 plan (specification, section Power).

::

  PASS  power        4 of 4 items passed, 466 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  figures: power_mw=150.73

From its report.json (mW): internal 72.08, switching 12.55, leakage 2.11,
clock 6.97, sequential 20.12, combinational 9.16, macro 114.49, pad 0. The
workload ran 11,045 ns. Power outside the macros is 150.73 - 114.49 = 36.24 mW.

``scripts/power_breakdown.py --macro-mw 4`` on the check's
``power/instances.tsv`` sums each instance by cell class and by unit. The
macros' 114.49 mW are 64.00 added by sign-off, 48.42 of clock edges and 2.06
of leakage; the counters are the flops of the sixty saturating counters
(fifteen a slice)::

  By cell class                                        mW    cells
  macros                                          114.489       16
  flops                                            20.115    12196
  clock buffers and inverters                       6.935      750
  other logic                                       4.426    99200
  port buffers                                      2.628     2284
  hold buffers                                      2.110     9340
  clock gates                                       0.025       15

  Flops, by unit                                       mW    cells
  u_frame_aligner                                   5.879     2292
  slice monitors, counters                          5.549     4080
  u_through_bus                                     1.673     1056
  slice monitors                                    1.648     1180
  u_slice_tracker                                   1.372      629
  u_rx_stage                                        1.188      513
  u_payload_stage                                   1.176      549
  u_csr_core                                        0.764      641
  u_history                                         0.657     1013

Of the 9,340 hold buffers, 4,545 end at flop D pins (1.29 mW) and 4,371 on
scan paths (0.74 mW), traced through the final netlist. 815 flops draw under
0.6 uW, which marks a stopped or slow clock: the history's new-word and
readout registers, the CSR access registers and the APB bridge on ``pclk``.

What this run did not do: no other check of sign-off, and no own check, was
run on this build, since release 2.1 was signed off by signoff-10.
