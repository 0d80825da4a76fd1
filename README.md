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

**Status: signed off, release 1.1 (revision 2).** Revision 2 adds the MFAS
re-learn status and interrupt of each slice (`STATUS[20:17]`,
`INT_STATUS[23:20]`, `INT_ENABLE[23:20]`, `ID` revision 2). It was made as an
ECO on the routed release 1.0 layout: the frozen sources stay as they are,
`eco/revision2.patch` holds the RTL, model and testbench changes, and
`flow/revision2_eco.tcl` adds 57 cells to the release database and moves none
(`runs/eco-01.rst`, picture in `doc/eco_cells.png`). `make signoff` from a clean checkout of
commit 62ed15a rebuilt release 1.0 and the ECO and ended in SIGNOFF PASS for
both configurations (run signoff-07), with the own checks passing on both
layouts. Release 1.1 is commit f0a87ea, and `signoff run
signoff/dfr_revision2.toml --release` on it passed with nothing open
(`runs/release-1.1.rst`).

Release 1.0 is commit c8b9c61 (`runs/release-1.0.rst`): `make signoff` from a
clean checkout of commit 2dd2fbc rebuilt every stage to GDS (the layout of run
route-06) and ended in SIGNOFF PASS (run signoff-06), and `signoff run
signoff/dfr.toml --release` passed with nothing open. The figures below come
from the runs named in each row, and `runs/` holds their records. The RTL of
release 1.0 is frozen at commit dd9f076 (doc/integration.rst).

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | Runs (1.0, 1.1) |
|---|---|---|---|---|
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | 1.0 | signoff-06, signoff-07 (bench `+test=workload`) |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | 6, every word | bench, every run |
| Cells | about 50,000 planned, 75,000 at most | 47,929 | 47,903 (reference synthesis), 57 added by the ECO | signoff-06, signoff-07 |
| Die area (goal at RTL freeze) | 43,400 um2 at most | 43,376 um2 | 43,376 um2 | signoff-06, signoff-07 |
| Starting utilization, rows outside the halos | 48% | 47.9% | unchanged | place-02 |
| Setup at SS, functional and shift | no violation | +81.9 ps, +788.2 ps | +58.3 ps, +788.2 ps | signoff-06, signoff-07 |
| Hold at SS, TT and FF, both modes | no violation | +2.5 ps (shift, FF), +11.4 ps functional at FF | +2.8 ps (shift, FF), +11.3 ps functional at FF | signoff-06, signoff-07 |
| Insertion delay at SS, every sink | 350 ps | 333.0 ps | 333.1 ps | route-06, eco-01 |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 42.0 ps | 42.0 ps | route-06, eco-01 |
| Port registers from the mean arrival | 30 ps | 23.1 ps | 23.1 ps | route-06, eco-01 |
| Scheduled offsets, 7 groups with 110 sinks | within ±120 ps | −66.6 to +30.0 ps | −66.6 to +30.0 ps | doc/offsets.rst, doc/offsets_revision2.rst |
| Hold buffers, share of standard-cell area | under 10% | 8.30% (9,489 buffers, 764.1 of 9,207.8 um2) | 8.29% (9,489, 764.1 of 9,214.0 um2) | route-06, eco-01 |
| SLVT share of cells | 25% | 4.13% | 4.14% | route-06, eco-01 |
| Static IR drop per rail, 4 mW per macro | 3% | 1.76% VDD, 1.68% VSS | 1.76% VDD, 1.68% VSS | signoff-06, signoff-07 |
| Router violations, LVS | none | 0, LVS clean | 0, LVS clean | signoff-06, signoff-07 |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | 0 in judged rules | signoff-06, signoff-07 |
| Coverage, lines and branches | 90% | 99.5%, 97.4% | 99.5%, 97.4% | signoff-06, signoff-07 |
| Mutants, all and control logic | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff-06, signoff-07 |
| ECO: cells moved, added, nets rerouted | 0, about twice the script's counts | | 0, 57 (goal 114), 122 (goal 212) | signoff-07 (frozen check) |

The figures of release 1.1 come from commit 62ed15a (runs eco-01 and
signoff-07), and those of release 1.0 from commit 2dd2fbc (route-06 and
signoff-06). The worst functional setup path stays the CSR read multiplexer.
Before the ECO it ended at `rsp_rdata[9]`, and after it at `rsp_rdata[18]`,
which gained the OR gate of its new STATUS bit. It reads +70.1 ps before and
+50.0 ps after in OpenSTA on each extracted layout (`make read-path`, `make
eco-read-path`), and +81.9 and +58.3 ps in sign-off.

