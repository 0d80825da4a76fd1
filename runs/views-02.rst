views-02: hand-off views of route-06, with stand-alone SDCs
===========================================================

``make views`` and ``make check-views`` in the clean checkout of commit 2dd2fbc
that gave route-06 and signoff-06. The views rule now writes each mode's SDC
from the final layout (``scripts/write_view_sdc.tcl``), with the register
nearest the mean clock arrival named as the reference pin of every port
delay, so the SDCs no longer need the sign-off tool's helper. Everything else
is as in views-01.

.. code-block:: text

   PASS copies: GDS and netlist equal the final layout's, 3 SPEF files hold one extraction
   PASS lef: 2341 pins and 2355 shapes in the DEF, 2341 pins in the LEF
   PASS liberty slow: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS liberty typical: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS liberty fast: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS sdc func: 4 unconstrained endpoints as read, 4 with the clock gates passing the clock: 0 held constant by the mode, 4 bounded by set_max_delay, 0 free
   PASS sdc shift: 9764 unconstrained endpoints as read, 19 with the clock gates passing the clock: 15 held constant by the mode, 4 bounded by set_max_delay, 0 free
   VIEWS PASS

===========================  =================  =================  =================
worst difference, view less  SS                 TT                 FF
layout (ps)
===========================  =================  =================  =================
setup                        +0.73 (apb_psel)   +0.63 (apb_psel)   +0.38 (apb_psel)
hold                         +3.25              +2.55              +2.20
clock to output, late        +3.74              +2.65              +2.33
clock to output, early       -0.98              -0.41              -0.35
===========================  =================  =================  =================

The stand-alone SDCs read with no warning in a fresh session and leave the
same endpoints unconstrained as the project's SDCs did in views-01: the four
reset synchronizer first stages, bounded by ``set_max_delay``, and in shift
mode the clock gates' test enables. ``make check-views-bad`` failed on each of
its three broken copies (a moved LEF pin, a raised setup arc in the slow
Liberty, a misspelled port in the functional SDC), as in views-01. The
accepted hold arc of ``scan_in[15]`` against ``pclk`` is still there.

Not checked: LEF obstructions and antenna data, the Liberty's clock tree,
pulse-width and period arcs and pin capacitances, any arc away from its one
table point, and scan shift timing, which no view models. The three SPEF files
are one extraction. The views folder also holds the two logs of the SDC
writer, which are not views.
