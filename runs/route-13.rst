route-13: the derivative's first routed layout
==============================================

The first full layout of the derivative (``make m8-final``, netlist of
synth-03, the flow of release 4.0 with the derivative's floorplan) routed
with 0 router violations and met hold after the ECO. The clock tree hung
the four macro groups 70.9 to 80.6 ps early. Sign-off's timing and electrical
checks (``signoff run signoff/dfr_m8_1g25.toml --only slack,electrical``)
failed twice:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst rebuffer5582/A 0.3201 ns (at most 0.32), rebuffer5583/A 0.3201 ns (at most 0.32)
        fail slew/shift/SS: 3 pins over; worst rebuffer5582/A 0.3201 ns (at most 0.32), rebuffer5583/A 0.3201 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail output_setup/func/SS: -0.003258 ns (at least 0), u_rx_stage.word_data[234]$_DFF_P_/QN to scan_out[1]; 1 of 1221 endpoints miss

Causes
------

* ``scan_out[1]`` in the functional mode. The chains are stitched by region,
  each region as a serpentine from its south edge up, so chain 1 ends at
  ``u_rx_stage.word_data[234]`` in the north half of the band, and its last
  flop drives the south edge pin through a BUFx2 and an INVx1 (129 and 138 ps
  in the flow's report). The port keeps the west edge's 355 ps budget in
  this mode. The global route estimate had the path 33 ps better than the
  routed wires gave, so the flow's repair left it.
* The slew. An INVx1 (``rebuffer5576``) drives eight inverters (20.9 fF) of
  the scan enable tree, 319.5 ps at SS against the 320 ps limit. Both modes
  hold ``scan_en`` constant, so the flow's timer gives that tree no slew and
  its repair never saw the net (the flow's session read 21 ps there).
  Sign-off holds the tree's slews to the limit.

Fix
---

A functional step at SS now comes first in the ECO stage of the derivative
(``ECO_FUNCTIONAL``, ``flow/eco.tcl``): slews within 5% of the limit are
repaired with the case on ``scan_en`` lifted, and setup ends under 5 ps are
repaired, both on the extracted wires and without moving any placed cell.
On this layout the step resized three cells and rerouted five nets. The
result is route-14.

===========================  ==========  ==========
Sign-off, SS at 800 ps       route-13    route-14
===========================  ==========  ==========
setup, functional            -3.3 ps     +39.0 ps
worst slew against limit     +0.14 ps    under
hold, shift FF               +4.2 ps     +4.3 ps
===========================  ==========  ==========
