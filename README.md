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

**Status: signed off, release 1.0.** Release 1.0 is commit c8b9c61, and
`runs/release-1.0.rst` records its two runs. `make signoff` from a clean
checkout of commit 2dd2fbc rebuilt every stage to GDS (the layout of run
route-06) and ended in SIGNOFF PASS (run signoff-06), the project's own checks
passed on the same layout, and `signoff run signoff/dfr.toml --release` passed
with nothing open. The figures below come from the runs named in each row, and
`runs/` holds their records. The RTL is frozen at commit dd9f076
(doc/integration.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | signoff-06, bench `+test=workload` |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | bench, every run |
| Cells | about 50,000 planned, 75,000 at most | 47,929 at `TCM_LEVELS` = 2 | signoff-06 |
| Die area (goal at RTL freeze) | 43,400 um2 at most | 43,376 um2 | signoff-06 |
| Starting utilization, rows outside the halos | 48% | 47.9% | place-02 |
| Setup at SS, functional and shift | no violation | +81.9 ps, +788.2 ps | signoff-06 |
| Hold at SS, TT and FF, both modes | no violation | +2.5 ps at worst (shift, FF), +11.4 ps functional at FF | signoff-06 |
| Insertion delay at SS, every sink | 350 ps | 333.0 ps | route-06 |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 42.0 ps | route-06 |
| Port registers from the mean arrival | 30 ps | 23.1 ps | route-06 |
| Scheduled offsets, 7 groups with 110 sinks | within ±120 ps | −66.6 to +30.0 ps | route-06, doc/offsets.rst |
| Hold buffers, share of standard-cell area | under 10% | 8.30% (9,489 buffers, 764.1 of 9,207.8 um2) | route-06 |
| SLVT share of cells | 25% | 4.13% | route-06 |
| Static IR drop per rail, 4 mW per macro | 3% | 1.76% VDD, 1.68% VSS | signoff-06 |
| Router violations, LVS | none | 0, LVS clean | signoff-06 |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | signoff-06 |
| Coverage, lines and branches | 90% | 99.5%, 97.4% | signoff-06 |
| Mutants, all and control logic | 85%, 70% | 30 of 30, 20 of 20 | signoff-06 |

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
against the routed layout (run views-02), and `doc/integration.rst` gives the
chip team the clock arrival, port budgets and margins, pins, supply, scan and
reset sequences.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size, the testbench (eleven runs, passing on the RTL and on both netlists from
random and all-ones starts, and at `TCM_LEVELS` 0 and 1 on the RTL), the
counter testbench, synthesis, the floorplan, power grid, scan insertion and
stitching, placement, the clock tree with the scheduled groups, routing on M1
to M7, the ECO stage for scan shift hold, GDS, the hand-off views with their
check, the integration notes and the full sign-off in both modes.

Open: `signoff/pending` and `tb/pending` are empty. Figures on macro paths and
macro power are estimates, because the macro views are typical only, and the
DRC deck samples 92 of the die's 459 windows. Capture in scan test is not a
timed mode. The feedback classes far from critical move by 20 ps or more from
one layout to the next, so the gains of the compare-control and word-parity
offsets (about 21 and 12 ps on average) rest on four layouts. Four
single-register clusters of the word parity group sit 11 to 14 ps past their
target, because one delay stage is the smallest step.

Timing across the hierarchy is sign-off's own flat timing, because the block is
one level.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the Python
tests, the four-state reset check, the testbench at `TCM_LEVELS` 0 and 1
(`make bench-tcm`), sign-off's function checks, the flow through
placement with its floorplan and scan check, equivalence of the placed netlist
with the RTL, and the early sign-off check of the constraints.

Other targets: `make unit` (the unit testbenches), `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`,
`views` (GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, an SDC per mode),
`check-views` (each view against the routed layout and its own timing, with
`check-views-bad` showing it fail on broken copies), `tables` (the offset table
and pin positions under `doc/`, and `port-report`, the port timing by mode and
corner for the integration notes), and `make signoff`, which rebuilds every
stage from a clean checkout, runs the own checks and the full sign-off
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).

`make counters` (Verilator) and `make counters-sim` (the simulator), both part of `make ci`, run the counter testbench `tb/counter_tb.sv`, which checks saturation and the snapshot rule at exact cycles, and `make counters-selftest` shows it failing on four faulty copies of the counters.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator and Python 3 with pytest. The synthesis,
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
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review, offset table, pin positions |
| `runs/` | run table and records |
| `tools/` | tool-specific make includes and scripts |
