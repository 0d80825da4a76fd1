=========================
Bangkok-DFR design review
=========================

The plan was reviewed twice by reviewers who had no part in it and worked from
the requirements and the plan alone. Each finding is a concrete case that
breaks the plan. The first review gave R1 to R12 and the second C1 to C5. Every
fix is now part of the specification and the interface document. The later
change that schedules register groups of the feedback classes (specification,
section Useful skew on the feedback paths) was reviewed the same way, on its
scripts, run records and the route-05 layout, and gave S1 to S4. Revision 2
(the MFAS re-learn status and interrupt, made as an ECO on the release 1.0
layout) was reviewed on its documents, source patch, ECO script and the ECO
netlist, and gave V1 to V3. That review found no fault in the function or in
the ECO's logic, which it compared with the patched RTL over every input case
of the edited registers and by a proof on the read data bits. The spare-cell
plan of release 2.0 (specification, section Spare cells) was reviewed before
the layout, from the requirements and that plan alone, on worked cases: the
revision 2 change remade from the planned spares, spare flops joining
scheduled and unscheduled groups, repair around tied cells, IR and fill. It
gave P1 to P6, and found the counts, sizes, tie-net loads, the kept-alone
marking and the IR and utilization effects as the plan gave them. The plan of
revision 3 in metal (specification, section Revision 3) was reviewed before
its ECO run, from the requirements, the revision 3 patch and that plan alone,
on worked cases: a write and a read of ``CONTROL`` beside a strobe, the forced
BDI across loss of frame, re-learn and reset, the new register's setup and
hold in both modes, the cut tie nets and the chain after stitching. It gave
R3-1 to R3-8, and found the write, read and strobe timing, the reset of the
new register, functional hold, the tie nets and the clock case as the plan
gave them. The power plan of release 3.0 (specification, section Power) was
reviewed before its first layout, from the requirements and the plan alone,
on worked cases: a history readout while a macro's clock is gated, the
read-modify-write with its enable decided a cycle ahead of each edge, a
readout and an overhead access to one macro in the same and in adjacent
cycles, re-learn, loss of frame and re-lock, reset with the gates closed, the
enable's setup at SS and hold at FF at a gate ahead of the early macro pins,
shift and capture, every case of the counter gate, and the power budget. It
gave G1 and G2, and found the readout, the read-modify-write, the enable
timing, scan, reset, the counters' values and the budget as the plan gave
them. The plan of the 1.25 GHz speed grade (specification, section Speed
grade) was reviewed before its first layout, from the requirements and that
plan alone, on worked cases: release 3.0's worst path at 800 ps, the macro
read into the compare with the macro clock 60 to 80 ps early, a macro gate's
enable at SS and FF, the CSR read multiplexer, the BIP-8 word-parity and TCM
counter loops, the through-bus at exactly two cycles, the ``pl_`` and ``rx_``
port registers at 445 and 355 ps, shift mode at 10 ns and power at both
clocks. It gave T1 to T9, and found every named case holding on release
3.0's layout at 800 ps, the macro paths as estimates.
The plan of the eight-macro derivative (specification, section Eight-macro
derivative) was reviewed before its first layout, from the requirements, that
plan and the kit's views of the two macros alone, on worked cases: row 2p and
then row 2p+1 written at one MFAS in one frame, the first multiframe after
lock with stale halves, a readout of row 2p+1 between the two rows' writes,
the macro gate's enable for two rows at SS and FF at 800 ps, the half select
as a mutant, pin escape through the channels, IR with 8 mW in half as many
macros, the macro read into the compare with the macro clock early, and the
spares' reach. It gave D1 to D6, and found the read-modify-write, priming,
the readout's word, reset, scan shift, re-lock, resync, the pin escape
budget, the write-data loop and the spares' reach as the plan gave them.
The scan capture plan of release 6.0 (specification, section Scan capture)
was reviewed on its constraints, the capture step of the ECO script and the
first layouts of both products with the step, from sign-off's timing before
and after and the netlists, on worked cases: an access word into
``clk_core`` at FF, the first stage of each handshake synchronizer in both
directions, the macro and counter gates' enables, a macro access in
capture, the scan ports, the reset synchronizers under ``scan_mode``, func
and shift hold at FF after the step, and the spares' reach. It gave K1 to
K15, and found every named timing case holding, the spares unmoved, and no
blanket exception.