The die is 161.298 x 268.920 um and the core 156.978 x 264.600 um (run
place-02). Power at the workload's activity is 150.7 mW, most of it in the
sixteen macros at 4 mW each. That figure is an estimate, because the macro
views are typical only, as are all timing figures on macro paths. Hold buffers
are the repair's `hold*` buffers from the clock tree stage and the ECO and the
ECO's `scan_clock_delay*` buffers, counted by instance in the final DEF against
the area of every standard cell except fill, decap and taps
(`scripts/cell_shares.py`).

Useful skew is applied to the sixteen macro clock pins (64.0 to 66.6 ps early)
and to three register groups of the one-cycle feedback classes: the rotator's
offset copies (49.9 ps early), the history compare control (45.1 ps early) and
the BIP-8 word parity (30.0 ps late). The specification's clock section gives
the classes on four layouts and the reasons, and `doc/offsets.rst` gives every
scheduled group with its slack before and after. The hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and an SDC per mode) passed their check
against the routed layout (run views-02, and views-03 for the ECO layout), and `doc/integration.rst` gives the
chip team the clock arrival, port budgets and margins, pins, supply, scan and
reset sequences.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size, the testbench (eleven runs in release 1.0 and twelve in revision 2,
passing on the RTL and on both netlists from random and all-ones starts, and
the release 1.0 runs at `TCM_LEVELS` 0 and 1 on the RTL), the counter
testbench, synthesis, the floorplan, power grid, scan insertion and stitching,
placement, the clock tree with the scheduled groups, routing on M1 to M7, the
ECO stage for scan shift hold, GDS, the hand-off views with their check, the
integration notes and the full sign-off in both modes. Revision 2: the
documents, the patch, the ECO on the release 1.0 layout, its views and their
check, its own checks and its sign-off.

Open: `signoff/pending` and `tb/pending` are empty. Figures on macro paths and
macro power are estimates, because the macro views are typical only, and the
DRC deck samples 92 of the die's 459 windows. Capture in scan test is not a
timed mode. The feedback classes far from critical move by 20 ps or more from
one layout to the next, so the gains of the compare-control and word-parity
offsets (about 21 and 12 ps on average) rest on four layouts. Four
single-register clusters of the word parity group sit 11 to 14 ps past their
target, because one delay stage is the smallest step. For revision 2, the project's own equivalence target ends
INCONCLUSIVE on the ECO netlist (sign-off's equiv and rtl checks pass, see
`tools/README.rst`), the testbench runs at `TCM_LEVELS` 0 and 1 only on the
release 1.0 sources, and the ECO's hold padding judged the new functional ends
on the placement estimate before sign-off timed them.

Timing across the hierarchy is sign-off's own flat timing, because the block is
one level.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the Python
tests, the four-state reset check, the testbench at `TCM_LEVELS` 0 and 1
(`make bench-tcm`), sign-off's function checks, the revision 2 bench on the
patched sources, the flow through
placement with its floorplan and scan check, equivalence of the placed netlist
with the RTL, and the early sign-off check of the constraints.

Other targets: `make unit` (the unit testbenches), `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`,
`views` (GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, an SDC per mode),
`check-views` (each view against the routed layout and its own timing, with
`check-views-bad` showing it fail on broken copies), `tables` (the offset table
and pin positions under `doc/`, and `port-report`, the port timing by mode and
corner for the integration notes), and `make signoff`, which rebuilds every
stage from a clean checkout, runs the own checks and the full sign-off of
release 1.0, then the revision 2 ECO with its own checks and sign-off
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).

Revision 2 has targets of its own (`eco/revision2.mk`): `eco-source` (the patched
copy under `build/eco/src`), `eco-synth` (its reference netlist), `eco-layout`
(the ECO stage), `eco-final`, `eco-views`, `eco-checks`, `eco-check-views`,
`eco-tables` (`doc/offsets_revision2.rst`), `eco-read-path` and `read-path`
(the read multiplexer after and before), `eco-equiv` (the own equivalence
run, which ends INCONCLUSIVE), `eco-picture` and `eco-bench`, which
`make ci` runs (the model tests and sign-off's design and bench checks on the
patched copy). `signoff/dfr_revision2.toml` is its sign-off configuration.

`make counters` (Verilator) and `make counters-sim` (the simulator), both part of `make ci`, run the counter testbench `tb/counter_tb.sv`, which checks saturation and the snapshot rule at exact cycles, and `make counters-selftest` shows it failing on four faulty copies of the counters.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with pytest, and `patch` for
the revision 2 sources. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check, macro and clock-gate models, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage |
| `scripts/` | floorplan, clock, cell-share, scan-shift and view checks, pictures |
| `signoff/` | sign-off configurations of release 1.0 and revision 2, the specification's limits, open items |
| `eco/` | revision 2: the source patch, its design description and make rules |
| `doc/` | specification, interface, integration notes, design review, offset tables, pin positions, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific make includes and scripts |
