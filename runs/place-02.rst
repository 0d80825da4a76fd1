place-02: two TCM levels, dont-use list in every repair
=======================================================

Synthesis moved to two TCM levels, the setting nearest the planned size:
47,945 cells and 12,142 registers. The outline rule grows the block with it.

=========================  ==========================
synthesized cells          6,970 um2
die                        161.298 x 268.920 um (43,376 um2)
core                       156.978 x 264.600 um (41,536 um2)
pin channels               5.80 um
rows outside the halos     14,495 um2, 47.9% at the floorplan
placed                     53,591 cells, 8,306 um2, 57.3%
=========================  ==========================

Cause
-----

The first placement of this netlist ended at +58.9 ps. Its netlist held no xp
cell, but the placed design held 12,777 (6,249 of them ``INVxp33``). The flow
sets the platform's dont-use list in global placement and resizing only, so the
repair at the end of the floorplan stage and the post-placement repair_timing
chose from the whole library. The count after each stage told where they came
from::

    2_1_floorplan xp=8565
    3_3_place_gp xp=5580
    3_4_place_resized xp=5556
    3_6_place_repair_timing xp=12777

Fix
---

``flow/dont_use.tcl`` sets the list in the floorplan stage (before the outline
is computed) and before the post-placement repair. Placement then holds no xp
cell, and the rerun with unchanged inputs gave the same figures to the last
digit.

============================  ===========  ===========
                              with xp      without xp
============================  ===========  ===========
WNS at SS (ps)                +58.9        +83.5
TNS at SS (ps)                0.0          0.0
WNS before the last repair    -41.9        +9.3
cells                         53,725       53,591
cell area (um2)               8,187        8,306
SLVT share                    4.2%         3.4%
============================  ===========  ===========

The worst path is still the register read mux of ``csr_core``, from
``u_csr_core.access_word[5]`` to ``u_csr_core.rsp_rdata[23]``, 22 cells deep,
750.8 ps of arrival against 834.3 ps required. Other groups at SS: macro read
to change flag +122.7 ps, rotator +159.8 ps, slice monitors +103.7 ps, macro
inputs +181.7 ps. Hold into the macros at FF is +11.0 ps with ideal clocks.

A global route of the placement leaves 213 tracks of overflow (M2 52, M4 69,
M6 70), the tightest gcell at 107%, again in the north half of the band around
x = 60 to 80 um among the history compare nets of slices 0 and 1.

Grid
----

A static drop analysis of the placed design at SS (0.63 V), with 20% activity,
4 mW in each macro and the M9 straps as sources, read 14.9% on VDD. The worst
pins sit next to the core clock mux, which drives 7,621 clock pins alone until
the tree is built, so the whole clock net's power lands in one cell. With the
clock muxes and the clock gates given a nominal 0.05 mW, the worst drop is 2.6%
on VDD and 2.0% on VSS, still at clock gates, against the limit of 3%. The
figure that counts comes after the clock tree.

``check_setup`` lists the D pins of the four reset synchronizers' first stages as
unconstrained, but the raw resets' set_max_delay times them (+774 ps), and the
early sign-off run passes its constrained and SDC checks on this DEF. The flow's
fault check now counts an endpoint only when it has no finite slack, and
``make ci-flow`` passes.

The placed netlist (scan chains stitched, scan enable tree, port buffers) was
proved equal to the RTL with ``scan_en`` held at 0 by ``make equiv-layout``.
