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

**Status: signed off.** The full sign-off run signoff-04 (commit ecf7a60, the
layout of run route-04) ended in SIGNOFF PASS with 29 checks passed, and the
project's own checks pass on the same layout. The figures below come from the
runs named in each row. `runs/runs.csv` gives each run's commit (route-04 at
b9e949d, signoff-03 at 3923e6f, signoff-04 at ecf7a60), and `runs/` holds their
records. The RTL is frozen at commit dd9f076 (doc/integration.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained all-valid traffic | 1.0 word/cycle | 1.0 | bench `+test=workload` |
| Latency `rx_` to `pl_` | 6 cycles at most | 6, every word | bench, every run |
| Cells (synthesis) | about 50,000 | 47,945 at `TCM_LEVELS` = 2 | synth-01-tcm2 |
| Starting utilization, rows outside the halos | 48% | 47.9% | place-02 |
| Setup at SS, functional and shift | no violation | +97.7 ps, +788.8 ps | signoff-03, signoff-04 |
| Hold at SS and FF, both modes | no violation | +7.2 ps at worst (shift, FF) | signoff-03 |
| Insertion delay at SS, every sink | 350 ps | 310.5 ps | route-04 |
| Skew, unscheduled tree with port and through-bus registers | 80 ps | 29.5 ps | route-04 |
| Port registers from the mean arrival | 30 ps | 16.1 ps | route-04 |
| Macro clock offsets (scheduled groups) | within ±120 ps | −61.0 to −72.0 ps | route-04, doc/offsets.rst |
| Hold buffers, share of standard-cell area | under 10% | 8.48% | route-04 |
| SLVT share of cells | 25% | 3.92% | route-04 |
| Static IR drop per rail, 4 mW per macro | 3% | 1.55% VDD, 1.74% VSS | signoff-03 |
| Router violations, LVS | none | 0, LVS clean | signoff-03 |
| DRC (the flow's ASAP7 deck) | no class beyond a stock block's | 0 in judged rules | signoff-03 |
| Coverage, lines and branches | 90% | 99.5%, 97.1% | signoff-03 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff-03 |

Die 161.298 x 268.920 um (43,376 um2), core 156.978 x 264.600 um (41,536 um2),
from run place-02. Power at the workload's activity is 150.7 mW, most of it in
the sixteen macros at 4 mW each (an estimate, because the macro views are
typical only, as are all timing figures on macro paths).

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size, the testbench (ten runs, passing on the RTL and on both netlists from
random and all-ones starts), synthesis with the cell count and the choice of
`TCM_LEVELS`, the floorplan, power grid, scan insertion and stitching with a
scan shift simulation of all sixteen chains, placement, the clock tree with
the scheduled macro clocks, routing on M1 to M7, the ECO stage for scan shift
hold, GDS, the hand-off views, and full sign-off runs in both modes.

Open: `signoff/pending` keeps one note of the project's own, that the locked
size limit plans 100,000 cells where the requirements plan about 50,000. The
offset table in doc/offsets.rst comes from the clock tree run cts-03 on global
routes, not from the routed layout, whose offsets are in the table above.
Figures on macro paths and macro power are estimates, because the macro views
are typical only, and the DRC deck samples 92 of the die's 459 windows.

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
`check-views-bad` showing it fail on broken copies), and `make signoff`, which
rebuilds every stage from a clean checkout and runs the full sign-off.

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
| `doc/` | specification, interface, integration notes, design review, offset table |
| `runs/` | run table and records |
| `tools/` | tool-specific make includes and scripts |
