bench-rev4-01: testbench revision 4, the history window test
=============================================================

Since release 3.0 one mutant of sign-off's draw has survived the locked
testbench: bit 0 of the row constant in ``tag_row == ROW`` for macro (slice 0,
row 3), now ``rtl/oh_history.sv:211``. With it, that macro is read at the row 2
overhead word instead of the row 3 one, at the same address. The row 3 compare
then takes the old word from the read of the word before, which holds the same
bytes, so nothing shows unless a history readout of that macro lands between
the two words and leaves another word on the macro's output. The locked bench
reads macro 3 only after row 3 (``test_history``), so it never sees it.

Revision 4 adds one test, ``+test=history_window``, in
``tests/lock/bench_revision4.patch`` (``patch -p1`` from the project root;
it touches ``tb/dfr_tb.sv`` and ``tb/dfr_tb_tests.svh`` only). After the
priming multiframe, each of the sixteen macros is read once at an MFAS 64 to
191 ahead of the current one, steered to land 4, 13, 22 or 31 cycles before
``pl_`` carries the overhead word of its own row. After each readout the test
checks the readout data, the macro's ``CHANGE_MAP`` register and
``INT_STATUS`` against the model, which expects no change. On the mutant the
row 3 compare flags all sixteen bytes of macro 3::

  MISMATCH at 228438.300 ns (cycle 256961): read 084 after a readout of macro 3 at P-4: ffff0000 (pslverr 0), expected 00000000 (pslverr 0)
  MISMATCH at 228508.300 ns (cycle 257040): read 00c after a readout of macro 3 at P-4: 00000011 (pslverr 0), expected 00000001 (pslverr 0)

The existing tests are unchanged. The patch also lets ``+then=`` name
``history_window``, so that it can follow another test in one run.

Sign-off's list of runs
-----------------------

Sign-off runs the bench once for each entry of ``bench.plusargs`` in
``design.json`` and fails the bench check above twelve runs. The list already
holds twelve, so the new test cannot be a run of its own. We propose that the
entry ``+test=history`` becomes ``+test=history +then=history_window``, in
``design.json`` and ``design_m8.json`` alike. In the Verilator build of the
mutant check that run took 4.8 s of processor time, and all twelve runs 24.1 s,
within the 40 s that sign-off aims at. The bench's default run (no ``+test``) stays ``workload``. The lock
and ``tb/`` must take the patch together, or sign-off's lock check fails.
Once they have, the extra bench ``tests/benches/history_window_tb.sv`` is no
longer needed for this mutant, though it may stay.

Runs
----

RTL runs use the simulator through ``make bench-revision4``, which copies
``tb/`` into ``build/bench-rev4/``, applies the patch with no fuzz and runs the
twelve runs of the design file, ``history_window`` alone and behind
``history`` (14 runs) at ``TCM_LEVELS`` 0, 1 and 2, from copies made by
``scripts/tcm_variant.py``. ``make m8-bench-revision4`` does the same for the
derivative, with ``HISTORY_PAIRED`` and the 256 x 256 macro model, at its
0.8 ns period.

Netlist runs (``make bench-revision4-netlists``) use the same runs in the
simulator, four-state from X, on the netlist with the kit's Verilog cell
models (``scripts/kit_cell_models.py``, flop outputs 10 ps late as in the scan
shift simulation), timing checks off and the macro's model. Netlists at
levels 0 and 1 were synthesized for this record (``SYNTH_DIR`` under
``build/bench-rev4/``, one thread each). Routed netlists exist only at the
product's level 2. During these runs a new layout, with the capture delay
step in the ECO stage, replaced both final netlists at 17:08, so the routed
runs were made on both versions: the release 5.0 netlists, kept as
``/var/cache/dfr/before/4.0`` and ``/var/cache/dfr/before/m8``, and the new
``build/layout/final`` and ``build/m8/layout/final``. A first routed run of the
default product straddled the change and was repeated.

