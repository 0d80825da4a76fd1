route-05: useful skew on the one-cycle feedback classes
=======================================================

Until route-04 only the sixteen macro clock pins had a scheduled offset. This
run adds three register groups, chosen from the feedback classes of the
route-04 layout, and rebuilds the layout from the clock tree stage (commit
ef4b343, the same netlist, floorplan and placement).

Classes on route-04
-------------------

``scripts/feedback_paths.tcl`` timed the one-cycle feedback classes on the
routed route-04 layout with its extracted parasitics, one corner per session,
by launch and capture register group. For each group it also gives the worst
setup slack of the paths into it, out of it and within it (SS, ps):

.. code-block:: text

   class     launch             capture           SS setup  FF hold
   bip       tag_stage          bip_word             135.3     16.3
   bip       bip_accumulator    bip_accumulator      591.5     19.3
   lock      offset_copies      rotator_coarse       126.1     18.9
   lock      offset_copies      rotator_fine         179.8     20.5
   lock      lock_state         offset_copies        240.7     25.4
   history   compare_control    change_map           117.0     55.2
   history   macros             change_map           152.0    226.0
   counters  counter_increment  counter_count         91.6     18.5
   counters  counter_count      counter_count         92.2     17.9

   group            in      out     own
   bip_word         135.3   456.2   648.2
   offset_copies    240.7   126.1   628.4
   compare_control  287.1   117.0   404.1
   counter_count     91.6   271.4    92.2

The counters are bound by their own increment loop, which no offset moves. In
the three other classes the worst path starts or ends at a small group whose
other side has slack to give, so the clock tree stage now schedules them
(``flow/cts_groups.tcl``): the 51 rotator offset copies 50 ps early, the 11
history compare-control registers 40 ps early and the 32 BIP-8 word parity
registers 30 ps late. Each group is split by its leaf net, so every cluster
stays local. An early cluster gets its own buffer, fed from the ungated tap
that brings it closest to the target. A late cluster gets delay buffers in
series on its own branch, and stops before its latest sink passes 342 ps on
global routes.

Result
------

All three groups reached their targets within 1 ps on the routed layout, and
the own checks pass (``make own-checks``, final SPEF):

.. code-block:: text

   PASS insertion max 330.9 ps, limit 350 (every sink, macro clock pins included)
   PASS skew 40.2 ps over 11953 unscheduled registers, limit 80
   PASS port registers 2237, farthest +23.0 ps from the mean arrival 273.9 ps, limit 30
   offset_bip_word_ps 31.0   offset_compare_control_ps -39.8   offset_offset_copies_ps -49.6
   offset_macro_s0_ps -64.4  offset_macro_s1_ps -76.6  offset_macro_s2_ps -74.8  offset_macro_s3_ps -75.0
   hold_area_pct 8.15   slvt_pct 4.02   utilization_pct 63.39

==========================================  ==============  ==============
class worst slack, routed, extracted        route-04        route-05
==========================================  ==============  ==============
BIP-8 loop, SS setup / FF hold (ps)         135.3 / 16.3    152.6 / 19.2
lock offset, SS setup / FF hold (ps)        126.1 / 16.8    158.3 / 16.8
history compare, SS setup / FF hold (ps)    117.0 / 17.8    128.1 / 18.1
counters, SS setup / FF hold (ps)           91.6 / 17.9     95.3 / 17.2
flow's final WNS at SS / hold at FF (ps)    +89.7 / +10.2   +89.2 / +11.4
hold-buffer share                           8.48%           8.15%
insertion max / unscheduled skew (ps)       310.5 / 29.5    330.9 / 40.2
port registers from the mean (ps)           16.1            23.0
router violations                           0               0
==========================================  ==============  ==============

The history class gained only 11.1 ps of its 40 ps offset. Its worst path
still starts at the compare control, now ending at the change event flag
(``ev_change``) through the OR reduction of the change bits, whose data path
came out 17 ps longer than on route-04, 32.2 ps below the macro read path
(160.3 ps). The hold repair that the offsets need is small, and the early
groups give hold back to the paths into them, so the hold-buffer share fell.
The unscheduled skew grew by 10.7 ps and the port spread by 6.9 ps, both within
their limits. The offset table (``doc/offsets.rst``) was generated from this
layout at the time. A clean rebuild from commit 418f4cf gave the same final DEF to the
last byte. Runs route-06 and route-07 (``runs/route-07.rst``) later showed that
the BIP-8 and history gains did not hold on another layout.
