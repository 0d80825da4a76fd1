views-01: hand-off views of route-04 against the routed layout
==============================================================

The hand-off views were written again from the route-04 database (the final
stage at commit b9e949d, signed off in signoff-03 and signoff-04), with the
views rule of commit b6f81b5, which adds a SPEF under each corner's name. They
came out byte-identical to the views of route-04. ``make check-views`` then
compared them with the final DEF, the final GDS and netlist, and the block's
own timing at each corner, at commit 1fdd649. It took 14 minutes, with the
three corners side by side.

The kit has one set of extraction rules with a single process corner, and the
final stage extracts once, so the three SPEF files are the same extraction
under the names of SS, TT and FF. Wire RC does not change with the corner in
these views.

Results
-------

.. code-block:: text

   PASS copies: GDS and netlist equal the final layout's, 3 SPEF files hold one extraction
   PASS lef: 2341 pins and 2355 shapes in the DEF, 2341 pins in the LEF
   PASS liberty slow: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS liberty typical: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS liberty fast: 2220 setup, 2210 hold, 2442 late, 2442 early arcs within 5.0 ps, 2 accepted without a path
   PASS sdc func: 4 unconstrained endpoints as read, 4 with the clock gates passing the clock: 0 held constant by the mode, 4 bounded by set_max_delay, 0 free
   PASS sdc shift: 9764 unconstrained endpoints as read, 19 with the clock gates passing the clock: 15 held constant by the mode, 4 bounded by set_max_delay, 0 free
   VIEWS PASS

The LEF matched the DEF exactly: every pin name, direction, layer and
rectangle, and the outline. Each Liberty arc was read at zero slew, and each
output at its own wire capacitance plus the 5 fF load, then compared with
OpenSTA on the routed netlist and that corner's SPEF, one corner a session,
with the same SDC that the views were written from (no driving cells). The
difference is the view's value minus the layout's, in ps:

===========================  ===============  ===============  ===============
arc                          SS               TT               FF
===========================  ===============  ===============  ===============
setup                        -0.25 to +0.52   -0.22 to +0.79   -0.08 to +0.35
hold                         +2.51 to +3.23   +2.03 to +2.56   +1.77 to +2.20
clock to output, late        +1.50 to +3.57   +1.46 to +2.71   +1.59 to +2.27
clock to output, early       -1.17 to +0.10   -0.42 to +0.27   -0.32 to +0.17
===========================  ===============  ===============  ===============

The hold and late arcs are larger in every case, which is the safe side at
the top. Since setup and early arcs agree closely, the pattern points to a
late clock latency a few ps longer in the view's writer than in OpenSTA. The
tolerance of 5 ps covers that and the interpolation along the load axis. The
worst case at SS is the late arc of ``apb_prdata[25]`` (view 410.59 ps,
layout 407.02 ps).

Only one arc differs in kind. ``scan_in[15]`` is timed on ``clk_core`` and feeds
the first flop of the APB chain on ``pclk``. The functional SDC removes hold
between the two clocks, but the view's writer leaves out exceptions between
clocks, so the model keeps a hold arc against ``pclk`` (147 ps for a rising
input at SS). OpenSTA shows that path as unconstrained for hold and bounded by
the 888.889 ps ``set_max_delay`` for setup. The arc is listed with its reason
in ``signoff/views.accepted`` and is described in the integration notes.

Each mode's SDC was read on the routed netlist with the SS cells, with no
warning. In shift mode, OpenSTA passes no clock through a clock gate whose
``SE`` is held at 1, so 9764 endpoints behind the gates read as unconstrained.
With ``scan_en``'s value moved onto the flops' ``SE`` pins, 19 were left: the 15
clock gates' ``SE`` pins, which the mode holds at 1, and the first stages of the
four reset synchronizers, which ``set_max_delay`` bounds. Functional mode has
only those four.

``make check-views-bad`` ran the same check on three broken copies, and each
failed on its fault:

.. code-block:: text

   FAIL lef: 2341 pins and 2355 shapes in the DEF, 2341 pins in the LEF
     pin irq shapes differ: ('M7', 111040, 0, 111072, 70) ('M7', 111184, 0, 111216, 70)
   FAIL liberty slow: ...
     setup rx_valid clk_core ^ rise: view 34.36 ps, layout 14.33 ps, difference +20.03 ps
   FAIL sdc func: 5 unconstrained endpoints as read, ... 1 free
     while reading: Warning 366: dfr_top_func.sdc line 61, port 'irq_n' not found.
     unconstrained endpoint irq

The copies were a LEF with ``irq`` moved by 0.144 um, a slow Liberty with the
rising setup arc of ``rx_valid`` raised by 20 ps, and a functional SDC that
names ``irq_n`` for ``irq``. The Liberty case reused the port timing of the
run above, and the shift SDC of the last copy passed as before.

Not checked
-----------

* The GDS beyond its equality with the final GDS that sign-off judged, and
  the LEF's obstructions and antenna data.
* Liberty arcs other than setup, hold and clock to output (the clock's
  insertion, pulse width and period), pin capacitances, and the tables away
  from zero slew and the 5 fF load. The Liberty views model functional mode
  only, and no view covers scan shift timing at the top.
* The SPEF beyond its equality across the corners.
* The mode SDCs source the sign-off helper for ``at_mean_arrival``, so they
  were read with it and not on their own.

The views rule lives in a file that the floorplan stamp hashes, so its change
restamps every layout stage, and any build made before commit b6f81b5 redoes
the whole layout on its next make. In this build the layout stages were
marked up to date again by hand, because only the views rule had changed.
Before that, a first ``make check-views`` restarted the flow at the floorplan
and was stopped during placement. The floorplan and placement databases that
it rewrote were byte-identical to route-04's, apart from the copy of the
placed database, and every rewritten file was restored from the route-04
build.
