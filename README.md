# Bangkok-DFR

Bangkok-DFR is the receive side of one 400G line port: the OTUC4 deframer and
ODUCn path monitor. It finds the frame in the 512-bit word stream from the FEC
block, rotates it onto word boundaries and passes every word east to the ODU
switch with frame, row and MFAS tags. It tracks the four OTUC slices, checks
section, path and two TCM levels in each, returns BEI, BDI and delay
measurement bits to the egress framer, and keeps one multiframe of overhead in
sixteen SRAM macros so that software can see which bytes changed. The
neighbor's 528-bit through-bus crosses the block in two flop stages. The block
is built flat in ASAP7 for 1.125 GHz at SS (0.63 V, 100 C).

![Routed layout: sixteen history macros in two banks, logic in the band between them](doc/layout_routed.png)

**Status: release 3.0, signed off.** Release 3.0 is revision 3 (the
`CONTROL.force_bdi` bit and `ID` 0x0DF4_0203) rebuilt from its RTL to recover
power, on exactly release 1.0's outline, pins and pin order. The sixteen
history macros are clocked through their own clock gates, which open only in
the cycles in which a macro is read or written, and each slice monitor's
fifteen counters share one gate that opens only around their event cycles
(specification, section Power). At the workload it draws 95.02 mW against
release 2.1's 150.73 mW, and 28.74 mW outside the macros against 36.24 mW
(20.7% lower). `ID` is unchanged, because software sees no change, so
release 3.0 is told apart from release 2.1 only by its release record and
commit. Release 3.0 is commit be0df19. `make signoff SIGNOFF_ARGS=--record`
on the working build of commit 7590901 rebuilt every stage, passed the own checks
and ended in SIGNOFF PASS with every goal met (run signoff-11, layout
route-10). The same from a clean checkout of be0df19 rebuilt the layout byte
for byte and passed again with equal recorded figures (signoff-12), and
`signoff run signoff/dfr.toml --release` on that build passed with nothing
left unrun and all 18 recorded figures matching (`runs/release-3.0.rst`). No
row stands in `signoff/pending` or `tb/pending`; what was not run or is an
estimate is listed below.

Release 2.1 (commit 05f0acf) was revision 3 made in metal only on the
release 2.0 layout, from 51 of its spare cells (`doc/spares_revision3.png`).
Its record (`runs/release-2.1.rst`) lists V7 and V8 among the masks kept, but
its frozen check named only the layers M8 and M9, so V7 and V8 were unchanged
by construction (the fix was routed on M1 to M7 and the grid was not
touched), not by that check.
Release 2.0 (commit 23ba4a7) is revision 2 rebuilt from its RTL with 950
spare cells in 50 clusters. Releases rebuild from their commits, since tags
may not travel with the repository: `git checkout c8b9c61 && make signoff`
gives release 1.0 (route-06, run signoff-06), `git checkout f0a87ea && make
signoff` gives release 1.0 and then release 1.1, revision 2 as an ECO on that
layout (eco-01, run signoff-07), `git checkout 23ba4a7 && make signoff` gives
release 2.0 (route-09, run signoff-08), `git checkout 05f0acf && make
signoff` gives release 2.0 and then release 2.1 (eco-02, run signoff-10), and
`make signoff` on this tree gives release 3.0 (route-10). Each needs the same
tools as today, and the ECO releases also need `patch`. The sign-off of an
earlier release at its own commit now fails the lock check, because the
specification's locked testbench is now revision 3's and their own benches
are older; those runs were not repeated here.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0 |
|---|---|---|---|---|---|---|
| Power at the workload | at most 100 mW (3.0) | 150.7 mW | 150.7 mW | 150.7 mW | 150.73 mW | 95.02 mW |
| Power outside the macros | 10% below 2.1 (3.0) | | | | 36.24 mW | 28.74 mW (20.7% lower) |
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word |
| Cells (synthesis) | about 50,000 planned, 75,000 at most | 47,929 | 47,903 and 57 by the ECO | 47,903 | 47,903, and 51 spares used | 49,416 |
| Outline, pins, pin order | release 1.0's | 161.298 x 268.920 um | unchanged | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) |
| Setup at SS, functional and shift | no violation | +81.9 ps, +788.2 ps | +58.3 ps, +788.2 ps | +87.7 ps, +788.1 ps | +44.1 ps, +788.1 ps | +83.1 ps, +814.5 ps |
| Hold at SS, TT and FF, both modes | no violation | +2.5 ps (shift, FF) | +2.8 ps (shift, FF) | +9.1 ps (shift, FF) | +9.1 ps (shift, FF) | +5.1 ps (shift, FF) |
| Hold, functional at FF | no violation | +11.4 ps | +11.3 ps | +11.7 ps | +11.7 ps | +9.0 ps |
| Insertion delay at SS, every sink | 350 ps | 333.0 ps | 333.1 ps | 327.7 ps | 327.8 ps | 332.2 ps |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 42.0 ps | 42.0 ps | 36.1 ps | 36.2 ps | 34.9 ps |
| Port registers from the mean arrival | 30 ps | 23.1 ps | 23.1 ps | 22.7 ps | 22.8 ps | 13.7 ps |
| Scheduled offsets (7 groups, 110 sinks) | within ±120 ps | −66.6 to +30.0 ps | −66.6 to +30.0 ps | −83.4 to +27.4 ps | −83.5 to +27.4 ps | −78.5 to +17.0 ps |
| Hold buffers, share of standard-cell area | under 10% | 8.30% | 8.29% | 8.19% | 8.19% | 8.62% |
| SLVT share of cells | 25% | 4.13% | 4.14% | 3.26% | 3.26% | 4.81% |
| Static IR drop per rail, 4 mW per macro | 3% | 1.76% VDD, 1.68% VSS | 1.76%, 1.68% | 1.57% VDD, 1.67% VSS | 1.57%, 1.67% | 1.48% VDD, 1.58% VSS |
| Router violations, LVS | none | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules |
| Coverage, lines and branches | 90% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% |
| Mutants, all and control logic | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Spare cells, distance of each kind from every register | 30 um planned | none | none | 950, 19.3 um at most | 899 left, 28.5 um at most | 950, 19.2 um at most |
| Spares for a fix of revision 2's size | 60 um planned | | | 52.6 um | 68.9 um | 54.9 um |

