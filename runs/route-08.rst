route-08: first release 2.0 layout, port budgets on a scheduled register
========================================================================

route-08 is the first layout of release 2.0: revision 2 synthesized from the
source (47,903 cells), the release 1.0 outline held (``flow/outline.tcl``,
47.9% of the band's rows at the floorplan), and the 950 spare cells of run
spares-01 placed before the tree. Every stage ran to GDS and the views, and
sign-off's timing, logic and frozen checks passed on it (``--only
timing,logic``): setup +95.7 ps at SS, hold +12.5 ps (func, FF) and +6.0 ps
(shift, FF), outline, pins and pin order equal to release 1.0's.

Cause
-----

The own cell shares showed far more hold buffers than release 1.0:

.. code-block:: text

   PASS hold buffers 11010 (hold*, scan_clock_delay*), 855.8 um2, 9.18% of standard-cell area 9319.8 um2

The clock tree stage had inserted 8,409 hold buffers against 6,558 in
route-06, with a worst hold of -73.7 ps before repair at
``u_rx_stage.word_data[46]`` (route-06: -38.0 ps). Traced to their loads, the
extra buffers sat on the input ports: 2,885 on the rx registers (1,575 in
route-06) and 3,817 on the through-bus (2,540). At sign-off those inputs then
had 42.5 ps of hold at FF where the repair aims at 15.

The port delays are given against the register whose clock arrival is
nearest the mean (``-reference_pin``), chosen when the SDC is read. The clock
tree stage read it once, right after the tree and before the group and macro
schedules. In route-08 the choice was
``u_frame_aligner.u_byte_rotator.g_coarse[1].coarse_offset[2]``, one of the
rotator's offset copies, which the schedule then hung 46 ps early. Every input
looked 46 ps worse in hold from then on, and the repair padded for it. In
release 1.0 the choice had been a BIP-8 register outside the groups.

Fix
---

``flow/post_cts.tcl`` reads the SDC again just before timing repair, when the
schedule stands, and stops (FLW 951) if the reference is a scheduled sink or
a macro. The stop was seen on a copy of the stage with a probe group of
offset 0 around the rx registers, where the new reference lay. The next
layout is route-09.

.. code-block:: text

   Clock tree: port budgets reference u_rx_stage.word_data[279]$_DFF_P_
   [ERROR FLW-0951] port budgets reference u_rx_stage.word_data[279]$_DFF_P_, a scheduled sink   (probe copy)

Figures
-------

===================================  ==============  ==============
figure                               route-08        route-09
===================================  ==============  ==============
hold buffers, clock tree stage       8,409           6,092
hold buffers, final                  11,010          9,351
hold-buffer share of cell area       9.18%           8.19%
cell area                            9,319.8 um2     9,256.5 um2
setup, func, SS (sign-off)           +95.7 ps        +87.7 ps
hold, func, FF (sign-off)            +12.5 ps        +11.7 ps
hold, shift, FF (sign-off)           +6.0 ps         +9.1 ps
===================================  ==============  ==============

The route-08 figures come from sign-off runs with ``--only``, not from a
whole run.
