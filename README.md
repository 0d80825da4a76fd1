# Bangkok-DFR

Bangkok-DFR is the receive side of one 400G line port: the OTUC4 deframer and
ODUCn path monitor. It finds the frame in the 512-bit word stream from the FEC
block, rotates it onto word boundaries and passes every word east to the ODU
switch with frame, row and MFAS tags. It tracks the four OTUC slices, checks
section, path and two TCM levels in each, returns BEI, BDI and delay
measurement bits to the egress framer, and keeps one multiframe of overhead in
sixteen SRAM macros so that software can see which bytes changed. The
neighbor's 528-bit through-bus crosses the block in two flop stages. The block
is built flat in ASAP7 for 1.25 GHz and 1.125 GHz at SS (0.63 V, 100 C). A
derivative of the same block, from the same RTL, keeps the overhead in eight
256-word, 256-bit macros for a chip whose memory set has only those
(`doc/layout_routed_m8.png`).

![Routed layout: sixteen history macros in two banks, logic in the band between them](doc/layout_routed.png)

**Status: release 6.0 in preparation: scan capture timed and closed, and two faults of the slice monitors mended, in both products; both layouts rebuilt and signed off under all three configurations (run signoff-19, commit 3768c2d); release runs passed under all three at 6475284 and 3768c2d.**

