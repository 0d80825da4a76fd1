cts-04: the first clock trees with the macro and counter gates
==============================================================

The first two layouts of release 3.0 (commit d0f9beb and a script fix after
it), synthesized from the gated RTL (49,432 cells), stopped or missed the
macro schedule in the clock tree stage. Both were taken no further than the
records below.

First try: a held net
---------------------

The stage stopped in the late group ``bip_word``::

  [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net sched_bip_word_10_17093: net sched_bip_word_10_17093 is under dont_touch

Cluster 10 was the first ever to need a second delay stage, and the hook held
the cluster's net after the first one, so the second could not go in. The net
is now held once after the last stage (``flow/post_cts.tcl``).

Second try: the gates are too slow
----------------------------------

The stage ran to the end and the flow to a routed layout, but no tap of the
tree brought a macro slice 73 ps ahead of the nominal tree. Even hung on the
root buffer's net, slice 3 reached 283.8 ps against a target of 262.5 ps on
global routes, and hanging all four feeds there loaded the root, so that the
nominal tree went from 311.6 ps before the macros to 337.9 ps after them.
Timed on the routed layout with its extraction, the wrapper's ICGx2 LVT took
89 to 127 ps at SS from its clock pin to the macro pin, where the slice's
buffer had driven four macro pins directly before. The counter gates' four
branches, behind the same gate cell, also came out about 10 ps later than
the rest, and the tree builder balanced the tree to them: the nominal before
the macros was 311.6 ps against 301.9 ps for the same RTL without the gates.

The twenty new gates now get ICGx4 SLVT before the tree is built
(``CTS_FAST_GATE_CELL`` in ``flow/config_post_place.mk``, applied in
``flow/cts.tcl``), a cell of the same function. In the next layout (route-10)
the macro gates take 52 to 72 ps and every slice reaches its target from the
tree's first level (``clknet_0``): offsets of -71.4 to -77.6 ps on global
routes.

Third try: hold buffers over their share
----------------------------------------

With the faster gates the layout closed timing (the flow's own figures: SS
setup +77.6 ps, FF hold +10.2 ps) and sign-off's slack, electrical and power
checks passed on it, at 95.64 mW (outside the macros 29.36 mW). The clock
report passed too: insertion at most 325.5 ps, skew 29.2 ps, port registers
within 13.5 ps, macro slices 68.0 to 72.8 ps early, and the macro gates'
clock pins 125.5 to 132.7 ps ahead of the nominal tree. The word parity group
ended at +1.3 ps: the nominal tree is about 15 ps later than release 2.0's,
and the insertion cap took back every delay stage that would have put a
sink past 350 ps on global routes, as the specification allows.

But hold buffers took 11.28% of the cell area (14,356 buffers, limit 10%).
Traced through the netlist, the new ones are on scan links (QN to the next
SI): 2,058 into the TCM counters against 647 in release 2.1, about 1,500 into
the other counters against a few, and twice as many as before in the aligner,
history, CSRs, payload and tracker. On the database after the tree, such a
link with no wire to speak of held 12.9 to 13.9 ps at FF (clock to QN 30 ps,
uncertainty 10 ps, hold 6.9 ps), under the 15 ps that the repair kept in
hand, so the repair padded it. Two layouts from the same placement, with 10
and 12 ps in hand, gave:

=======================  ===========  ===========  ===========
hold in hand (ps)        15           10           12
=======================  ===========  ===========  ===========
hold buffers             14,356       10,843       10,743
hold-buffer share        11.28%       8.84%        8.80%
SS setup (flow, ps)      +77.6        +77.2        +79.0
FF hold (flow, ps)       +10.2        +5.0         +6.3
=======================  ===========  ===========  ===========

The repair keeps 12 ps in hand from route-10 on (``HOLD_SLACK_MARGIN``).
