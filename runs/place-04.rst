place-04: the derivative's floorplan at placement and global route
===================================================================

The derivative's floorplan was judged at placement before any detailed
route, on the netlist of synth-03 (commit eba69d1, ``make m8-place`` and
``make m8-congestion``). Four macros stand in each bank, every one with its
pins west into a channel of its own:

::

  Outline: die 0 0 161.298 268.920, core 2.160 2.160 159.138 266.760, cells 7396.4 um2
  Floorplan: pin channels 5.994 um
  Floorplan: 2339 pins placed, macros fixed, 8 channels blocked

.. image:: ../doc/layout_placed_m8.png
   :width: 300

The CI floorplan check passed on the placed DEF (eight macros in two banks,
R0 south and MX north, eight channels blocked and empty, rows 156.98 um wide,
pins on their sides, 16 chains over 12,159 flops).

Placement
---------

=============================  ===========  ==========
At placement (SS, 800 ps)      4.0          derivative
=============================  ===========  ==========
setup WNS (estimate)           +41.6 ps     +37.2 ps
cells                          55,004       56,764
cell area                      8,365.7 um2  8,582.6 um2
rows outside the halos filled  57.7%        59.2%
SLVT share                     4.7%         2.4%
=============================  ===========  ==========

Global route
------------

Congestion of the global route on the placed design, by layer (GCells over
capacity):

=======  ===  ==========
Layer    4.0  derivative
=======  ===  ==========
M2       43   62
M3       21   41
M4       65   139
M5       13   8
M6       19   68
M7       10   5
total    171  323
=======  ===  ==========

The largest overflow is 5 horizontal and 4 vertical tracks (4.0: 5 and 3).
Of the congestion report's entries, 233 lie in the band and one over each
bank (4.0: 146 in the band, 1 and 2 over the banks), so the pin channels and
the M5 to M7 tracks over the macros carry the 525-pin escapes. The extra overflow is in
the band, on M4 and M6, where the 2,048 write-data multiplexers sit at the
bank mouths and the band is 1.5 points fuller. An earlier trial on a
snapshot of the RTL without the ``write_high`` registers gave 173 in all and
21 over the banks, at the macros' band ends.

The router took this placement to 0 violations (route-13), so the floorplan
stood and was not redesigned.