Runs: release 1.0 from route-06 and signoff-06 (commit 2dd2fbc), release 1.1
from eco-01 and signoff-07 (commit 62ed15a), release 2.0 from route-09 and
signoff-08 (commit 8db8f31), release 2.1 from eco-02 and signoff-09 (commit
b7f9876), repeated by signoff-10 on commit 05f0acf, and release 3.0 from
route-10 and signoff-11 (commit 7590901), repeated by signoff-12 and
release-3.0 on commit be0df19. Setup, hold, power, IR, DRC,
LVS, coverage and mutants are sign-off's figures, the clock, share and spare
figures the own checks on the same layout. The scheduled offsets of release
3.0 are the macro slices (63.1 to 78.5 ps early), the rotator's offset copies
(50.7 ps early), the history compare control (41.9 ps early) and the BIP-8
word parity (17.0 ps late), each in `doc/offsets.rst` with its slack before
and after. The word parity group stops short of its 30 ps, because its delay
stages stop where a sink would pass 350 ps on global routes, and the gated
counter branches made the whole tree about 10 ps later.

## Power

Power is sign-off's figure at the workload's activity (the testbench's
sustained all-valid run on the final netlist with extracted parasitics, at
the typical corner). Everything on the macros is an estimate, because their
views are typical only, and sign-off adds the requirements' 4 mW to each of
the sixteen macros for the IR analysis, 64 mW in all.

| mW at the workload | Release 2.1 (power-01) | Release 3.0 (signoff-11) | Change |
|---|---|---|---|
| Total | 150.73 | 95.02 | −55.71 |
| Macros, of which 64.00 added by sign-off | 114.49 | 66.28 | −48.21 |
| Outside the macros | 36.24 | 28.74 | −7.50 (−20.7%) |
| Sequential | 20.12 | 14.75 | −5.37 |
| Clock | 6.97 | 4.74 | −2.23 |
| Combinational | 9.16 | 9.26 | +0.10 |
| Internal, switching, leakage | 72.08, 12.55, 2.11 | 17.94, 10.93, 2.15 | |
| Flops of the sixty slice counters (4,080) | 5.55 | 0.06 | −5.49 |
| Flops of the frame aligner | 5.88 | 6.23 | +0.35 |
| Other flops | 8.69 | 8.46 | −0.23 |
| Clock buffers and inverters, clock gates | 6.96 | 4.73 | −2.23 |
| Hold buffers | 2.11 | 1.90 | −0.21 |
| Port buffers, other logic | 7.06 | 7.36 | +0.30 |

The first rows are sign-off's components, the others `scripts/power_breakdown.py`
on sign-off's per-instance report (`runs/route-10.rst` has them by unit).

The macro clock gates remove 48.4 mW of clock edges that did no work: in the
workload each macro is read or written in 22 to 24 of 12,392 cycles. The
counter gate is open in 0.51% of the cycles, so the 4,080 counter flops and
their branches of the tree stop. What the gates give away: the macro paths
now run through a gate that the tree builder has to schedule from its first
level, the counter branches made the nominal tree about 10 ps later, so the
word parity group lost part of its late offset, and the hold repair keeps
12 ps in hand instead of 15 ps so that short scan links are not padded
(`runs/cts-04.rst`). Setup at SS is +83.1 ps, against +44.1 ps in release 2.1 (its worst path ran through a spare of the metal fix) and +87.7 ps in release 2.0, so against 2.0 the power recovery gives away 4.6 ps of setup, 2.7 ps of functional hold at FF and 4.0 ps of shift hold at FF.

