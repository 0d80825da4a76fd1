release-5.0: the eight-macro derivative at 1.25 GHz, beside release 4.0
========================================================================

Release 5.0 is commit df64882. It adds a derivative of the block for a chip
whose memory set has the single-port 256-word, 256-bit macro
(``fakeram7_256x256``): the overhead history in eight macros, macro (s, p)
holding rows 2p (bits 127:0) and 2p+1 (bits 255:128) of slice s, at 1.25 GHz
(800 ps) at SS, with release 4.0's function, registers, ``ID``
(``0x0DF4_0203``), ports, outline, pins and pin order (specification,
section Eight-macro derivative). The define ``HISTORY_PAIRED`` in
``signoff/design_m8.json`` selects the organization; without it the RTL is
release 4.0's. ``signoff/dfr_m8_1g25.toml`` judges the derivative against
its locked limits; release 4.0 stays built and judged under
``signoff/dfr_1g25.toml`` and ``signoff/dfr.toml``.

Runs and verdicts
-----------------

* synth-03 (``runs/synth-03.rst``): the derivative's synthesis, cells by
  unit against release 4.0 (history +1,944 cells); the same run without the
  define gave release 4.0's synthesized netlist byte for byte.
* place-04 (``runs/place-04.rst``): the floorplan judged at placement and
  global route: WNS +37.2 ps at SS at 800 ps, 323 overflowing GCells
  (release 4.0: 171), 2 of them over the banks, pin escape carried; the
  floorplan was kept.
* route-13 (``runs/route-13.rst`` in the run table): the first routed layout,
  setup -3.3 ps at ``scan_out[1]`` and one slew 0.14 ps over on the scan
  enable tree; fixed by the functional ECO step (route-14).
* route-14 (``runs/route-14.rst``): the layout with the functional ECO step
  on the working build; full sign-off passed every check but frozen (fixed
  in 449cf60) and record (first ``--record`` run below).
* drc-seeds-03: sign-off's DRC check on route-14's GDS with ``--seed`` 1 to
  4, each with its own ``--out``: PASS, 0 judged markers each.
* signoff-16: on a new machine, ``make signoff SIGNOFF_ARGS=--record`` in a
  fresh clone of 4238dc6 with an empty build folder and HOME, 105 minutes on
  15 cores from RTL to three verdicts: SIGNOFF PASS dfr_1g25 (30 checks),
  SIGNOFF PASS dfr (30 checks), SIGNOFF PASS dfr_m8_1g25 (30 checks, the
  lock check among them). The derivative's fifteen recorded figures equal
  route-14's (setup +39.0 ps, hold +4.3 ps, power 96.841 mW, 51,332 cells,
  9,487.9 um2, 891,978 um of wire and the rest), and release 4.0's rows in
  ``runs/signoff.csv`` were written unchanged. The own checks that
  ``make signoff`` runs passed on both layouts; on the derivative's:
  insertion 327.3 ps, skew 30.7 ps, port registers 14.3 ps, macro gates
  126.2 to 134.9 ps ahead of the nominal tree, hold buffers 7.20%, SLVT
  2.75%, utilization 65.46%, spares within 19.2 um and the sample within
  55.8 um, scan shift simulation of all 16 chains, XCHECK PASS (2,589
  cycles): the lines of route-14. Commit df64882 holds the rows it wrote.