The last column names the testbench run (``+test=NAME``) or the flow step that
covers the case. Runs marked planned have not been made yet. Results are kept
in ``runs/``, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a toggle handshake, a core reset alone after an odd number of
       accesses makes the core replay the last access (a W1C, say), a write
       just before it is lost, and ``presetn`` alone makes the core run a
       phantom access.
     - high
     - Four-phase request and acknowledge, idle low. Each domain gets a
       synchronized copy of the other's reset. The bridge answers with
       ``apb_pslverr`` while the core is in reset. The core starts only on a
       request it has seen low since its reset, and the bridge accepts a
       transfer first seen in its access phase.
     - ``resets``
   * - R2
     - With ``rx_valid`` 1, 0, 1 and every stage gated by its valid, the gap
       repeats word A and the tracker counts 957 words. With gates off in
       reset, ``pl_valid`` keeps its power-up value.
     - high
     - Valid bits and registers with a reset are clocked every cycle. Only
       data registers are gated, by the valid of the word entering them, and
       gates are forced on in reset.
     - ``gaps``, ``workload``, and the simulator's four-state run after reset
   * - R3
     - A regenerator makes the section check see 0 violations and the path
       check 2 in one frame, but the report had one BEI per slice.
     - high
     - Every check returns its own BEI (and BIAE) and BDI, plus DMp and DMt,
       4 x (11 + 6 x ``TCM_LEVELS``) + 1 bits.
     - ``bip``
   * - R4
     - A bank of eight macros leaves channels of 4.06 um, so the 2 um halos
       leave no row there, and the planned cell area came to 61% of the real
       rows, not 48%.
     - high
     - Channels carry pin access only, under a placement blockage. The
       compare logic sits at each bank's mouth in the band. The outline is
       sized for 48% of the rows outside the halos.
     - ``scripts/check_floorplan.py``, and sign-off's placement check on the
       placed design
   * - R5
     - A TTI held for exactly three multiframes was never accepted, because
       three unchanged compares put acceptance at the end of the fourth.
     - high
     - Accept after two unchanged compares following the multiframe that
       brought the TTI, which is the end of the third matching multiframe.
     - ``tti``
   * - R6
     - The first multiframe after lock compares against random or stale
       macro contents, sets nearly every change bit and raises the change
       interrupt on a static line.
     - medium
     - A primed flag per slice, set after a whole multiframe of writes.
       Change maps and TTI counters are left alone until it is set.
     - ``history``, and sign-off's gate-level runs from random and all-ones
       memories
   * - R7
     - After a re-lock at another offset, the first two frames are checked
       against parity of unrelated partial frames, so BEI of about 4 is sent
       twice (and is unknown after power-up).
     - medium
     - A valid bit per parity history entry, cleared by reset, loss of frame
       and resync. Only a valid entry is checked, counted and reported.
     - ``relock``
   * - R8
     - A group scheduled 120 ps late on a nominal tree of 280 to 300 ps lands
       at about 420 ps, over the 350 ps insertion limit.
     - medium
     - No late group is planned. Macro clock pins are 60 to 80 ps early, the
       nominal tree is budgeted at 280 ps, and a late offset is capped at
       350 ps less the measured nominal.
     - run cts-03 with ``scripts/clock_report.tcl``: 307.3 ps at most on
       global routes, macro groups 71 to 73 ps early
   * - R9
     - With R0 and MY in the north bank, its macro clock pins sit at the
       north edge, about 256 um from the clock pin, which needs a nominal tree
       of about 366 ps to be 120 ps early.
     - medium
     - The north bank uses MX and R180, so both banks turn their clock,
       address and control pins toward the band.
     - run cts-03: every macro clock pin within the 60 to 80 ps window on a
       294 ps nominal tree; ``scripts/check_floorplan.py`` holds the
       orientations
   * - R10
     - Edge pins spread over the full height put 618 nets over the outermost
       north macro where 457 tracks are free, and a trunk on M7 cannot run
       east because M7 is vertical.
     - medium
     - West and east pins stay within the band's height on M4 and M6, and the
       clock trunk runs on M6.
     - global routes of runs place-02 and cts-03 (overflow only on edges
       with free tracks), and the floorplan check's pin-side test in CI
   * - R11
     - 16 macros of 4,096 bytes fill a 16-bit address space and leave no room
       for registers.
     - low
     - Indirect history window (address register, one capture, four data
       registers) and a 12-bit address.
     - ``history``
   * - R12
     - Setting ``TCM_LEVELS`` from the cell count was read as adding function
       to reach a size.
     - not adopted
     - Not adopted. ``TCM_LEVELS`` is the requirements' sizing parameter with
       an accepted range of 0 to 2, and each level is real monitor function.
       If the count is still off, the planned size is corrected instead.
     - none needed
   * - C1
     - A core reset shorter than the pclk domain can see, during an APB
       access, leaves the bridge waiting for an acknowledge that never comes,
       so the port hangs.
     - high
     - The core's ``core_ready`` level falls in reset and stays low until the
       core has seen the request low, so the bridge always sees it and ends the
       open access with ``apb_pslverr``.
     - ``resets``
   * - C2
     - One bit error in slice 0's FAS during hunt makes the lowest single
       match slice 1's FAS, and the aligner locks with every slice moved by
       one lane.
     - high
     - The four-FAS rule: an offset matches only with the FAS in all four
       slices, which only slice 0's position satisfies.
     - ``relock``
   * - C3
     - After a loss of frame and re-lock, the TTI counters keep their old
       counts, so a new TTI is accepted after fewer than three multiframes.
     - medium
     - The counts are held at 0 while the slice is not primed, and priming
       needs a whole multiframe from MFAS 0 to 255 after lock.
     - ``tti``
   * - C4
     - Path delay measurement has no start event, so the design can neither
       originate a measurement nor say when one began.
     - medium
     - Originate and start bits per slice and level. A start toggles the sent
       DM bit at the next strobe, and DELAY counts frames to the echo.
     - ``delay``
   * - C5
     - At loss of frame the monitors stop, the frame strobe stops with them,
       and the egress framer never gets the BDI it should send.
     - high
     - One strobe at once on loss of frame with every BDI = 1 and every
       BEI = 0, held until the first strobe after re-lock.
     - ``defects``
   * - S1
     - The late group's insertion guard was checked before each delay stage
       with an assumed 20 ps, while a stage really added 30 to 36 ps. On
       route-05 a BIP-8 word parity sink reached 348.6 ps on global routes
       against the stage's own limit of 342 ps, and four clusters ended 11 to
       15 ps past their target with no warning.
     - low
     - A stage that takes a sink past the limit is taken out again, the first
       stage is predicted from the last one measured, and clusters outside the
       tolerance are warned and listed in ``register_clock.rpt``. The limit is
       the specification's 350 ps read on global routes, which run later than
       the routed layout.
     - clock tree stage report, own clock report (insertion)
   * - S2
     - The register groups were hung after the macro schedule and moved the
       nominal tree by 5.4 ps, leaving macro slice 2 at -82.2 ps on global
       routes, outside the planned 60 to 80 ps, with no check after.
     - low
     - The groups are hung first, and the macro passes then check every slice
       against the nominal as the groups leave it. The macro aim is 73 ps
       within 5 ps, which kept the routed slices inside 60 to 80 ps.
     - own clock report (offsets), ``doc/offsets.rst``
   * - S3
     - The documents said the history class ended bound by the macro read
       path. On route-05 its worst path still started at the compare control
       and ended at the change event flag (128.1 ps against 160.3 ps for the
       macro path), and the class gained 11.1 ps, not the 40 ps offset.
     - medium
     - The specification and the run record now give the class as measured.
       The offset is kept, because it still raises the class's worst slack and
       its hold cost at FF is small.
     - ``scripts/feedback_paths.tcl`` on the routed layout
   * - S4
     - The offset table's before figures are derived on the scheduled layout,
       not measured on the unscheduled one, and differ from route-04's by up
       to 29 ps (compare control start setup 88.2 against 117.0 ps), more than
       the group's spread that the table gave as their error.
     - low
     - The table now says that its before figures are derived, good to about
       half the tree's skew, and the run record compares the layouts as built.
     - ``doc/offsets.rst``, run records
   * - V1
     - All four ``INT_STATUS[23:20]`` registers sit in chain 6, so the ECO puts
       its four new scan flops there and the chain grows from 803 to 807 flops.
       A tester that shifts 804 cycles, as the integration notes said, leaves
       three stale flops in chain 6, and the revisions table called every
       other behaviour unchanged.
     - medium
     - The integration notes give the chain lengths of each release (chain 6:
       807, inverted) and a shift of 807 cycles, and the revisions table lists
       the longer chain.
     - scan shift simulation of the ECO netlist (``make eco-checks``)
   * - V2
     - No bench check wrote ``INT_STATUS`` with strobe 2 low, so a W1C of bits
       23:20 that ignores its strobe passed all twelve runs.
     - low
     - The relearn run writes ``0x00F0_0000`` with ``apb_pstrb = 4'b1011`` and
       checks that the bits stay set.
     - ``+test=relearn``
   * - V3
     - No bench check read ``apb_prdata`` after a write, so read data gated
       onto a write (the ECO's new read terms depend on that gate) passed.
     - low
     - Every write in the bench now checks ``apb_prdata = 0``, and the relearn
       run writes ``STATUS`` while the slices are in re-learn.
     - every bench run, ``+test=relearn``
   * - P1
     - The plan hangs the spare flops on the ungated root. If the registers
       sat only behind clock gates, a spare there would arrive about 113 ps
       before them (gate pins at 184 ps, registers at 297 ps by the plan's
       estimate) and break the 80 ps skew, or cost 94 to 141 padding buffers.
     - high
     - No change. The valid bits, the registers with a reset and the scheduled
       groups' taps already hang on the ungated tree, which the builder
       balances at register depth with the gates' registers. The clock report
       of the routed layout counts the spare flops among the unscheduled sinks.
       On route-09 they arrive at 282.3 to 309.0 ps at SS, inside the
       registers' 281.4 to 317.4 ps, and the skew is 36.1 ps.
     - clock report of route-09 (``make own-checks``)
   * - P2
     - "No clock edit" holds only for a register on the ungated ``clk_core``
       tree. A fix for a gated register or a ``pclk`` register needs a clock
       edit too, so the argument against tied-off clock pins applies to the
       chosen scheme as well.
     - medium
     - The specification gives the clock edit for each case (ungated, gated,
       scheduled, ``pclk``) and compares the two schemes on that basis.
     - specification, section Spare cells
   * - P3
     - A spare flop joining the late BIP-8 word parity branch with a 20 to 30
       um stub can take that sink from 346.5 ps to 354 to 360 ps at SS, over
       the 350 ps limit, at the plan's upper nominal of 300 ps.
     - medium
     - A fix that joins a scheduled group measures insertion in its own run,
       and the release 2.0 run record gives the layout's worst insertion,
       which is the reserve such a fix has (route-09: 327.7 ps, 22.3 ps
       under the limit).
     - insertion in the clock report, per fix
   * - P4
     - A spare flop that a fix uses stays off the scan chains, so it is
       unscanned, and stitching it in metal takes four edits and flips the
       chain's polarity.
     - medium
     - Not adopted: the spares keep D, SI and SE tied so that the chains of
       the base layout do not depend on them. The specification gives both
       ways for a fix (unscanned and listed, or stitched with one more
       inversion), which the scan shift simulation measures.
     - scan shift simulation (spare flops reported off the chains)
   * - P5
     - The claim that eight clusters lie within 30 um of the relearn
       registers does not reproduce: only 4 cluster points lie within 30 um
       of all four, and they hold 12 AO21, 12 NOR2 and 8 BUFx2 against the
       19, 16 and 10 that the sample needs.
     - medium
     - Clusters carry 4 AO21 and 4 NOR2, the grid went from 7 x 5 to 8 x 5,
       and the claim is replaced by a measured figure: the spare check gives,
       for every register, the reach of the whole 66-cell sample, planned at
       60 um (route-09: 52.6 um at most, 22.5 to 27.2 um at the relearn
       registers).
     - ``scripts/check_spares.py`` on the final layout
   * - P6
     - A metal-only hold fix has only spare BUFx2 as delay cells, so "spares
       are never hold buffers" fails once a fix uses one for hold.
     - low
     - An unused spare is never a hold buffer, and a spare buffer used for
       hold counts as one in that fix's share.
     - specification, section Spare cells
   * - R3-1
     - The plan's forced-BDI row, read as written, ORs the reset with
       ``force_bdi`` of the wrong polarity and takes ``res_valid`` true into
       the slice NOR2, so BDI would be forced between strobes and dropped at
       the strobe.
     - high
     - The plan now names the polarity of every tapped register: the OR2
       takes the register's QN (low while forced), and the slice NOR2 takes
       ``res_valid``'s QN (high in the results cycle), which is what the ECO
       script builds.
     - sign-off gatesim (the force_bdi checks on the ECO netlist), equiv and
       rtl, eco-02
   * - R3-2
     - The new register keeps its spare instance name, so a check that pairs
       registers by name finds no partner for ``force_bdi``.
     - high
     - The name is kept, since the frozen check would count a rename as a
       removed and an added cell. Sign-off's equiv and rtl checks pair
       renamed registers and passed. The project's own equivalence target
       ended undecided on the ECO netlist, as on release 1.1's, and is
       listed.
     - sign-off equiv and rtl, eco-02
   * - R3-3
     - The forced-BDI AO21x1 drives about 113 um to both taps: 386 ps of slew
       against the 320 ps limit, and 73 to 106 ps of setup left at SS.
     - medium
     - A spare BUFx2 beside the AO21 drives the net. Sign-off's electrical
       check then found one more case of the same kind (slice 1's
       ``res_valid`` QN, 42 um from the BDI registers, 365 ps), and each
       ``res_valid`` now reaches its slice term through a spare buffer.
     - sign-off electrical, ``make eco-read-path``
   * - R3-4
     - The new register's QN drives the next flop's SI over 2 um with no
       buffer, which at 40 ps of skew misses hold in shift at FF by 16 to 19
       ps.
     - medium
     - Measured instead of padded: the link holds +20.0 ps in shift at FF
       and the link into the register +28.7 ps, so no spare buffer is used
       for hold.
     - sign-off slack (shift, FF), eco-02
   * - R3-5
     - The plan's counts disagree (13 NOR2 in its table, 12 in its sum), so
       the frozen check would be held to the wrong count of nets.
     - medium
     - Recounted from the script's report after the final mapping: 51
       spares, 118 nets routed again, which sign-off counts the same.
     - sign-off frozen and goals
   * - R3-6
     - The read data AO21s have no reset term, so a read in the first reset
       cycle could set ``rsp_rdata`` where the RTL gives 0.
     - low
     - ``rsp_rdata`` has no reset and is written only in an execute cycle,
       which the plan now says. Equivalence with the patched RTL covers it.
     - sign-off equiv and rtl
   * - R3-7
     - Chain 7 gains a flop and an inversion, so every release 2.0 pattern
       for chain 7 fails on 2.1, and the integration notes' chain table is
       out of date.
     - low
     - The integration notes give chain 7 as 804 flops, not inverted, for
       release 2.1. No ATPG is run by this project, which is listed.
     - scan shift simulation, integration notes
   * - R3-8
     - New V1 vias need no M1 shape, so listing M1 as changed costs a mask
       that the fix may not need.
     - low
     - Sign-off's frozen check counts each V1 landing on a pin as an M1
       change (105 in the first layout), so M1 stays in the changed set.
     - sign-off frozen, eco-02
   * - G1
     - Every workload run starts with a core reset, and the reset term holds
       all sixteen macro gates open in reset cycles in which ``ce_in`` is 0,
       so a check that counts a macro gate open without an access fails on
       the design itself, and the plan's "open exactly in its access cycles"
       is not true in reset.
     - low
     - The reset term stays, because every gate is open while its domain is
       in reset. The plan now says that the macro gates are open in the
       access cycles and in reset, and the gate activity check counts from
       the first cycle after the reset.
     - ``make gate-activity`` (and ``gate-activity-bad``, which fails on a
       macro gate left open)
   * - G2
     - The tree builder times the gate's clock pin, not the macro pin, and a
       macro pin 80 ps early behind a 42 ps gate puts the gate's clock pin
       122 ps early, past the 120 ps offset limit.
     - low
     - Not adopted as an offset: the limit binds sinks, and the gate is a
       stage of the tree like the slice's buffers ahead of it, so the macro
       pins stay the scheduled sinks at 60 to 80 ps early. The gate's clock
       pin is timed by sign-off's gating check, and the clock report gives
       its arrival for each macro.
     - clock report, sign-off slack (gating)
   * - T1
     - The grade asks for hold at SS, TT and FF in both modes, and the plan
       and the offset table give SS and FF only, although TT is the one
       corner at which the macro's view is valid.
     - medium
     - Sign-off's slack check times every mode at SS, TT and FF in both
       configurations, and the plan now says so. The offset table keeps the
       SS and FF figures that the deliverable asks for.
     - sign-off slack in ``signoff/dfr.toml`` and ``signoff/dfr_1g25.toml``
   * - T2
     - The slack predictions come from release 3.0's layout, but 4.0 is a
       rebuild, and class slack has moved by 16 to 49 ps between rebuilds.
       The CSR read (+17.4 ps) and the history readout (+25.9 ps) lie inside
       that swing, and the plan ranked the counters (+34.3 ps) as the
       tightest class after the aligner.
     - medium
     - The ranking is corrected. The grade is judged on the rebuilt layout,
       whose classes are timed again, and the CSR read gets a late
       ``rsp_rdata`` offset if the rebuild leaves it short.
     - endpoint classes and feedback classes on the first 800 ps route,
       sign-off at both periods
   * - T3
     - The word-parity group at +20 ps passes 350 ps with 3.0's mean
       (306.2 ps) and spread (24.5 ps), and the tree's smallest delay stage
       is about 30 ps, so +20 ps cannot be reached. At +10 ps the class
       keeps about 45 ps.
     - low
     - Planned at +10 ps. The first 800 ps layouts reached only +1.5 ps,
       because their nominal tree was 319.2 ps, and the class had 104.2 ps
       at 800 ps, so the group left the schedule.
     - clock report and offset table of the rebuild, feedback classes at
       800 ps
   * - T4
     - The macro read margin at 800 ps (97.9 ps) uses the typical view with
       a 10% derate. The kit's SS to TT ratio of 1.36 to 1.41 would make the
       macro 56 to 68 ps slower and leave about 30 to 42 ps, and about 48 ps
       on the inputs.
     - low (estimate)
     - The plan gives both figures and keeps the macro paths marked as
       estimates. No scaled-view timing run was made.
     - sign-off slack (macro paths as estimates)
   * - T5
     - The Power section's budget for the macro gate enable (a 100 to 120 ps
       lead and about 250 ps of logic) is stale. route-10 has a 121 to
       139 ps lead and about 550 ps of logic, so every extra picosecond of
       lead comes off a path with 44.3 ps at 800 ps.
     - low
     - The Power section now gives the measured lead and slack. The clock
       report gives each gate's lead, and sign-off's gating check times the
       enable at both periods.
     - clock report, sign-off slack (gating)
   * - T6
     - The only failing port path comes from the project's own constraint:
       ``scan_in[15]`` keeps the west edge's 355 ps budget on ``clk_core`` in
       the functional mode and feeds a ``pclk`` flop, where it carries
       nothing.
     - low
     - Adopted after the first 800 ps layout (route-11), where this path was
       the only one to fail (-3.2 ps in sign-off): its 34 ps shift-mode hold
       buffer and the 88 um run from the south edge do not fit the 127 ps
       left. In the functional mode ``scan_in[15]`` and ``scan_out[15]`` are
       now timed on ``pclk`` at the APB ports' 4 ns, because every flop of
       chain 15 is on ``pclk``, and the other chain ports keep 355 ps on
       ``clk_core``. The crossing entry for ``scan_out[15]`` is gone with the
       crossing.
     - sign-off slack, sdc, constrained and crossings, functional mode at
       800 ps
   * - T7
     - The power estimate called the 36 mW of the goal release 3.0's power
       outside the macros, which is 28.74 mW, and did not say at which
       period the workload's activity is taken.
     - low
     - The plan gives 3.0's measured 28.74 mW and says that sign-off's power
       check simulates the workload at each configuration's own period. The
       104 mW goal is the grade's and stays.
     - sign-off power and goals in both configurations
   * - T8
     - Sizing and SLVT for setup at 800 ps also speed cells at FF. The lock
       offset paths have 10.0 ps of FF hold, so a few swaps there could put
       hold buffers on up to 568 coarse rotator registers (suspected).
     - medium
     - The rebuild's run record reads the hold-buffer share and the lock
       class's FF hold. The hold margin stays 12 ps.
     - cell shares script, feedback classes at FF on the rebuild
   * - T9
     - The MFAS tree still ends in a select behind an OR of the late match
       bits, so its gain is nearer 5 to 20 ps than 55 ps (suspected), and no
       equivalence of the new ``fas_search`` against 3.0's was planned.
     - low
     - The plan gives 5 to 55 ps. The two modules were proved equal by a SAT
       miter, which failed on a copy with the group select swapped, and the
       locked testbench passes unchanged.
     - module miter, endpoint classes on the rebuild
   * - D1
     - The macro gate's enable (and the macro's enable and write pins) for
       two rows: one more OR level on a path with 44.3 ps at 800 ps in
       release 4.0 (about 550 ps of logic in eight levels) leaves -25 to
       +4 ps at SS.
     - medium
     - Each term decodes the pair from row bit 1, and the readout from macro
       number bits 3:1, so the enable is no deeper than release 4.0's.
       Hold at FF gains the gate's lead as before.
     - sign-off slack (gating) at 800 ps on the derivative; gate activity
       check with eight gates
   * - D2
     - The write half select hangs 2,048 multiplexer selects on
       ``compare_row``, which feeds the change maps with 37.3 ps to spare at
       800 ps; one more buffer level leaves about 0 to 7 ps.
     - medium
     - Each macro has its own write-half register (``write_high``), loaded
       with row bit 0 at the read, so ``compare_row`` keeps release 4.0's
       fanout.
     - sign-off slack at 800 ps on the derivative
   * - D3
     - A swapped or stuck half select (write, compare or readout) is caught
       by no planned run: the workload has no readout, and a compare mutant
       shows only once a slice is primed, 244,736 words after lock.
     - medium
     - An extra bench of the paired history (``history_pair_tb``), written
       from the specification, primes in about a thousand overhead words and
       checks both rows of a pair at one MFAS, readouts between the writes
       and stale halves. The derivative's deliberate faults include a write
       that loses the other half. CI runs the derivative's design and bench.
     - ``history_pair_tb``, sign-off mutants and faults under
       ``signoff/dfr_m8_1g25.toml``
   * - D4
     - The plan expected about twice release 4.0's local drop under each
       macro, but a bank draws 32 mW over 133 um of macro in both products,
       so each strap pair carries about 2.6 mW either way. The M6 and M7
       straps were missing from the layers paragraph.
     - low
     - The estimate is corrected to near release 4.0's drop, and the
       layers paragraph names the M6 and M7 straps.
     - sign-off IR drop at 8 mW a macro
   * - D5
     - A readout of row 2p issued while row 2p+1 is read or written waits
       two more cycles than in release 4.0, in 4 of every 956 cycles
       instead of 2.
     - low
     - The specification and the interface document state it. The word is
       the same, and ``HIST_STATUS`` crosses to ``pclk`` through the
       handshake, so software sees at most a longer busy.
     - ``history_pair_tb`` (readouts between the writes), locked testbench
       history run
   * - D6
     - The targets table had no rows for the derivative, and the offset table
       and the floorplan check's orientations were release 4.0's only.
     - low
     - The targets table names the derivative's configuration, its offset
       table (``doc/offsets_m8.rst``) and the floorplan check's R0 and MX
       banks with one channel a macro.
     - sign-off under ``signoff/dfr_m8_1g25.toml``, CI floorplan check
   * - K1
     - An access word from ``pclk`` into ``clk_core`` at FF held 10.9 ps
       (derivative 8.5 ps): the gated leaves see 51 ps of skew with no
       shared clock path, not the 19.7 ps between the trees' means.
     - none
     - The capture step lifts all 47 access-word ends to 25.3 ps or more
       (derivative 26.2 ps). The specification gives the leaves' skew.
     - sign-off slack (capture, FF) on both layouts; ``make
       capture-classes``
   * - K2
     - First stages of ``u_req_sync``, ``u_ack_sync``, ``u_ready_sync`` and
       ``u_irq_sync`` at FF held 7.4 to 17.8 ps before the step.
     - none
     - After the step 27.0 to 34.8 ps at FF and 60.6 ps or more at SS. Capture
       is one clock, so metastability does not arise.
     - sign-off slack (capture, SS and FF); ``make capture-classes``
   * - K3
     - The macro and counter gates' enables in capture.
     - none
     - All 74 gate enables are timed; hold at FF 74.0 ps or more, the macro
       gates 162.7 ps or more, setup 5.25 ns or more.
     - sign-off slack (capture, gating checks)
   * - K4
     - The macros are on no chain. Their gates open in shift through the test
       enable, so shift makes random reads and writes, a capture pulse can
       write a macro, and the read data reaches 404 flops in release 4.0,
       which capture unknown values. Timing holds (macro pins 34.2 ps at
       FF).
     - medium
     - The scan notes declare the macro read data unknown in capture. The
       capturing flops are not listed, and no capture simulation was run.
     - scan notes, section Capture; open for a pattern set
   * - K5
     - ``scan_out`` and ``scan_in`` in capture.
     - none
     - ``scan_out`` holds 55.4 ps or more at FF and sets up with 5.5 ns or
       more. The SI checks stay timed with ``scan_en`` at 0, so the worst
       capture hold is shift's chain link (6.3 ps, derivative 4.3 ps).
     - sign-off slack (capture)
   * - K6
     - The raw resets have no hold check in capture. Timed as ordinary
       capture inputs, the four first stages would miss hold at FF by 7.8 to
       27.0 ps, so a pattern that toggles a reset in the capture cycle is
       unsafe.
     - medium
     - The constraints keep the raw resets as in shift. The test protocol
       holds both resets at 1 through shift and capture, and the scan
       description gives them as held at 1 by the tester.
     - scan notes and scan description (test pins)
   * - K7
     - Func and shift after the step.
     - low
     - The worst figures at every corner are unchanged. Padded crossings lose
       45 to 51 ps of the 800 ps bound, and the core reset into the request
       synchronizer loses 39 ps of setup (174.6 ps left). The derivative's
       0.9 ps at TT comes from a new reference register of the port delays.
       The specification and the run record say so.
     - sign-off slack before and after (``runs/capture-01.rst``)
   * - K8
     - The spares' reach after 100 to 102 delay buffers.
     - none
     - No spare or other cell moved, and the spare check gives the same
       figures before and after.
     - own spare check
   * - K9
     - The plan said no step timed the ends between the trees, but the scan
       flop's D check survives ``scan_en`` at 1, so shift mode times them
       and its hold repair had padded them to 10 ps.
     - medium
     - The specification's account of the cause is corrected. The fix
       stands: it raises a repair target of 10 ps to 25 ps for this class.
     - sign-off slack (shift and capture, FF)
   * - K10
     - The margin's basis (the trees' drift between SS and FF) does not hold,
       since the step pads at FF and sign-off times every corner, and no
       check held the result to it.
     - low
     - The basis is the unshared clock paths and the LVT delay buffers
       against the SLVT tree. ``make capture-classes`` fails below 20 ps
       between the trees, with a test on a bad report.
     - ``make capture-classes``; ``tests/test_capture_classes.py``
   * - K11
     - The hold-buffer share missed the capture step's buffers.
     - low
     - The share counts ``capture_hold`` buffers.
     - own cell-share check
   * - K12
     - ``scan_en`` is held constant in every mode, so its switching into and
       out of capture is never timed.
     - low
     - The test protocol changes ``scan_en`` a full ``scan_clk`` period
       ahead of and after the capture edge.
     - scan notes, section Capture
   * - K13
     - An end below the margin on no known tree would be skipped silently.
     - low
     - The step fails on such a register end. Its failure path for too many
       rounds was not exercised.
     - the capture step (``flow/eco.tcl``)
   * - K14
     - The capture class target started three sessions of four threads.
     - low
     - Two threads each.
     - ``make capture-classes``
   * - K15
     - The specification named review cases that the review table did not
       hold, and the run record gave a wrong cause for the 0.9 ps.
     - low
     - This table, and the corrected record.
     - this document