Release 6.0 mends two faults of the slice monitors, seen at the block's
ports in both products. A delay measurement ended on the level of the
received DM bit, so a restart with a loop of 4 frames read DELAY 1 one frame
after the restart, and a start against a far end that already sent the new
bit ended at once; it now ends only where the received bit changes to the
bit sent (specification, section Delay measurement). The last row 2 word
before a loss of frame (a rehunt three cycles ahead of it) left with
`pl_lock` = 1 but lost its TCM counts and defect samples; every check now
takes it, and only that frame's results strobe is dropped (sections Slice
monitors and Defects). The RTL, the reference model, the specification and
the interface were mended together (`runs/monitor-01.rst`). The project's
extra bench `tests/benches/monitor_rules_tb.sv` (`make monitor-rules`, in CI
and in sign-off's coverage and mutant checks) fails on the old RTL and
passes on the new at two, one and no TCM levels and in the derivative, and
three deliberate faults put each old behaviour back for sign-off's faults
check. Registers and `ID` (0x0DF4_0203) are unchanged, so software can't
tell the mended function apart by `ID`.

Release 6.0 also times the capture cycle of the scan test (`scan_mode` 1,
`scan_en` 0, `scan_clk` on both clock trees) at SS, TT and FF in release
4.0's layout and in the derivative, under a third mode in all three sign-off
configurations (`constraints/capture.sdc`; specification, section Scan
capture). Timed on release 5.0's layouts, capture met setup and hold, but
the paths between the `clk_core` and `pclk` trees (synchronizer first
stages, access and response words) held only 7.4 to 13.1 ps at FF, on
launch and capture clocks that share no cell after the port and run
through different cell types. A last ECO step puts delay buffers on those
data pins at FF until each holds 25 ps (`runs/capture-01.rst`). Outline,
pins and pin order are unchanged. The release also adds a scan description
for the test team (`doc/scan.rst`, `make scan-description`), a gate activity
check judged against the accesses of the bench's own traffic and readouts,
and bench revision 4, a patch of the locked testbench for the lock
(`tests/lock/bench_revision4.patch`, `runs/bench-rev4-01.rst`).

Both layouts were rebuilt from the mended RTL (run route-15,
`runs/route-15.rst`). The derivative's first layout passed the 350 ps
insertion limit (356.7 ps), because the tree builder had hung three history
gates on a deep leaf and built their own branches below; a clock tree step
now hangs a gated branch whose registers land more than 16 ps after the
nominal arrival on an earlier level. From a fresh clone with an empty build
folder and HOME, `make layouts` rebuilt both layouts (final DEFs byte-equal
to the working build's), and sign-off gave SIGNOFF PASS under `signoff/dfr_1g25.toml`,
`signoff/dfr.toml` and `signoff/dfr_m8_1g25.toml`, 30 checks each (run signoff-19,
`runs/signoff-19.rst`); its records are in commits 6475284 and 3768c2d. A first
set of runs on the same layouts (signoff-18) failed only the faults check,
on a fault entry of the project's own (corrected in 5a23ac4). `signoff run
signoff/dfr_m8_1g25.toml --release` at 6475284 gave SIGNOFF PASS with 31
checks and nothing left unrun (run release-6.0). At 3768c2d, which adds only
the 1.125 GHz records, `--release` gave SIGNOFF PASS under
`signoff/dfr_1g25.toml` and `signoff/dfr.toml`, 31 checks each, nothing left
unrun. Release 6.0 is commit 3768c2d; the figures below are signoff-19's.

Release 5.0 (commit df64882) adds a derivative for a chip whose memory set has the
single-port 256-word, 256-bit macro (`fakeram7_256x256`) in place of the
256 x 128 one: the overhead history in eight macros, each holding two rows of
one slice, at 1.25 GHz, as a drop-in for release 4.0 with the same function,
registers, `ID`, ports, outline, pins and pin order (specification, section
Eight-macro derivative). The define `HISTORY_PAIRED`, set in the derivative's
design file `design_m8.json`, selects the paired organization in the RTL;
without it the RTL reads as release 4.0's, whose synthesized netlist and final
DEF are byte for byte unchanged. `make m8-TARGET` builds the derivative in
`build/m8/`, and `signoff/dfr_m8_1g25.toml` judges it against its own locked
limits (release 4.0's at 1.25 GHz with 8 mW in each macro for the drop
analysis). Each macro's pins face a pin channel of their own (5.99 um), the
other row's half is written back from the read that precedes every write,
and a functional ECO step repairs the last setup end and the scan enable
tree's slews on the routed database. On the working build (route-14) the
derivative meets every target: setup +39.0 ps at 800 ps, hold +4.3 ps, power
96.84 mW at the workload (goal at most 104 mW; release 4.0: 97.76 mW). From a
fresh clone of 4238dc6 with an empty build folder and HOME, `make signoff
SIGNOFF_ARGS=--record` rebuilt both layouts from the RTL in 105 minutes and
gave SIGNOFF PASS under all three configurations (run signoff-16): the
derivative's fifteen recorded figures equal route-14's, and release 4.0's
rows in `runs/signoff.csv` are unchanged. Release 5.0 is commit df64882,
which holds those rows: on that build, `signoff run ... --release` at
df64882 gave SIGNOFF PASS under each of `signoff/dfr_m8_1g25.toml`,
`signoff/dfr_1g25.toml` and `signoff/dfr.toml`, 31 checks each, nothing
left unrun and every recorded figure matched (run release-5.0,
`runs/release-5.0.rst`).

Release 4.0 (commit 74c0414) is one
layout that closes at 1.25 GHz (800 ps) for the next switch chip and at
1.125 GHz (888.9 ps) for the current one, at SS, at revision 3's function
(`ID` 0x0DF4_0203, unchanged) on exactly release 1.0's outline, pins and pin
order (specification, section Speed grade). `signoff/dfr_1g25.toml` judges it
against the grade's limits, which differ from the 1.125 GHz ones only in
`clk_core`'s period, and `signoff/dfr.toml` against the 1.125 GHz limits with
release 3.0's power goals; the functional SDC takes the period from
`CLK_CORE_PERIOD`. One RTL change (the MFAS select of the FAS search as a
tree of two-way selects, proved equal to the old one), synthesis and every
layout stage at 800 ps, and chain 15's scan ports timed on `pclk` in the
functional mode took release 3.0's worst path at 800 ps from −5.8 ps to a
worst of +73.0 ps; at 1.125 GHz the same layout has +161.9 ps against 3.0's
+83.1 ps. Power at the workload is 97.76 mW at 1.25 GHz (goal at most 104 mW)
and 94.58 mW at 1.125 GHz (3.0: 95.02 mW). Release 4.0 is commit 74c0414.
From a fresh clone with an empty build folder, `make signoff` rebuilt the
layout from the RTL and gave SIGNOFF PASS under both configurations (run
signoff-15, with the figures of the working build's route-12), and
`signoff run ... --release` at 74c0414 gave SIGNOFF PASS under each, with
nothing left unrun and every recorded figure matched (run release-4.0,
`runs/release-4.0.rst`). Sign-off's DRC also passed with four more seeds. No row
stands in `signoff/pending` or `tb/pending`.

Release 3.0 (commit be0df19) is the same function at 1.125 GHz with the
history macros and slice counters clocked only when used (specification,
section Power). Release 2.1 (commit 05f0acf) was revision 3 made in metal
only on the release 2.0 layout, from 51 of its spare cells
(`doc/spares_revision3.png`); its frozen check named the layers M8 and M9
only, so V7 and V8 were unchanged by construction, not by that check.
Release 2.0 (commit 23ba4a7) is revision 2 rebuilt from its RTL with 950
spare cells. Releases rebuild from their commits, since tags may not travel
with the repository: `git checkout c8b9c61 && make signoff` gives release
1.0 (route-06), `f0a87ea` gives 1.0 and then 1.1 (eco-01), `23ba4a7` gives
2.0 (route-09), `05f0acf` gives 2.0 and then 2.1 (eco-02), `be0df19` gives
3.0 (route-10), `74c0414` gives 4.0 (route-12), `df64882` gives 4.0 and the
derivative (signoff-16), and `make signoff` on this tree gives release 6.0's
layouts of both products (route-15), signs release 4.0's block off at both
grades and signs off the derivative. Every ECO step of the flow (scan shift
hold, the derivative's functional step and the capture step) still runs on
these layouts; the metal-only changes of releases 1.1 and 2.1 run only at
their commits. The ECO releases also need
`patch`. An earlier release's sign-off at its own commit now fails the lock
check, because the locked testbench is revision 3's and, since release 4.0,
the lock holds a second limits file; those runs were not repeated here.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0, 1.25 GHz | Release 4.0, 1.125 GHz | Release 5.0 derivative, 1.25 GHz | Release 6.0, 4.0 layout at 1.25 GHz; derivative |
|---|---|---|---|---|---|---|---|---|---|---|
| Power at the workload | at most 100 mW (3.0) | 150.7 mW | 150.7 mW | 150.7 mW | 150.73 mW | 95.02 mW | 97.76 mW (goal at most 104) | 94.58 mW | 96.84 mW (goal at most 104) | 97.92 mW; 97.63 mW (goals at most 104) |
| Power outside the macros | 10% below 2.1 (3.0) | | | | 36.24 mW | 28.74 mW (20.7% lower) | 31.45 mW | 28.30 mW (21.9% lower) | 31.63 mW | 31.60 mW; 32.42 mW (1.125 GHz: 28.44 mW) |
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0; 1.0 |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word | 6, every word; 6, every word |
| Cells (synthesis) | about 50,000 planned, 75,000 at most | 47,929 | 47,903 and 57 by the ECO | 47,903 | 47,903, and 51 spares used | 49,416 | 49,459 | 49,459 | 51,332 | 49,489; 50,753 (and 153; 108 capture delay buffers in layout) |
| Outline, pins, pin order | release 1.0's | 161.298 x 268.920 um | unchanged | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) |
| Setup at SS, functional and shift | no violation | +81.9 ps, +788.2 ps | +58.3 ps, +788.2 ps | +87.7 ps, +788.1 ps | +44.1 ps, +788.1 ps | +83.1 ps, +814.5 ps | +73.0 ps, +727.0 ps | +161.9 ps, +815.9 ps | +39.0 ps, +725.8 ps | +62.3 ps, +724.1 ps; +47.6 ps, +728.0 ps |
| Hold at SS, TT and FF, both modes | no violation | +2.5 ps (shift, FF) | +2.8 ps (shift, FF) | +9.1 ps (shift, FF) | +9.1 ps (shift, FF) | +5.1 ps (shift, FF) | +6.3 ps (shift, FF) | +6.3 ps (shift, FF) | +4.3 ps (shift, FF) | +7.8 ps; +5.0 ps (shift and capture, FF, a chain link) |
| Hold, functional at FF | no violation | +11.4 ps | +11.3 ps | +11.7 ps | +11.7 ps | +9.0 ps | +11.7 ps | +11.7 ps | +12.3 ps | +10.4 ps; +11.2 ps |
| Capture at SS, TT and FF: setup, hold, and hold between the clock trees | no violation | not timed | not timed | not timed | not timed | not timed | not timed | not timed | not timed | +724.1 ps, +7.8 ps, 24.3 ps; +728.0 ps, +5.0 ps, 23.8 ps |
| Insertion delay at SS, every sink | 350 ps | 333.0 ps | 333.1 ps | 327.7 ps | 327.8 ps | 332.2 ps | 333.2 ps | 333.2 ps | 327.3 ps | 337.6 ps; 339.6 ps |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 42.0 ps | 42.0 ps | 36.1 ps | 36.2 ps | 34.9 ps | 29.8 ps | 29.8 ps | 30.7 ps | 35.3 ps; 28.9 ps |
| Port registers from the mean arrival | 30 ps | 23.1 ps | 23.1 ps | 22.7 ps | 22.8 ps | 13.7 ps | 11.9 ps | 11.9 ps | 14.3 ps | 15.9 ps; 11.7 ps |
| Scheduled offsets (3.0: 7 groups; 4.0: 6 groups) | within ±120 ps | −66.6 to +30.0 ps | −66.6 to +30.0 ps | −83.4 to +27.4 ps | −83.5 to +27.4 ps | −78.5 to +17.0 ps | −76.7 to −42.8 ps | −76.7 to −42.8 ps | −76.3 to −45.4 ps (6 groups) | −76.0 to −36.4 ps; −73.2 to −43.8 ps |
| Hold buffers, share of standard-cell area | under 10% | 8.30% | 8.29% | 8.19% | 8.19% | 8.62% | 7.63% | 7.63% | 7.20% | 7.94%; 9.64% (capture buffers counted) |
| SLVT share of cells | 25% | 4.13% | 4.14% | 3.26% | 3.26% | 4.81% | 6.48% | 6.48% | 2.75% | 4.15%; 3.10% |
| Static IR drop per rail, 4 mW per macro | 3% | 1.76% VDD, 1.68% VSS | 1.76%, 1.68% | 1.57% VDD, 1.67% VSS | 1.57%, 1.67% | 1.48% VDD, 1.58% VSS | 1.58% VDD, 1.67% VSS | 1.43% VDD, 1.50% VSS | 1.60% VDD, 1.78% VSS (8 mW per macro) | 1.64% VDD, 1.77% VSS; 1.71% VDD, 1.93% VSS (8 mW per macro) |
| Router violations, LVS | none | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean; 0, clean |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules (five draws) | 0 in judged rules (default draw only); 0 in judged rules (default draw only) |
| Coverage, lines and branches | 90% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.5% | 99.5%, 97.5% | 99.5%, 97.9% | 99.5%, 97.5%; 99.6%, 97.6% |
| Mutants, all and control logic | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30 (30 with the extra bench), 20 of 20 | 29 of 30 (30 with the extra bench), 20 of 20 | 30 of 30, 20 of 20 | 30 of 30 (27 by the locked testbench alone), 20 of 20; 30 of 30 (28), 20 of 20 |
| Spare cells, distance of each kind from every register | 30 um planned | none | none | 950, 19.3 um at most | 899 left, 28.5 um at most | 950, 19.2 um at most | 950, 20.2 um at most | 950, 20.2 um at most | 950, 19.2 um at most | 950, 19.6 um at most; 950, 19.5 um at most |
| Spares for a fix of revision 2's size | 60 um planned | | | 52.6 um | 68.9 um | 54.9 um | 54.4 um | 54.4 um | 55.8 um | 52.5 um; 56.8 um |

Runs: release 1.0 from route-06 and signoff-06 (commit 2dd2fbc), release 1.1
from eco-01 and signoff-07 (commit 62ed15a), release 2.0 from route-09 and
signoff-08 (commit 8db8f31), release 2.1 from eco-02 and signoff-09 (commit
b7f9876), repeated by signoff-10 on commit 05f0acf, release 3.0 from
route-10 and signoff-11 (commit 7590901), repeated by signoff-12 and
release-3.0 on commit be0df19, and release 4.0 from route-12 (commit
cc43662) with signoff-13 and power-02 at 1.25 GHz and signoff-14 at
1.125 GHz on the working build, repeated with equal figures by signoff-15
from a fresh clone of 7de89e2 and by release-4.0 on commit 74c0414. The
derivative's column is route-14 on the working build (commit 460e6fe, layout
of c40d452 with sign-off's configuration of 449cf60), repeated with equal
recorded figures by signoff-16 from a fresh clone of 4238dc6 and by
release-5.0 on commit df64882. Setup, hold, power, IR, DRC, LVS, coverage
and mutants are sign-off's figures, the clock, share and spare figures the
own checks on the same layout. Release 4.0's scheduled offsets are the macro
slices (66.5 to 76.7 ps early), the rotator's offset copies (47.7 ps early)
and the history compare control (42.8 ps early), each in `doc/offsets.rst`
with its slack before and after. The BIP-8 word parity group, 17.0 ps late
in release 3.0, left the schedule: at 800 ps its class does not need it, and
the deeper tree left the insertion limit no room for its delay stages. The
mutant draw holds release 3.0's survivor again, which only the project's
extra bench catches.
Release 6.0's column is sign-off's run signoff-19 on the route-15 layouts
rebuilt in a fresh clone (`runs/signoff-19.rst`), with the own checks on the
same layouts (`runs/route-15.rst`), and the capture figures between the
clock trees from `make capture-classes` on sign-off's corner parasitics of
the same layouts. At 1.125 GHz (`signoff/dfr.toml`) the same layout gives
setup +151.2 ps, 94.72 mW and 0.785 of release 2.1's power outside the
macros. Its DRC ran the default draw only. The mutant
draw changed with the mended modules; two of its mutants survived every
bench in signoff-18 and are caught by two runs added to the monitor rules
bench (`runs/monitor-01.rst`).

## Power

Power is sign-off's figure at the workload's activity: the testbench's
sustained all-valid run on the final netlist with extracted parasitics, at
the typical corner and at the configuration's own `clk_core` period.
Everything on the macros is an estimate, because their views are typical
only, and sign-off adds the requirements' 4 mW to each of the sixteen macros
for the IR analysis, 64 mW in all.

| mW at the workload | 2.1, 1.125 GHz (power-01) | 3.0, 1.125 GHz (signoff-11) | 4.0, 1.125 GHz (signoff-14) | 4.0, 1.25 GHz (power-02) | 5.0 derivative, 1.25 GHz (route-14) | 6.0, 1.25 GHz (signoff-19) | 6.0 derivative (signoff-19) |
|---|---|---|---|---|---|---|---|
| Total | 150.73 | 95.02 | 94.58 | 97.76 | 96.84 | 97.92 | 97.63 |
| Macros, of which 64.00 added by sign-off | 114.49 | 66.28 | 66.28 | 66.31 | 65.22 | 66.31 | 65.21 |
| Outside the macros | 36.24 | 28.74 | 28.30 | 31.45 | 31.63 | 31.60 | 32.42 |
| Sequential | 20.12 | 14.75 | 14.14 | 15.71 | 15.78 | 15.84 | 16.53 |
| Clock | 6.97 | 4.74 | 4.86 | 5.40 | 5.27 | 5.38 | 5.48 |
| Combinational | 9.16 | 9.26 | 9.30 | 10.33 | 10.57 | 10.38 | 10.41 |
| Internal, switching, leakage | 72.08, 12.55, 2.11 | 17.94, 10.93, 2.15 | 17.59, 10.84, 2.15 | 19.56, 12.05, 2.15 | 19.40, 12.36, 1.08 | 19.59, 12.20, 2.13 | 20.28, 12.25, 1.10 |
| Hold buffers | 2.11 | 1.90 | 1.88 | 2.09 | 2.05 | not split | not split |
| Port buffers | 2.63 | 2.61 | 1.91 | 2.13 | 2.38 | not split | not split |
| Frame aligner, all cells | | 8.93 | 8.68 | 9.64 | 9.64 | not split | not split |

At 1.125 GHz the grade costs the current chip nothing in power: 0.44 mW less
than release 3.0, with more logic and SLVT (+0.76 mW) and smaller port
buffers (−0.70 mW). At 1.25 GHz the power outside the macros grows with the
clock, 31.45 mW against 28.30 mW (1.111 times), and the total stays 6.2 mW
under its goal. The gates of release 3.0 are unchanged: each macro gate opens
only in its access cycles and the counter gates in 0.51% of the cycles
(`make gate-activity`). The breakdowns by unit are in `runs/route-12.rst`.
In the derivative sign-off adds 8 mW to each of the eight macros, 64 mW as
before. Its macros draw 1.09 mW less than release 4.0's: as many macro clock
edges (each gate opens twice as often, for two rows, and there are half as
many) and half the macro leakage. Outside the macros it draws 0.18 mW more,
in port buffers and the history's write-data multiplexers
(`runs/route-14.rst`, by unit).

Release 6.0's layouts draw 0.16 mW (release 4.0's block) and 0.79 mW (the
derivative) more at the workload than before, the derivative mostly in
sequential power (+0.75 mW); the breakdown by unit was not run for them.

Hold buffers are the repair's `hold*` buffers and the ECO stage's
`scan_clock_delay*` and `capture_hold*` buffers, counted by instance in the final DEF against the
area of every standard cell except fill, decap and taps, spares included
(`scripts/cell_shares.py`). The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, and an SDC per mode for each grade) passed their check
against the routed layout (run views-11 on release 6.0's layouts, with the
capture SDCs), and `doc/integration.rst` gives the chip team the clock
arrival, port budgets and margins, pins, spare cells, supply, scan and reset
sequences of route-15's layouts of release 4.0's block and of the
derivative. The derivative's views have an SDC per mode at 800 ps and passed
the same check (`make m8-check-views`).

## What is closed and what is open

Closed: the specification (revision 3, with the power plan of release 3.0,
the speed grade plan of release 4.0 and their reviews), the reference model,
the RTL of every unit at full size, the testbench (twelve runs, passing on
the RTL and on both netlists from random and all-ones starts, and at
`TCM_LEVELS` 0 and 1 in the simulator), the gate activity check, eleven
deliberate faults, the unit and counter testbenches, synthesis at 800 ps,
the floorplan on the release 1.0 outline, power grid, scan insertion and
stitching, placement, the spare-cell stage, the clock tree with the
scheduled groups and the gated macros, routing on M1 to M7, the ECO stage for
scan shift hold, GDS, the hand-off views with their check, the integration
notes, the own checks on the release 4.0 layout (clock report, cell shares,
scan shift simulation of all 16 chains, the four-state reset check, the
spare-cell check, gate activity), the project's own equivalence run on the
routed netlist (EQUIVALENT), sign-off's DRC check on the layout with four
more seeds, and sign-off of the layout at both grades, in release mode at
commit 74c0414 on a layout rebuilt from a fresh clone (`runs/release-4.0.rst`).
For release 5.0: the derivative's plan and its review (D1 to D6), the paired
history under `HISTORY_PAIRED` with release 4.0's source unchanged without
it, the extra bench of the paired history (`tests/benches/history_pair_tb.sv`),
five deliberate faults of the paired branch (the locked testbench catches the
write that loses the other half), the derivative's floorplan judged at
placement and global route (`runs/place-04.rst`), its layout with the
functional ECO step, its own checks, equivalence (EQUIVALENT), views with
their check, timing-class tables, sign-off's DRC with four more seeds, and
sign-off of both layouts rebuilt from a fresh clone (signoff-16), in
release mode at commit df64882 under all three configurations
(`runs/release-5.0.rst`), and the timing-class tables on that build. For
release 6.0: the capture mode's constraints, its timing before the fix
with the class table by trees, kind and unit (`make capture-classes`), the
capture delay step in the ECO with its guard, the plan's review (K1 to K15)
with its corrections, the reset crossing entry for capture, the scan
description with its check against the shift simulation and its failing
copy, the gate activity check against the bench's traffic with a history
run and the widened-enable fault in both configurations, bench revision 4
with its runs, and sign-off of both layouts rebuilt from a fresh clone under all three
configurations (signoff-17) with the views' check on release 4.0's new views
(VIEWS PASS, capture SDCs included, run views-10), and the two monitor
mends: RTL, reference model with three new tests, specification and
interface, the monitor rules bench with five runs at every TCM level and in
the derivative (in CI), three deliberate faults of the old rules, the clock
tree step for late gated branches, both layouts rebuilt (route-15) with
their own checks, the integration notes, tables and pictures of route-15,
the capture class check on sign-off's parasitics of the new layouts, and
sign-off of both layouts rebuilt in a fresh clone under all three
configurations (signoff-19), the release runs under all three configurations (release-6.0), and
the view check of both products' new views (views-11). Not yet done for
6.0: sign-off's DRC with four more seeds on the new GDS, and the power breakdown
by unit. CI passed on a fresh clone of c3d9037 (run ci-15).

Open: no row in `signoff/pending` or `tb/pending`. Figures on macro paths and
macro power are estimates, because the macro views are typical only, and each
DRC run samples 92 of the die's 459 windows (five draws were run on release
4.0 and five on the derivative). The sign-off reports do not name the
windows they drew. Each run keeps its windows' clips, but a clip holds every
cell and wire that reaches into the window, whole, and the windows over the
macros hold almost nothing of their own, so their places could not be read
back and the union of the five draws was not counted. In the derivative a
history readout issued while the macro is busy with the other row's
read-modify-write waits two more cycles than in release 4.0 (same word,
review finding D5). No ATPG tool is on the machine, so no pattern set and
no fault coverage exist for either product's chains. In capture the macros
are on no chain and their read data is unknown to a pattern generator, and
the test protocol must hold both resets at 1 and change `scan_en` a full
period away from the capture pulse, since no mode times those pins
switching (review findings K4, K6, K12). The capture step's failure path for
too many rounds was not exercised, and in release 4.0's new layout the step
needed all four of its rounds (74, 70, 9, then no ends below 25 ps). On
sign-off's parasitics the worst ends between the trees hold 24.3 ps
(release 4.0's block) and 23.8 ps (derivative) at FF, under the step's
25 ps aim on the flow's own extraction, above the check's 20 ps. The
derivative's hold buffers take 9.64% of its cell area, near the 10% limit,
after the clock tree step moved three history gates to the nominal arrival
(`runs/route-15.rst`). The monitor rules bench reads the DM registers once
between strobes, so it does not time DM-done below frame resolution, and
the reference model does not search the first window after a core reset,
which the RTL does. Revision 3's `ID` is unchanged although release 6.0
mends two rules of its function. The gate activity check decodes the
frame itself and can't judge a run that re-hunts. In signoff-19 three mutants of
sign-off's draw survive the locked testbench alone in release 4.0's block
(27 of 30 caught, above the 85% bar) and two in the derivative (28 of 30).
The two in the mended modules (a defect filter's run count not reset, and a
delay measurement that never stops running) are caught by the monitor
rules bench. The third, as in release 3.0, is bit 0 of the row constant
that selects macro (slice 0, row 3) for its overhead read. With the macro's clock gated, the word read by
mistake at row 2 stays on its output until the row 3 compare at the same
MFAS, so only a history readout of that macro between the two overhead words
shows the fault. The project's extra bench
`tests/benches/history_window_tb.sv`, which sign-off also runs, catches it
(30 of 30 with the extra benches); at a release only the locked testbench counts.
Bench revision 4 (`tests/lock/bench_revision4.patch`) carries a test of the
top-level testbench that catches it, ready for the lock; `tb/` stays equal to
the lock in this release.
The
frame aligner's byte rotator is mapped by synthesis from the whole netlist
and moved by 1,358 cells between releases 2.1 and 3.0 with its RTL
unchanged (`runs/synth-02.rst`); it has 188 ps or more at 800 ps. The
feedback classes far from critical move by 20 ps or more from one layout to
the next, so the gains of the two register offsets rest on a few layouts.

Timing across the hierarchy is sign-off's own flat timing, because the block is
one level.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the Python
tests, the four-state reset check, the testbench at `TCM_LEVELS` 0 and 1
(`make bench-tcm`), the counter testbench, sign-off's function checks, the
flow through placement with its floorplan and scan check, equivalence of the
placed netlist with the RTL, and the early sign-off check of the constraints
at both grades. For the derivative it runs sign-off's lock, design and bench
checks, the four-state check, the gate activity check, synthesis and the flow
through placement with the floorplan check, and the early check of its
constraints.

Other targets: `make unit` (the unit testbenches), `synth`, `floorplan`,
`place`, `cts` (with the spare-cell stage), `route`, `eco`, `final`, `views`
(GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, an SDC per mode),
`check-views` (each view against the routed layout and its own timing, with
`check-views-bad` showing it fail on broken copies), `own-checks`,
`check-spares-bad` (the spare check failing on a layout with a region of
spares removed), `gate-activity` and `gate-activity-bad` (the clock gate
activity in the workload, and the same check failing on a copy with a macro
gate left open or a widened macro enable), `tables` (the offset table and pin positions under `doc/`,
and `port-report`, the port timing by mode and corner), `read-path`,
`pictures`, `release-1.0-layout` (release 1.0's layout from its commit, for
the frozen check), `timing-classes` (setup endpoints by unit and the feedback
classes of the final layout), `capture-classes` (the scan capture mode at
SS, TT and FF: both trees' insertion behind the clock muxes and the hold
ends by trees, kind and unit, failing below 0 ps or below 20 ps between the
trees; `CAPTURE_SPEF_DIR` takes a sign-off run's corner parasitics),
`scan-description` (the scan description of the routed layout, checked
flop by flop against the scan shift simulation, with
`check-scan-description-bad` showing the check fail on two exchanged flops),
`bench-revision4`, `bench-revision4-bad` and `bench-revision4-netlists`
(the testbench with the lock's patch on the RTL at three TCM levels, on the
row-constant mutant, and on the netlists), and `make signoff`, which rebuilds every stage of
both layouts from a clean checkout, runs the own checks on each and the full
sign-off of release 4.0's layout under `signoff/dfr_1g25.toml` and
`signoff/dfr.toml` and of the derivative's under `signoff/dfr_m8_1g25.toml`
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Every target also runs
on the derivative as `make m8-TARGET`, in `build/m8/`. Synthesis and layout
close at `CLK_CORE_PERIOD` = 800 ps, the Makefile's default; a run with
another period is a different layout. The own timing scripts read the
functional SDC and need `CLK_CORE_PERIOD` set in their environment. A `NUM_CORES` on make's command line changes the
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
| `tests/` | Python tests of the scripts, test cases, extra benches, deliberate faults, the derivative's macro model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional, shift and capture modes, `clk_core`'s period from `CLK_CORE_PERIOD` |
| `flow/` | layout settings and hook scripts by stage |
| `scripts/` | floorplan, clock, cell-share, spare-cell, scan-shift and view checks, pictures |
| `signoff/` | sign-off configurations of release 4.0 at two grades and of the derivative, their shared settings and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, offset table, pin positions, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific make includes and scripts |