* release-5.0: on the build of signoff-16, with the clone checked out at
  df64882 (which changes only ``README.md``, ``runs/runs.csv`` and
  ``runs/signoff.csv``), ``signoff run CONFIG --release`` for each
  configuration in turn, each with its own ``--out``. Each ran in release
  mode, left nothing unrun (``not_run`` empty in ``report.json``) and found
  every recorded figure as recorded:

  ==================  ============  ===========  ======  =======  ======  ======
  configuration       verdict       checks       record  goals    faults  time
  ==================  ============  ===========  ======  =======  ======  ======
  dfr_m8_1g25         SIGNOFF PASS  31 passed    17/17   3/3      12/12   23 min
  dfr_1g25            SIGNOFF PASS  31 passed    17/17   3/3      11/11   22 min
  dfr                 SIGNOFF PASS  31 passed    18/18   4/4      11/11   22 min
  ==================  ============  ===========  ======  =======  ======  ======

  Not applicable in each: antenna (the kit has no antenna rules), rebuilt
  (no rebuilt view) and levels (no hardened block). An excerpt of the
  derivative's run (16 of its 34 check lines):

  .. code-block:: text

     signoff 1.6d: dfr_m8_1g25 (block, asap7); logs in build/signoff/release-dfr_m8_1g25
     PASS  lock         3 of 3 items passed, 0 s
     PASS  frozen       3 of 3 items passed, 143 s
     PASS  equiv        6 of 6 items passed, 154 s
     PASS  slack        36 of 36 items passed, 163 s
     PASS  bench        17 of 17 items passed, 192 s
     PASS  lvs          7 of 7 items passed, 211 s
     PASS  coverage     3 of 3 items passed, 355 s
     PASS  power        4 of 4 items passed, 675 s
     PASS  drc          3 of 3 items passed, 792 s
             note: the deck ran on 92 of the die's 459 windows; --seed draws others
     PASS  ir           2 of 2 items passed, 825 s
     PASS  mutants      2 of 2 items passed, 839 s
     PASS  gatesim      24 of 24 items passed, 898 s
     PASS  goals        3 of 3 items passed, 0 s
     PASS  faults       12 of 12 items passed, 319 s
     PASS  record       17 of 17 items passed, 0 s
     figures: synth_cells=51332 cell_area_um2=9487.9 wire_length_um=8.9198e+05 power_mw=96.841
              period_ns=0.8 setup_slack_ns=0.039045 hold_slack_ns=0.004316
     SIGNOFF PASS dfr_m8_1g25: 31 passed; not applicable: antenna, rebuilt, levels

  The derivative's mutant draw has no survivor note. The release 4.0 runs
  note the one survivor known since release 3.0 (``rtl/oh_history.sv``, bit 0
  of the row constant in ``tag_row == ROW`` of ``g_port[3]``), which the
  extra bench ``tests/benches/history_window_tb.sv`` catches.
* The project's own equivalence run on the routed netlist of signoff-16's
  derivative (``make m8-equiv-layout``): EQUIVALENT (exit 0), eight macros
  compared at their pins, ``scan_en`` held at 0.
* Gate activity in the clean clone (``make m8-gate-activity``): GATE
  ACTIVITY PASS, each of the eight macro gates open only in its access
  cycles.
* layout-4.0-compare: ``make final`` in a fresh clone of release 4.0's
  commit 74c0414 gave a final DEF byte-equal (SHA-256) to the default build
  of signoff-16, so release 4.0's layout is unchanged.
* CI (``.ci/run``, empty HOME) passed on fresh clones of 4238dc6 (19
  minutes) and e9f07e2 (17 minutes).
* timing-classes-02: ``make m8-timing-classes`` on signoff-16's build
  (below).

Timing classes on the signed-off build
--------------------------------------

``make m8-timing-classes`` on the derivative's layout of signoff-16, in the
project's own timing session at SS and 800 ps (sign-off's worst is +39.0 ps;
this session reads the same layout 8.7 ps more pessimistically at the worst
endpoint). Setup endpoints at or below 100 ps, by unit and kind:

===============  ============  =====  ========  ======  =======  =======
unit             path          count  worst ps  depth   cell ps  wire ps
===============  ============  =====  ========  ======  =======  =======
u_frame_aligner  reg to reg    95     30.3      8-16    587.6    11.2
u_csr_core       reg to reg    41     30.8      11-17   614.8    12.4
u_slice_monitor  reg to reg    476    37.1      6-18    574.3    5.0
ports            reg to port   3      58.8      2-3     193.3    55.5
u_history        macro to reg  11     58.9      6-8     363.6    133.4
u_history        reg to gate   5      59.0      9-10    405.1    18.8
u_slice_tracker  reg to reg    7      60.2      14-15   562.9    7.3
u_history        reg to reg    59     63.2      6-15    642.0    17.8
u_history        reg to macro  8      66.2      8-10    446.9    12.7
===============  ============  =====  ========  ======  =======  =======

705 endpoints, none failing. The worst of each class: the aligner's MFAS
select (``window_newer[7]`` to ``group_mfas[3]``), the CSR read multiplexer,
a PM BIP counter's increment, ``scan_out[2]``, the read data of macro
(1, 1) into ``ev_change[1]``, the gate enable of ``g_port[7]`` from
``tag_row[1]`` (the pair decode of review finding D1), the MFAS prediction,
the compare row into ``ev_change[0]``, and the ``ce_in`` pin of macro
(3, 0). Macro paths are estimates (typical-only view). The feedback-class
tables (``feedback_SS.txt``, ``feedback_FF.txt``, 44 rows each) show every
loop with at least 37.9 ps of setup (counter increments at SS) and 61.2 ps of
hold; the word-parity launch into the BIP accumulator has 77.9 ps of setup.

