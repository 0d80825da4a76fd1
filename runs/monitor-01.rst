monitor-01: two monitor faults, their mends and their tests
==========================================================

Two faults of the slice monitors were seen at the ports of ``dfr_top`` in
release 4.0's configuration (``TCM_LEVELS`` 2), at one TCM level and in the
derivative. Both are mended in the RTL and the reference model (commit
9cc155a), and the specification and interface describe the new rules
(commits dc16440 and 7dc3678).

Delay measurement stopped on an older DM bit
--------------------------------------------

``delay_measure`` ended a measurement at the first strobe whose received DM
bit equalled ``dm_tx``. That tests the level of the received bit, not its
change. With a far end that loops the bit back over 4 frames, a start at
frame f and a restart during f+1 toggled ``dm_tx`` to 1 and back to 0, and the
strobe of f+2, which still carried the 0 sent before the first toggle,
stopped the count: ``DM_PATH`` read 0x8000_0001 instead of 0x8000_0004 at
f+5. A start against a far end that already sent the new level (a constant 1
while we sent 0) ended at the first strobe with DELAY 1, with no echo at all.

The measurement now keeps the received bit of the previous strobe and stops
only where the received bit changes to ``dm_tx``. Every earlier delay case of
the locked testbench and of the model's tests keeps its result.

The last locked row 2 word lost its TCM checks
----------------------------------------------

``ev_lof`` reaches the monitors with the tag stage of the first unlocked
word, which is the check cycle of the last locked word. The TCM checks (and
their counters), the defect filters and the delay measurement ran on
``check_frame && !ev_lof``, while the path counters ran on ``check_frame``. A
rehunt executed three cycles before ``pl_`` carries word 478 therefore let
that word leave with ``pl_lock`` = 1, counted its path BIP-8 and BEI, and
dropped its TCM counts at every level and its defect samples: with the
frame the third with path STAT 111 and TCM STAT 000, dMS and dLTC never set
and ``INT_STATUS[19:16]`` stayed 0. ``defect_filter`` also let a clear win
over an update in the same cycle.

The monitors now run their checks, filters and delay measurement strobe on
``check_frame``, and only the frame's results strobe is still dropped, since
the loss strobe of the backward report has already gone out. A filter whose
clear meets its update takes the update first and the clear one cycle later,
so a defect set by that word reads 1 for one cycle and sets the
defect-change bit twice.

Tests
-----

The project's extra bench ``tests/benches/monitor_rules_tb.sv`` (commit
d6375cf) drives the ports and registers in three runs, and two more below: ``restart`` (loop of
4 frames, start at f, restart about 200 words into f+1, on slice 0's path
and slice 1's TCM level 0), ``constant`` (a far end that sends 1 in every
frame) and ``rehunt`` (``CONTROL.rehunt`` at X = P-3 and then X = P-2, with
assertions that word 478 leaves with ``pl_lock`` = 1 in X+3 and that
``pl_lock`` falls in X+4). It takes ``TCM_LEVELS`` from ``ID``. ``make
monitor-rules`` runs it in the simulator at two, one and no TCM levels, and
``make ci`` runs it in both products. First failing line of each run, the
same in the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 12 44 22

   * - Run
     - RTL of 403ce11 (before the mends)
     - RTL of 9cc155a
   * - restart
     - ``DM_PATH of slice 0 after the strobe of f+2 reads 0x80000001``
     - pass at 2, 1, 0 levels and in the derivative
   * - constant
     - ``DM_PATH of slice 0 after the strobe of f+1 reads 0x80000001``
     - pass, same settings
   * - rehunt
     - ``INT_STATUS after a rehunt at P-3 reads 0x00000002, expected
       0x00030002`` (0x00010002 at no TCM level), then every TCM count of
       the word reads 0
     - pass, same settings

On the old RTL the path counters and the whole X = P-2 trial pass, as
expected. Putting back each of the three old modules alone makes its own
run fail. Three deliberate faults (``tests/faults/dm_stop_on_level.patch``,
``tcm_check_on_results_strobe.patch``, ``filter_clear_wins.patch``, commit
4ebe535) put those old behaviours back one at a time, and sign-off's faults
check expects ``make monitor-rules`` to fail on each; run by hand, the first
failed ``restart`` and ``constant``, the other two ``rehunt``. The reference
model has three new tests (restart with a loop of 4 frames, constant
received bit, rehunt after the last row 2 word), of which the first two fail
on the old model. The locked testbench passes the mended RTL (sign-off's
bench check, 17 of 17, at 9cc155a).

Mutants and two more runs
-------------------------

The first full sign-off runs on the new layouts (signoff-18, below) drew
two mutants in the mended modules that no bench caught, in both products
(90.0% and 93.3% of the draw still caught by the locked testbench alone):

::

  survivor 17 (all): rtl/defect_filter.sv:40: ... stuck at 0 as the condition of
    'if (rst) begin', in the logic of g_slice[2]...g_tcm[0]...u_ltc_filter.run
  survivor 31 (all): rtl/delay_measure.sv:79: '!originate || finish' stuck at 0 as
    the condition of 'running <= 1'b0;', in the logic of g_slice[3].u_slice_monitor.u_path_delay.running

Two runs of the monitor rules bench answer them (commit 8dd62bd), on every
slice's path and every TCM level present. ``after_done`` completes every
measurement, clears the DM-done bits, and then lets the far end's bit leave
``dm_tx`` and come back with no start: every ``DM_PATH`` and ``DM_TCM`` must
keep delay 4 with done, and no DM-done bit may be set again. It also aborts a
start by clearing originate and sets originate again while the looped bits
change. ``core_reset`` sends two frames with path STAT 111 and TCM STAT 000,
resets the core before the third, locks again, and expects no defect before
the third such frame after the lock. Both pass at two, one and no TCM levels
and in the derivative, and fail on copies with the mutant in every instance
or in the drawn instance only (``core_reset`` at no TCM level has no such
instance). In Verilator, on sign-off's own mutated netlists:

::

  error: DM_PATH of slice 3 after an inverted echo reads 0x80000007, expected 0x80000004
  error: INT_STATUS after an inverted echo reads 0x00008000, expected 0x00000000
  error: DEFECTS after defect frame 1 of trial 0 after the lock reads 0x00200000, expected 0x00000000

signoff-18 also failed its faults check on the three new faults, since
``make monitor-rules`` echoes a recipe that holds the word the entries
expected (``the command prints 'FAILED' without the fault too``). Each
entry now expects the bench's own error line (commit 5a23ac4).

Not checked by the bench: that no frame strobe follows the loss strobe at
X = P-3, slice 0's ``TCM_BIP`` in the rehunt frame (its STAT 010 suppresses
the count; slice 1 covers ``TCM_BIP``), and the DM-done timing below frame
resolution, since the registers are read once between strobes. Sign-off
runs extra benches in its coverage and mutant checks at the default level
only, and never at a release. The reference model does not search the
first window after a core reset, which the RTL does (specification,
Resets); no test reaches it.
