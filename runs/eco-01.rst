eco-01: revision 2 as an ECO on the routed release 1.0 layout
===============================================================

Revision 2 adds the MFAS re-learn status and interrupt of each slice
(``STATUS[20:17]``, ``INT_STATUS[23:20]``, ``INT_ENABLE[23:20]``) and reads
revision 2 in ``ID``. The release 1.0 layout (route-06) has no spare cells, so
``flow/revision2_eco.tcl`` adds cells on all layers and moves none. It reads
the release's final database and extraction, finds the registers by name and
everything else through their pins, and edits the netlist:

* four ``relearn_last`` scan flops, one per slice, each on the clock leaf and
  scan enable of that slice's ``INT_STATUS`` register and stitched into the
  chain just ahead of it (all four land in chain 6, now 807 flops),
* the decode of ID, STATUS and the INT_ENABLE write from the executed access,
  behind one buffer per address register,
* one gate in front of each edited D pin (``int_status[23:20]``,
  ``int_enable[23:20]``, ``rsp_rdata[1:0]`` and ``rsp_rdata[20:17]``), which
  takes the revision 1 next state as one input.

The INT_STATUS and INT_ENABLE bits 23:20 were already registers of revision
1 (kept through synthesis, always 0), and the read multiplexer and the
``irq`` OR already read them, so only their next state changes. Only the new
cells were legalized, with every start cell locked, and only their nets were
routed again. Hold on the changed ends met the 8 ps margin on the placement
estimate, so no pad was added.

Cause and fix
-------------

The first layout placed each new gate at the mean position of the cells that
it connects to. The read multiplexer then missed setup at SS by 42.6 ps
(``make eco-read-path``, OpenSTA on the extracted layout):

.. code-block:: text

   85.3 1081.1 v u_csr_core._06173_/Y (OR4x1_ASAP7_75t_R)
   70.0 1151.1 v eco_rdata_next_17/Y (OR2x2_ASAP7_75t_R)
    3.9 1155.0 v u_csr_core.rsp_rdata[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        -42.6   slack (VIOLATED)

The OR gate in front of ``rsp_rdata[17]`` had been pulled toward the slice
tracker by its re-learn input and drove a long wire, and the new decode gates
loaded the weak QN pins of the address registers, which start the same
paths (``access_word[1]`` clock to output 73.5 ps before, 90.7 ps after). The
gates in front of a D pin now stand at their registers, the address taps go
through one ``BUFx2`` beside each register, and the read data gates are SLVT.
The worst read path then came to +50.0 ps, and that layout is eco-01.

Counts
------

==========================================  =======  =================
figure                                      script   sign-off (frozen)
==========================================  =======  =================
cells added                                 57       57
cells removed, resized, moved               0        0, 0, 0
nets routed again                           106      122
hold pads                                   0
router violations, antenna violations       0, 0
==========================================  =======  =================

Sign-off counts 16 more rerouted nets than the script destroyed, because the
router also moved wires of neighbouring nets. Both stay within the goals of
the revision 2 configuration (114 cells and 212 nets, about twice the
script's counts).

Before and after
----------------

Release 1.0 is route-06 with sign-off run signoff-06. Revision 2 is eco-01
with its first full sign-off (signoff-eco-01, ``signoff run
signoff/dfr_revision2.toml --record``, SIGNOFF PASS with 29 checks). The read
path rows are OpenSTA on each extracted layout (``make read-path``, ``make
eco-read-path``), without sign-off's OCV.

==============================================  ===============  ===============
figure                                          route-06         eco-01
==============================================  ===============  ===============
setup, func, SS (sign-off)                      +81.9 ps         +58.3 ps
setup, shift, SS (sign-off)                     +788.2 ps        +788.2 ps
hold, func, SS / FF (sign-off)                  +33.2 / +11.4    +33.0 / +11.3
hold, shift, SS / FF (sign-off)                 +14.2 / +2.5     +14.3 / +2.8
read path access_word to rsp_rdata, SS          +70.1 ps ([9])   +50.0 ps ([18])
rsp_rdata [0] [1] [17] [18] [19] [20], SS       96.5 92.2 90.4   67.8 61.1 59.3
                                                81.5 96.6 105.3  50.0 66.5 73.6
read path hold, FF                              +57.1 ps         +49.9 ps
insertion max at SS                             333.0 ps         333.1 ps
unscheduled skew, port spread                   42.0, 23.1 ps    42.0, 23.1 ps
hold buffers, share of cell area                8.30%            8.29%
SLVT share, utilization                         4.13%, 63.5%     4.14%, 63.6%
IR drop VDD / VSS (sign-off)                    1.76% / 1.68%    1.76% / 1.68%
cell area                                       9,207.8 um2      9,214.0 um2
scan flops, longest chain                       12,142, 804      12,146, 807
==============================================  ===============  ===============

The worst functional setup path stays the read multiplexer, now into
``rsp_rdata[18]``, which gained the OR gate of its STATUS bit. The scheduled
groups did not move (``doc/offsets_revision2.rst`` against
``doc/offsets.rst``, within 0.7 ps), and the hold-buffer share fell slightly
because the hold buffers are the same 9,489 and the cell area grew.

Other checks on eco-01
----------------------

* Sign-off's equiv and rtl checks prove the ECO netlist equal to the
  reference synthesis of the patched RTL and to the patched RTL, with
  ``scan_en = 0``. The project's own equivalence target (``make eco-equiv``)
  ended INCONCLUSIVE, as ``tools/README.rst`` records, and is not used.
* The own checks passed (``make eco-checks``): clock report, cell shares,
  utilization, the four-state reset check on the patched RTL, and the scan
  shift simulation of all 16 chains with the four new flops (871 cycles).
* The hand-off views of eco-01 passed ``make eco-check-views`` (run views-03):
  LEF pins exact, Liberty arcs within 3.7 ps (SS), 2.7 ps (TT) and 2.3 ps (FF)
  of OpenSTA, both SDCs read clean.
* signoff-eco-01 ran on the patch as it stood before the bench additions of
  the revision 2 review (design review V2 and V3). The sign-off of the release
  candidate repeats every check on the final patch.

Not run or estimated
--------------------

Figures on macro paths and the power are estimates, because the macro views
are typical only. The DRC deck ran on 92 of the die's 459 windows. LVS takes
the macros as black boxes. The ECO's hold padding judged the functional ends
on the placement estimate only, and the moved scan inputs were left to
sign-off's shift-mode timing, which passed.
