route-14: the derivative at 1.25 GHz, with the functional ECO step
===================================================================

route-13's layout with the functional ECO step (commit c40d452), on the
working build. The full sign-off (``signoff run signoff/dfr_m8_1g25.toml``,
29.5 minutes) passed every check except two:

::

  ERROR frozen       0 of 1 items passed
        error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) ...
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dfr_m8_1g25: run once with --record, and commit it
  figures: ... power_mw=96.841 period_ns=0.8 setup_slack_ns=0.039045 hold_slack_ns=0.004316 ...

The frozen check reads release 1.0's final DEF with the configuration's
views, and that layout holds the 256 x 128 macro. The configuration and the
design file now list that macro too (commit 449cf60; the RTL instantiates it
without the define, and the derivative places none), and the frozen check
then passed: outline, pins and pin order equal release 1.0's. The record
check needs the first ``--record`` run, which the clean build makes
(signoff-16).

Paths at 800 ps
---------------

The worst setup path is the aligner's MFAS select, with 39.0 ps to spare.
In release 4.0 the worst was a TCM counter's increment (+73.0 ps) and the
MFAS select had +83.3 ps in the own session. Synthesis gave the aligner 138
fewer cells than for 4.0 and placement a different spread; the history's
paths are far from it.

::

  Startpoint: u_frame_aligner.window_newer[7]$_DFF_P_
  Endpoint: u_frame_aligner.group_mfas[3]$_DFF_P_
      10   12.2229    0.1230    0.1213    0.4261 v u_frame_aligner.window_newer[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       9    5.5001    0.1070    0.0926    0.5187 ^ u_frame_aligner._4757_/Y (INVx1_ASAP7_75t_R)
       ...  (AND4, AND5, AND2, AND4, AND3, AND4, INV, AND2, AO332, AO21, AO221, AO221)
                                          1.0166   data arrival time
                                          1.0556   data required time
                                          0.0390   slack (MET)

The paths of the paired history, from sign-off's final netlist and SS
parasitics in a timing session of their own (macro paths are estimates,
typical view with the 10% derate):

=========================================================  ============
Path (SS, 800 ps)                                          slack
=========================================================  ============
macro read data, half multiplexer, same macro's write      +234.2 ps
data (setup)
the same loop, hold                                        +221.3 ps
macro read data through the compare to ``ev_change``       +65.4 ps
macro gate enable (``g_port[5]``, review finding D1)       +67.4 ps
macro enable pin ``ce_in``                                 +79.1 ps
=========================================================  ============

Release 4.0's gate enable had 44.3 ps at 800 ps on route-10; decoding the
pair from row bit 1 made it shorter, not longer.

Own checks
----------

* Clock report: insertion 327.3 ps at most, skew 30.7 ps over 12,052
  unscheduled registers, port registers within 14.3 ps of the mean, macro
  groups -67.4 to -76.3 ps, register groups -45.4 and -48.4 ps; the eight
  macro gates lead the nominal tree by 126.2 to 134.9 ps.
* Cell shares: hold buffers 7.20% (8,494 buffers, 683.5 of 9,487.9 um2), SLVT
  2.75% of 66,969 cells, utilization 65.5%.
* Scan shift simulation of all 16 chains (869 cycles) and the four-state
  check (2,589 cycles) pass; 50 spare flops off the chains.
* Spares: 950, every kind within 19.2 um of every register, the revision 2
  sample within 55.8 um.
* Gate activity on the workload: each macro gate open only in its 44 or 48
  access cycles, GATE ACTIVITY PASS; the copy with macro 2's gate left open
  fails, as it should.
* Own equivalence of the routed netlist (``make m8-equiv-layout``):
  EQUIVALENT (exit 0), eight macros compared at their pins.
* Hand-off views (``make m8-views``, ``make m8-check-views``): VIEWS PASS,
  LEF 2,341 pins exact, Liberty within 3.6, 2.7 and 2.4 ps of the layout at
  SS, TT and FF, SDCs for both modes at 800 ps clean.

Against release 4.0 at 1.25 GHz
-------------------------------

Release 4.0's figures are route-12's (signoff-15 at 800 ps).

=================================  =========================  =========================
Figure                             release 4.0                derivative (route-14)
=================================  =========================  =========================
history macros                     16 x ``fakeram_256x128``   8 x ``fakeram7_256x256``
macro area                         22,471.7 um2               22,344.0 um2
pin channels                       8 of 5.804 um, shared      8 of 5.994 um, one a macro
                                   by facing pairs
setup, functional SS               +73.0 ps                   +39.0 ps
setup, shift SS                    +727.0 ps                  +725.8 ps
hold, functional SS / TT / FF      +29.2 / +20.0 / +11.7 ps   +32.2 / +19.7 / +12.3 ps
hold, shift SS / TT / FF           +12.9 / +14.1 / +6.3 ps    +15.5 / +10.7 / +4.3 ps
insertion, every sink              333.2 ps                   327.3 ps
skew, unscheduled tree             29.8 ps                    30.7 ps
port registers from the mean       11.9 ps                    14.3 ps
scheduled offsets                  -76.7 to -42.8 ps          -76.3 to -45.4 ps
hold buffers                       7.63%                      7.20%
SLVT                               6.48%                      2.75%
IR drop, VDD / VSS                 1.58% / 1.67%              1.60% / 1.78%
power at the workload              97.76 mW                   96.84 mW
cells, synthesis (sign-off)        49,459                     51,332
cells, placed                      65,906                     66,969
standard-cell area                 9,288.5 um2                9,487.9 um2
wire length                        815,931 um                 891,978 um
=================================  =========================  =========================

Power by component and by unit (``scripts/power_breakdown.py``, 4 and 8 mW
added to each macro for release 4.0 and the derivative):

=================================  ===========  ===========
mW at the workload, 1.25 GHz       4.0          derivative
=================================  ===========  ===========
total                              97.76        96.84
macros (64.00 of them added)       66.31        65.22
outside the macros                 31.45        31.63
flops                              15.71        15.79
clock buffers and inverters        5.34         5.22
hold buffers                       2.09         2.05
port buffers                       2.13         2.38
other logic                        6.12         6.15
frame aligner (all its cells)      9.64         9.64
history (all its cells)            0.39         0.40
sequential                         15.71        15.78
clock                              5.40         5.27
combinational                      10.33        10.57
internal                           19.56        19.40
switching                          12.05        12.36
leakage                            2.15         1.08
=================================  ===========  ===========

The macros' share falls by 1.09 mW: the same number of macro clock edges
(each gate opens twice as often, and there are half as many), and half the
macro leakage. Outside the macros the derivative spends 0.18 mW more, mostly
in port buffers and the history's multiplexers. Macro figures rest on the
typical-only view and are estimates.
