route-06 and route-07: the review's fixes, and one group against three
=======================================================================

The review of route-05 (design review S1 to S4) found that the late group's
insertion guard used an assumed stage delay, that the register groups moved
the nominal tree after the macros had been placed on it, and that the history
class had gained less than the documents said. Commit b69aa3d hangs the groups
before the macros and takes out any delay stage that puts a sink past the
limit. Three short trials from the clock tree stage then set the remaining
values. With the limit at 342 ps on global routes five BIP-8 clusters got no
stage (group +23.0 ps). At the specification's 350 ps every cluster got one,
with four single-register clusters 11 to 14 ps past the target, which the
stage now reports. An aim of 75 ps for the macros left slice 1 at -80.3 ps on
the routed layout, and 73 ps within 5 ps kept all four inside 60 to 80 ps.
That is route-06 (commit 3d38391).

On route-06 the BIP-8 and history classes read below route-04, which had no
register group, so route-07 (commit ab07240) kept only the offset copies. Its
history class then fell to 79.5 ps. Over the four layouts each group raises its
class on average, by about 32, 21 and 12 ps, while a class far from critical
moves by 20 ps or more from one layout to the next, because the repair stops
at its margin. Commit 2dd2fbc restores all three groups, which gives route-06
again.

==============================================  ==============  ==============  ==============
routed, extracted parasitics                    route-04        route-06        route-07
==============================================  ==============  ==============  ==============
register groups                                 none            three           offset copies
BIP-8 loop, worst SS setup (ps)                 135.3           123.7           117.4
lock offset, worst SS setup (ps)                126.1           163.6           151.7
history compare, worst SS setup (ps)            117.0           111.5           79.5
counters, worst SS setup (ps)                   91.6            97.8            82.0
flow's final WNS at SS / hold at FF (ps)        +89.7 / +10.2   +67.7 / +11.1   +43.8 / +10.8
insertion max / unscheduled skew (ps)           310.5 / 29.5    333.0 / 42.0    321.1 / 40.2
port registers from the mean (ps)               16.1            23.1            25.7
macro offsets (ps)                              -61.0 to -72.0  -64.0 to -66.6  -60.4 to -74.3
register group offsets (ps)                     ..              -49.9, -45.1,   -46.7
                                                                +30.0
hold-buffer share / SLVT share                  8.48% / 3.92%   8.30% / 4.13%   8.12% / 2.51%
==============================================  ==============  ==============  ==============

The register group offsets are the offset copies, the compare control and the
BIP-8 word parity, in that order. The flow's worst setup path moved between
the layouts too: the counter loop on route-04 and route-05, the CSR read
multiplexer on route-06 (access word to read data, 67.7 ps) and the aligner's
group hit into the expected MFAS on route-07 (43.8 ps). None of them belongs to
a scheduled group. The classes' worst FF hold on route-06, timed again on
its clean rebuild at 2dd2fbc, was 19.2 ps (BIP-8), 17.6 ps (lock), 18.3 ps
(history) and 15.8 ps (counters). That rebuild gave the same SS figures as
route-06 to the last digit.
