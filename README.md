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

**Status: release 3.0 in progress; release 2.1 is the last signed-off
release.** Release 3.0 rebuilds revision 3 from its RTL to recover power: the
history macros' clocks are gated and the logic's power is cut, on release
1.0's outline, pins and pin order. Revision 3 (the `CONTROL.force_bdi` bit,
which forces BDI in the backward report, and `ID` 0x0DF4_0203) is now in the
source, with its testbench, model tests and deliberate faults
(`tests/faults/`), so `make` on this tree builds revision 3 from its RTL. No
layout of release 3.0 has been built yet, and the table below still shows the
released figures. Release 3.0 will keep `ID` 0x0DF4_0203, because software sees
no change, so it is told apart from release 2.1 by its release record and
commit only.

Release 2.1 (commit 05f0acf) is revision 3 made on the release 2.0 layout in
metal only: 51 of its spare cells in 15 clusters were connected by a scripted
ECO stage, and only the 118 nets that the fix touches were routed again
(`doc/spares_revision3.png`). `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of that commit ended in SIGNOFF PASS for release 2.0 and for
the ECO (runs signoff-10 and signoff-09), and `signoff run --release` on that
build passed (`runs/release-2.1.rst`). The ECO stage and its configuration
left the source with this change; release 2.1 rebuilds from its commit.
Release 2.0 (commit 23ba4a7) is revision 2 rebuilt from its RTL with 950 spare
cells in 50 clusters (`doc/spare_cells.png`).

Releases rebuild from their commits, since tags may not travel with the
repository: `git checkout c8b9c61 && make signoff` gives release 1.0
(route-06, run signoff-06), `git checkout f0a87ea && make signoff` gives
release 1.0 and then release 1.1, revision 2 as an ECO on that layout
(eco-01, run signoff-07), `git checkout 23ba4a7 && make signoff` gives release
2.0 (route-09, run signoff-08), and `git checkout 05f0acf && make signoff`
gives release 2.0 and then release 2.1 (eco-02, run signoff-09). Each needs
the same tools as today, and the ECO releases also need `patch`. Their
sign-off now ends in SIGNOFF FAIL on the lock check alone, because the
specification's locked testbench is now revision 3's and their own benches
are older.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 |
|---|---|---|---|---|---|
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | 6, every word | 6, every word | 6, every word |
| Cells (synthesis) | about 50,000 planned, 75,000 at most | 47,929 | 47,903 and 57 by the ECO | 47,903 | 47,903, and 51 spares used |
| Outline, pins, pin order | release 1.0's | 161.298 x 268.920 um | unchanged | unchanged (frozen check) | unchanged (frozen check) |
| Base layers, M8 and M9 | release 2.0's (2.1 only) | | | | unchanged (frozen check) |
| Setup at SS, functional and shift | no violation | +81.9 ps, +788.2 ps | +58.3 ps, +788.2 ps | +87.7 ps, +788.1 ps | +44.1 ps, +788.1 ps |
| Hold at SS, TT and FF, both modes | no violation | +2.5 ps (shift, FF) | +2.8 ps (shift, FF) | +9.1 ps (shift, FF) | +9.1 ps (shift, FF) |
| Hold, functional at FF | no violation | +11.4 ps | +11.3 ps | +11.7 ps | +11.7 ps |
| Insertion delay at SS, every sink | 350 ps | 333.0 ps | 333.1 ps | 327.7 ps | 327.8 ps |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 42.0 ps | 42.0 ps | 36.1 ps | 36.2 ps |
| Port registers from the mean arrival | 30 ps | 23.1 ps | 23.1 ps | 22.7 ps | 22.8 ps |
| Scheduled offsets (7 groups, 110 sinks) | within ±120 ps | −66.6 to +30.0 ps | −66.6 to +30.0 ps | −83.4 to +27.4 ps | −83.5 to +27.4 ps |
| Hold buffers, share of standard-cell area | under 10% | 8.30% | 8.29% | 8.19% | 8.19% |
| SLVT share of cells | 25% | 4.13% | 4.14% | 3.26% | 3.26% |
| Static IR drop per rail, 4 mW per macro | 3% | 1.76% VDD, 1.68% VSS | 1.76%, 1.68% | 1.57% VDD, 1.67% VSS | 1.57%, 1.67% |
| Router violations, LVS | none | 0, clean | 0, clean | 0, clean | 0, clean |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | 0 in judged rules | 0 in judged rules | 0 in judged rules |
| Coverage, lines and branches | 90% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% | 99.5%, 97.4% |
| Mutants, all and control logic | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Spare cells, distance of each kind from every register | 30 um planned | none | none | 950, 19.3 um at most | 899 left, 28.5 um at most |

Runs: release 1.0 from route-06 and signoff-06 (commit 2dd2fbc), release 1.1
from eco-01 and signoff-07 (commit 62ed15a), release 2.0 from route-09 and
signoff-08 (commit 8db8f31), release 2.1 from eco-02 and signoff-09 (commit
b7f9876, where route-09 came out again byte for byte), repeated with equal
recorded figures by signoff-10 and release-2.1 on commit 05f0acf. Setup, hold, IR, DRC,
LVS, coverage and mutants are sign-off's figures, the clock, share and spare
figures the own checks on the same layout. The scheduled offsets are the
macro slices (65.3 to 83.5 ps early), the rotator's offset copies (45.2 ps
early), the history compare control (44.8 ps early) and the BIP-8 word parity
(27.4 ps late), each in `doc/offsets.rst` (release 2.0) with its slack before
and after.

The worst functional setup path of release 2.1 is the CSR read multiplexer
into `rsp_rdata[1]` (+44.1 ps at SS in sign-off, +30.1 ps in OpenSTA with
`make eco-read-path` at commit 05f0acf), which gained the AO21 of the `force_bdi` read-back on
a spare 3 um away. In release 2.0 it was a TCM counter's increment loop
(+87.7 ps), and the read multiplexer read +94.7 ps in OpenSTA, against +70.1
ps (route-06) and +50.0 ps (eco-01). The paths of `force_bdi` itself have
more than 200 ps of setup slack. The worst hold of releases 2.0 and 2.1 is in
shift mode at FF on `scan_in[7]` into the first flop of its chain, as
`scan_in[0]` was in release 1.0: that flop's clock arrives about 39 ps after
the reference register of the port delays, and the shift-mode ECO stage pads
only ends that miss (`runs/route-09.rst`). Release 2.1's new scan link holds
+20.0 ps there (`runs/eco-02.rst`).

Power at the workload's activity is 150.7 mW in both 2.0 and 2.1, most of it in the sixteen
macros at 4 mW each. That figure is an estimate, because the macro views are
typical only, as are all timing figures on macro paths. Hold buffers are the
repair's `hold*` buffers and the ECO stage's `scan_clock_delay*` buffers,
counted by instance in the final DEF against the area of every standard cell
except fill, decap and taps, spares included (`scripts/cell_shares.py`). The
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC
per mode) passed their check against the routed layout (run views-04 for
release 2.0, and run views-05 for release 2.1), and
`doc/integration.rst` gives the chip team the clock arrival, port budgets and
margins, pins, spare cells, supply, scan and reset sequences.

## What is closed and what is open

Closed: the specification (revision 2 in the source, revision 3 with its
metal-only plan and its review), the reference model, the RTL of every unit
at full size, the testbench (twelve runs, passing on the RTL and on both
netlists from random and all-ones starts, and at `TCM_LEVELS` 0 and 1 in the
simulator), the revision 3 patch with its testbench run and six deliberate
faults that the testbench catches, the unit and counter testbenches,
synthesis, the floorplan on the release 1.0 outline, power grid, scan
insertion and stitching, placement, the spare-cell stage, the clock tree with
the scheduled groups, routing on M1 to M7, the ECO stage for scan shift hold,
the revision 3 ECO stage on the spares, GDS, the hand-off views of both
releases with their check, the integration notes, the own checks on both
layouts (clock report, cell shares, scan shift simulation of all 16 chains,
the four-state reset check, the spare-cell check), the project's own
equivalence run on the release 2.0 netlist, and the full sign-off of both
configurations in both modes.

Open: no row in `signoff/pending` or `tb/pending`. The project's own
equivalence target ended undecided (INCONCLUSIVE) on the revision 3 ECO
netlist, as on release 1.1's, and sign-off's equiv and rtl checks proved that
netlist instead (`tools/README.rst`). Figures on macro paths and macro power
are estimates, because the macro views are typical only, and the DRC deck
samples 92 of the die's 459 windows. Capture in scan test is not a timed
mode, and no ATPG was run, so no pattern set exists for chain 7's new length.
After release 2.1 the spares left give every register a spare of every kind
within 30 um, but another fix the size of revision 2 would reach 68.9 um
near the south-west corner, where revision 3 used the backward report's
clusters, against the 60 um that release 2.0 planned. The new wires of
revision 3 could not be kept below M6, so the fix changes seven metal masks.
The feedback classes far from critical move by 20 ps or more from one layout
to the next, so the gains of the compare-control and word-parity offsets rest
on a few layouts.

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
spares removed), `tables` (the offset table and pin positions under `doc/`,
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