The mutant draw ran in a copy of commit 2602ce1 beside the project, with the
patch applied and the history entry of ``design.json`` changed as proposed
(commits up to fe01da6 change neither RTL, bench nor design file).

====================================  =====================================================  ===================================  =======
Run                                   Command                                                Result                               Time
====================================  =====================================================  ===================================  =======
RTL, 16 macros, levels 0 to 2         ``make bench-revision4``                               14 of 14 runs pass at each level     44 s
RTL, derivative, levels 0 to 2        ``make m8-bench-revision4``                            14 of 14 runs pass at each level     32 s
Locked bench on the mutant            ``tools/bench_runs.sh`` on a ``tcm_variant.py          12 of 12 runs pass                   12 s
                                      --break`` copy, level 2
Patched test on the mutant            ``make bench-revision4-bad``                           BENCH FAIL, 14 mismatches, the       2 s
                                                                                             first on macro 3
Patched, history then window, mutant  simulator, same copy                                   BENCH FAIL, 14 mismatches            untimed
Patch that does not apply             ``make bench-revision4 BENCH_REV4_PATCH=`` a copy      make stops: ``Hunk #1 FAILED``       0.3 s
                                      with one context line changed
Synthesis at levels 0 and 1           ``make -j 4 .../synth-tcm{0,1}/dfr_top.v``, both       38,016 and 46,061 cells; 38,526 and  17 s,
                                      products                                               47,407 (derivative)                  18 s
Netlists, 16 macros                   ``make -j 4 bench-revision4-netlists``                 14 of 14 on synthesized 0, 1, 2      15 min
                                                                                             and routed 2 (``ce4914be``)
Netlists, derivative                  ``make -j 3 VARIANT=m8 bench-revision4-netlists``      14 of 14 on synthesized 0, 1, 2      20 min
                                                                                             and routed 2 (``7b14da78``)
Release 5.0 routed, 16 macros         ``make .../routed-tcm2/runs/summary.txt                14 of 14 (``76c65068``)              13 min
                                      BENCH_REV4_ROUTED=/var/cache/dfr/before/4.0/...``
Release 5.0 routed, derivative        the same with ``VARIANT=m8``                           14 of 14 (``809c5fd5``)              14 min
Mutant draw, patched bench            ``signoff run signoff/dfr_1g25.toml --only mutants     PASS, 30 of 30 and 20 of 20          7.7 min
                                      -j 3 --out .../build/runs/mutants-rev4``
====================================  =====================================================  ===================================  =======

The synthesized netlists at level 2 are ``build/synth`` and ``build/m8/synth``
(``8b2cbd93`` and ``ce3eee71``), unchanged through the runs. On netlists a run
took 1 to 199 s, except ``gaps`` on the routed netlists (386 to 438 s, against
6 to 9 s on the synthesized ones). The new test took 20 to 43 s and the
combined run 50 to 90 s. The sign-off draw
reported::

  PASS  mutants      2 of 2 items passed, 460 s
          note: all: 100.0% by the design's own bench alone, which is what binds at a release
          note: control: set aside by rule, without proof, and redrawn: 98. ...
          note: control: 100.0% by the design's own bench alone, which is what binds at a release

``mutants.csv`` names the run that caught the former survivor::

  29,all,caught,"test=history,then=history_window","rtl/oh_history.sv:211: bit 0 of a constant inverted in 'tag_row == ROW', in the logic of u_history.g_port[3].rmw_read (Yosys's $eq, pin B, bit 0 of 2)"

Not checked
-----------

The locked bench's own draw was not repeated; the mutant's escape rests on
release 4.0's and 5.0's sign-off notes and on the run above with the mutant
written into a copy of the RTL. Netlist runs were four-state from X with
zero-delay cells, not sign-off's gate-level check (random and all-ones
starts), and no SDF was used. The derivative has no such survivor: its
paired organization has other row decodes, which the new test passes but was
not shown to catch. Sign-off's bench, design and lock checks were not run on
the patched bench, so its twelve-run list with the combined entry is a
proposal that only the mutant check has exercised.