The project's gate activity check (`make gate-activity`) runs the workload on
the RTL and counts, from the first cycle after the reset, the cycles in which
each new gate is open: every macro gate only in its access cycles, the
counter, change-map and aligner-counter gates in 0.04% to 0.51% of the cycles.
`make gate-activity-bad` shows it failing on a copy with one macro gate left
open, and sign-off's fault check runs the same case beside four faults of the
gates that the testbench catches (a late macro enable, a missing readout or
write enable, a counter gate that closes too early).

Hold buffers are the repair's `hold*` buffers and the ECO stage's
`scan_clock_delay*` buffers, counted by instance in the final DEF against the
area of every standard cell except fill, decap and taps, spares included
(`scripts/cell_shares.py`). The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and an SDC per mode) passed their check against the routed layout (run views-06; views-04 for release 2.0 and views-05 for release 2.1), and `doc/integration.rst`
gives the chip team the clock arrival, port budgets and margins, pins, spare
cells, supply, scan and reset sequences of release 3.0.

## What is closed and what is open

Closed: the specification (revision 3, with the power plan of release 3.0 and
its review), the reference model, the RTL of every unit at full size with the
macro and counter clock gates, the testbench (twelve runs, passing on the RTL
and on both netlists from random and all-ones starts, and at `TCM_LEVELS` 0
and 1 in the simulator), the gate activity check, eleven deliberate faults
(six of `force_bdi`, five of the clock gates), the unit and counter
testbenches, synthesis, the floorplan on the release 1.0 outline, power grid,
scan insertion and stitching, placement, the spare-cell stage, the clock tree
with the scheduled groups and the gated macros, routing on M1 to M7, the ECO
stage for scan shift hold, GDS, the hand-off views with their check, the
integration notes, the own checks on the release 3.0 layout (clock report,
cell shares, scan shift simulation of all 16 chains, the four-state reset
check, the spare-cell check), the project's own equivalence run on the
routed release 3.0 netlist (EQUIVALENT), and the full sign-off of release 3.0 in both modes (signoff-11).

Open: no row in `signoff/pending` or `tb/pending`. One mutant of
sign-off's draw survives the locked testbench (29 of 30 caught, above the 85%
bar): bit 0 of the row constant that selects macro (slice 0, row 3) for its
overhead read. With the macro's clock gated, the word read by mistake at row
2 stays on its output until the row 3 compare at the same MFAS, so only a
history readout of that macro between the two overhead words shows the
fault. The project's own bench `tests/benches/history_window_tb.sv`, written
from the specification after signoff-11 and run by sign-off as an extra
bench, makes twelve such readouts and catches it (30 of 30 with both
benches). At a release only the locked testbench counts, so the release run
still reports 29 of 30. Figures on macro paths and macro power are estimates,
because the macro views are typical only, and the DRC deck samples 92 of the
die's 459 windows. Capture in scan test is not a timed mode, and no ATPG was
run, so no pattern set exists for release 3.0's chains. The word parity group
reaches 17.0 ps of its planned 30 ps. The synthesized frame aligner came out
1,378 cells larger than for release 2.1 although its RTL is unchanged, so
synthesis's choices there follow timing elsewhere in the design. The
feedback classes far from critical move by 20 ps or more from one layout to
the next, so the gains of the compare-control and word-parity offsets rest on
a few layouts.

Timing across the hierarchy is sign-off's own flat timing, because the block is
one level.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the Python
tests, the four-state reset check, the testbench at `TCM_LEVELS` 0 and 1
(`make bench-tcm`), the counter testbench, sign-off's function checks, the
flow through placement with its floorplan and scan check, equivalence of the
placed netlist with the RTL, and the early sign-off check of the constraints.

Other targets: `make unit` (the unit testbenches), `synth`, `floorplan`,
`place`, `cts` (with the spare-cell stage), `route`, `eco`, `final`, `views`
(GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, an SDC per mode),
`check-views` (each view against the routed layout and its own timing, with
`check-views-bad` showing it fail on broken copies), `own-checks`,
`check-spares-bad` (the spare check failing on a layout with a region of
spares removed), `gate-activity` and `gate-activity-bad` (the clock gate
activity in the workload, and the same check failing on a copy with a macro
gate left open), `tables` (the offset table and pin positions under `doc/`,
and `port-report`, the port timing by mode and corner), `read-path`,
`pictures`, `release-1.0-layout` (release 1.0's layout from its commit, for
the frozen check), and `make signoff`, which rebuilds every stage from a clean
checkout, runs the own checks and the full sign-off
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). A `NUM_CORES` on make's command line changes the
floorplan stamp and so redoes every stage. Without it the flow runs at its
default of 8 threads, at which every run repeats exactly.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout with its Python module, Verilator, and Python 3
with pytest, and `patch` for the deliberate faults (`.ci/run` installs pytest with pip, or as the
Debian package where the system Python is externally managed, and `patch`).
The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step each one runs are listed in
`tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check, macro and clock-gate models, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage |
| `scripts/` | floorplan, clock, cell-share, spare-cell, scan-shift and view checks, pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, offset table, pin positions, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific make includes and scripts |