Before and after
----------------

Release 4.0 (signoff-15, route-12) against the derivative (signoff-16, equal
to route-14), both at 1.25 GHz. Setup, hold and power are sign-off's, the
clock, share and spare figures the own checks'. Everything on the macros is
an estimate (typical-only view).

=================================  =========================  =========================
figure                             release 4.0                derivative
=================================  =========================  =========================
history macros                     16 x ``fakeram_256x128``   8 x ``fakeram7_256x256``
macro area                         22,471.7 um2               22,344.0 um2
pin channels                       8 of 5.804 um, shared      8 of 5.994 um, one a macro
                                   by facing pairs
setup, functional SS               +73.0 ps                   +39.0 ps
setup, shift SS                    +727.0 ps                  +725.8 ps
hold, functional SS / TT / FF      +29.2 / +20.0 / +11.7 ps   +32.2 / +19.7 / +12.3 ps
hold, shift SS / TT / FF           +12.9 / +14.1 / +6.3 ps    +15.5 / +10.7 / +4.3 ps
insertion, every sink              333.2 ps                   327.3 ps
skew, unscheduled tree             29.8 ps                    30.7 ps
port registers from the mean       11.9 ps                    14.3 ps
scheduled offsets                  -76.7 to -42.8 ps (6)      -76.3 to -45.4 ps (6)
hold buffers                       7.63%                      7.20%
SLVT                               6.48%                      2.75%
IR drop, VDD / VSS                 1.58% / 1.67%              1.60% / 1.78%
power at the workload              97.76 mW                   96.84 mW
macros (64 mW added by sign-off)   66.31 mW                   65.22 mW
outside the macros                 31.45 mW                   31.63 mW
sequential, clock, combinational   15.71, 5.40, 10.33 mW      15.78, 5.27, 10.57 mW
internal, switching, leakage       19.56, 12.05, 2.15 mW      19.40, 12.36, 1.08 mW
frame aligner, history             9.64, 0.39 mW              9.64, 0.40 mW
cells, synthesis (sign-off)        49,459                     51,332
cells, placed                      65,906                     66,969
standard-cell area                 9,288.5 um2                9,487.9 um2
wire length                        815,931 um                 891,978 um
spares, sample reach               20.2 um, 54.4 um           19.2 um, 55.8 um
=================================  =========================  =========================

What the floorplan bought and cost: four macros a bank with every pin facing
west into a channel of its own let 525 pins a macro escape on M4 to M7 with
no overflow over the macros beyond 2 GCells at placement, and the
derivative met every target without a change of outline or pins. It cost
1,873 synthesized cells (the write-back of the other row's half, the half
select and the pair decode), 199 um2 of standard cells, 76 mm of wire, twice
release 4.0's global-route overflow at placement, mostly in the band, and
34 ps of setup at the worst endpoint (an aligner path that synthesis and
placement laid out differently; the history's own paths have 58.9 ps or more
in the own session). Power fell by 0.92 mW: as many macro clock edges and
half the macro leakage, against 0.18 mW more outside the macros.

Not run or open
---------------

* After the release runs, a ``make m8-check-views`` in the clean clone was
  given ``CLK_CORE_PERIOD=0.8`` (the Makefile takes picoseconds), changed
  the period stamp and began to rebuild the derivative from synthesis; it
  was stopped at placement. It overwrote the derivative's synthesis,
  floorplan and placement databases in that build folder; the final DEF,
  GDS, netlist, SPEF and views that signoff-16 and release-5.0 judged were
  left untouched (their file times are those of signoff-16). The view check
  was then run on those views by its own command line (views-09):
  VIEWS PASS (LEF 2,341 pins exact, Liberty arcs within 5.0 ps at SS, TT and
  FF, both SDCs clean).
* The DRC seeds ran on route-14's GDS, not on signoff-16's; the reports name
  no windows, so the union of the five draws was not counted.
* Macro timing and power are estimates (typical-only view); LVS takes the
  macros as black boxes; scan capture is untimed and no ATPG was run; one
  extraction serves all SPEF corners.
* In the derivative a history readout issued while the macro is busy with
  the other row's read-modify-write waits up to two more cycles than in
  release 4.0 (review finding D5). The gate activity check takes the macro
  enable as the access, so a widened enable passes it, and the workload
  makes no readout.
