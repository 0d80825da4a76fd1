=========================
Bangkok-DFR specification
=========================

The design
==========

Bangkok-DFR is the receive side of one 400G line port. It takes the OTUC4 stream
from the FEC block as 512-bit words, finds the frame, rotates it onto word
boundaries and passes every word east to the ODU switch with frame, row and MFAS
tags. On the way it tracks the four OTUC slices, checks section, path and two
tandem connection levels in each slice, returns BEI, BDI and the delay measurement
bits to the egress framer, and keeps one multiframe of overhead in sixteen SRAMs
so that software can read it and see which bytes changed. A 528-bit bus that
belongs to a neighbor crosses the block on our clock.

The block is built flat as one level (top module ``dfr_top``) in ASAP7 and closes
at 1.125 GHz at SS (0.63 V, 100 C). It has about 50,000 cells and 16 SRAM macros.
The words arrive at up to one per cycle with any valid pattern, which is 576 Gb/s
against the 421 Gb/s that OTUC4 needs, so the block never stalls its neighbor.

This document describes revision 3 of the block, which releases 2.1 and 3.0
carry. Revision 1 is release 1.0, revision 2 (releases 1.1 and 2.0) adds a
status bit and an interrupt for each slice's MFAS re-learn, and revision 3
adds the forced BDI bit. The interface document lists every difference under
Revisions. Release 3.0 has revision 3's function with less power (Power).

This document is what the RTL, the Python reference model and the testbench are
verified against. The ports, their timing and the register map are in the
interface document (``doc/interface.rst``). Overhead fields follow ITU-T G.709,
clause 15, and the defect names follow ITU-T G.798.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 34 44

   * - Unit
     - Modules
     - What it does
   * - ingress registers
     - ``rx_stage``
     - ``rx_data`` and ``rx_valid`` port registers
   * - frame aligner
     - ``frame_aligner``, ``fas_search``, ``byte_rotator``
     - two-word window, FAS search at 64 offsets, lock state, two-stage rotator
   * - slice tracker
     - ``slice_tracker``
     - word and row position, MFAS per slice, tag stage
   * - payload registers
     - ``payload_stage``
     - ``pl_`` port registers
   * - slice monitors (x4)
     - ``slice_monitor``, ``bip8_accumulator``, ``tcm_monitor``
     - BIP-8, BEI/BIAE, BDI, IAE, STAT, defects, delay measurement, counters
   * - backward report
     - ``backward_report``
     - per-frame report to the egress framer
   * - overhead history
     - ``oh_history``, ``history_ram`` (x16)
     - read-modify-write of the macros, change maps, TTI acceptance, readout
   * - register interface
     - ``apb_bridge`` (pclk), ``csr_core`` (clk_core)
     - APB4 slave, handshake, configuration, counters, interrupts
   * - through-bus
     - ``through_bus``
     - the neighbor's two 528-bit flop stages
   * - wrappers
     - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``history_ram``
     - every clock gate, clock mux, synchronizer and SRAM

The number of TCM levels is the parameter ``TCM_LEVELS`` of ``dfr_top`` (1 as
planned, 0 to 2 allowed). It is set to 2, the setting whose first synthesis came
nearest the planned 50,000 cells (runs/synthesis.rst). Level 0 is TCM1 and level 1 is TCM2.

Frame geometry
==============

An OTUC slice frame has 4 rows of 3824 columns. OTUC4 interleaves its four slices
in 16-byte blocks, so one row of the OTUC4 frame is 4 x 3824 = 15,296 bytes, which
is exactly 239 words of 64 bytes, and a frame is 4 x 239 = 956 words.

Once the stream is aligned, lane bytes 16s to 16s+15 of every word belong to
slice s (s = 0 to 3). Word w of a frame (0 to 955) lies in row w / 239, and the
first word of each row (w mod 239 = 0, that is words 0, 239, 478 and 717) is the
overhead word of that row. Lane byte c of slice s in the overhead word of row r is
column c+1 of row r+1 of that slice's frame, so the overhead word carries columns
1 to 16 of all four slices. Every other word carries columns 17 to 3824 in
16-byte pieces.

Slice 0 is the first OTUC of the interleave (OTUC #1 in the numbering of
ITU-T G.709). In this document rows and lane bytes count from 0.

Byte and bit order
==================

Byte b of a word is ``rx_data[8b+7:8b]``, and byte 0 is the first on the line.
Within a byte, bit 7 is bit 1 of ITU-T G.709 (sent first). For example, a word
whose bytes 0 to 5 carry the FAS has ``rx_data[7:0] = 8'hF6`` and
``rx_data[47:40] = 8'h28``. ``pl_data`` uses the same order, and a slice's lane is
``pl_data[128s+127:128s]``. In the history macros, byte c of a stored word is bits
``[8c+7:8c]``.

Overhead bytes used
===================

The table gives every overhead byte that the design reads, by row r and lane
byte c of the slice's overhead word. Bit positions use the byte order above.

.. list-table::
   :header-rows: 1
   :widths: 8 12 24 56

   * - Row
     - Lane byte
     - Field
     - Bits and use
   * - 0
     - 0 to 2
     - OA1
     - ``8'hF6``, frame alignment
   * - 0
     - 3 to 5
     - OA2
     - ``8'h28``, frame alignment
   * - 0
     - 6
     - MFAS
     - multiframe number, lock check and slice tracking
   * - 0
     - 7
     - SM TTI
     - one TTI byte a frame, history and TTI acceptance
   * - 0
     - 8
     - SM BIP-8
     - section check
   * - 0
     - 9
     - SM status
     - [7:4] BEI/BIAE, [3] BDI, [2] IAE, [1:0] reserved
   * - 1
     - 2
     - PM&TCM
     - [7] DMt1, [6] DMt2, ... [2] DMt6, [1] DMp, [0] reserved
   * - 2
     - 3
     - TCM2 TTI
     - history and TTI acceptance (level 1)
   * - 2
     - 4
     - TCM2 BIP-8
     - level 1 check
   * - 2
     - 5
     - TCM2 status
     - [7:4] BEI/BIAE, [3] BDI, [2:0] STAT
   * - 2
     - 6
     - TCM1 TTI
     - history and TTI acceptance (level 0)
   * - 2
     - 7
     - TCM1 BIP-8
     - level 0 check
   * - 2
     - 8
     - TCM1 status
     - [7:4] BEI/BIAE, [3] BDI, [2:0] STAT
   * - 2
     - 9
     - PM TTI
     - history and TTI acceptance
   * - 2
     - 10
     - PM BIP-8
     - path check
   * - 2
     - 11
     - PM status
     - [7:4] BEI, [3] BDI, [2:0] STAT

All sixteen bytes of every slice's four overhead words go into the history,
whether the monitors use them or not.

Frame aligner
=============

The aligner keeps a lock offset k (0 to 63), the byte of a received word at
which slice 0's FAS begins. It forms the aligned word from a two-word window that
holds the last two valid words, the older in stream bytes 0 to 63 and the newer
in stream bytes 64 to 127. For k > 0 the aligned word is bytes k to 63 of the
older word followed by bytes 0 to k-1 of the newer, so it starts at stream byte
k. For k = 0 it is the newer word, which starts at stream byte 64. After reset
k = 0.

Four-FAS rule
-------------

All four slices carry the same FAS, so a single six-byte match cannot tell slice
0 from the others. We therefore ask for all four at once. A FAS at k means that
the candidate aligned word for k, starting at stream byte s (s = k, or 64 for
k = 0), carries OA1 OA1 OA1 OA2 OA2 OA2 at its lane bytes 0, 16, 32 and 48, that
is at stream bytes s, s+16, s+32 and s+48. All four copies lie inside the
window.

Only slice 0's position passes this test. At k+16 the fourth copy would have to
sit at lane byte 0 of the following word, which is payload (columns 17 to 22 of
slice 0). A bit error in any of the 24 FAS bytes makes the frame fail, so the
aligner waits one frame rather than lock onto slice 1's FAS.

Hunt, pre-sync and sync
-----------------------

The aligner has four states (``STATUS`` state field): HUNT 0, PRESYNC 1, SYNC 2
and OOF 3. ``pl_lock`` is 1 in SYNC and OOF.

HUNT
  Every valid window is searched at all 64 offsets. The lowest k with a FAS
  wins. The aligner loads k, notes slice 0's received MFAS (lane byte 6 of the
  candidate word), takes that candidate word as word 0 of a frame and enters
  PRESYNC.

PRESYNC
  Exactly 956 valid words after that word, the aligned word must be a frame
  start: a FAS at lane bytes 0, 16, 32 and 48, and slice 0's MFAS equal to the
  noted MFAS plus 1 (mod 256). If both hold, the state is SYNC and this frame is
  the first delivered with ``pl_lock = 1``. Its word 0 has ``pl_sof = 1`` and
  raises the lock-gained interrupt. Otherwise the aligner returns to HUNT and
  searches from the next window on.

SYNC
  Every frame start is checked for the four FAS copies. A miss is a FAS errored
  frame and enters OOF. Frame timing and k are kept (flywheel), and
  ``pl_lock`` stays 1.

OOF
  A good frame start returns to SYNC. The fifth consecutive missed frame start,
  counting the one that entered OOF, is loss of frame. The aligner enters HUNT,
  and ``pl_lock`` is 0 from that word on (the word is not marked with
  ``pl_sof``). The window of that word is not searched, and HUNT starts with
  the next valid window.

Every missed frame start in SYNC or OOF counts one in ``FAS_ERR``. Entering OOF
from SYNC counts one in ``OOF_EVENTS``, and loss of frame counts one in
``LOF_EVENTS``. A line that goes from SYNC to loss of frame therefore adds 5, 1
and 1 to the three counters.

Writing 1 to ``CONTROL.rehunt`` forces HUNT at once. If the aligner was in SYNC
or OOF this is a loss of frame like any other (``LOF_EVENTS``, interrupt, strobe,
clears). From the fourth cycle after the core executes the write, every word that
leaves ``pl_`` has ``pl_lock = 0`` until the next lock, which is before the APB
write completes. The interface document gives the cycles at the ports.

Example. Say slice 0's FAS begins at byte 37 of word n-1. The window
(n-1, n) has the FAS at stream bytes 37, 53, 69 and 85, so k = 37, and the
candidate word is bytes 37 to 63 of word n-1 and bytes 0 to 36 of word n. Its
lane byte 6 (byte 43 of word n-1) is slice 0's MFAS, say 0x11. The aligned word
completed by word n+956 must then carry the four FAS copies and MFAS 0x12.

While ``pl_lock = 0``, ``pl_data`` still carries the stream rotated by k, as
given under Pipeline and latency.

Slice tracker
=============

The tracker counts valid aligned words through the frame (row 0 to 3, word 0 to
238 of the row) and drives ``pl_sof``, ``pl_row`` and ``pl_mfas``. It marks the
overhead words for the monitors and the history and keeps an expected MFAS per
slice.

At lock, each slice's expected MFAS is the MFAS it carries in the confirming
frame, and it advances by 1 (mod 256) at every later frame start. At each frame
start the received MFAS of every slice is compared with its expected value. A
mismatch is an MFAS error of that slice and counts one in its ``MFAS_ERR``.
After 5 consecutive mismatches the slice re-learns. Its expected MFAS takes the
received value of that (fifth) frame, and the slice gets a resync, which clears
its BIP-8 parity history, its defects, any running delay measurement and its
history primed flag. The resync acts at word 0 of the re-learn frame, ahead of
that word's checks, so its SM BIP-8 is not checked. From the fifth mismatch
until the next frame that matches, the slice is in re-learn, and its backward
BDI is 1. Loss of frame, rehunt and the core reset end re-learn at once.

In revision 2 each slice's re-learn state can be read in ``STATUS``, and every
entry into re-learn sets the slice's bit in ``INT_STATUS``. A slice that is
already in re-learn and meets five more mismatches re-learns again but does not
set the bit a second time. The interface document gives the bits and their
cycles under MFAS re-learn.

``pl_mfas`` and the history address always use the expected MFAS. In the
confirming frame and in a re-learn frame that is the received value itself.

Slice monitors
==============

Each of the four slice monitors checks the section (SM), the path (PM) and
``TCM_LEVELS`` tandem connection levels of its slice. A monitor works on every
overhead word that leaves ``pl_`` with ``pl_lock = 1`` (SYNC or OOF). This
includes word 478 when loss of frame or a rehunt follows it at once. That
word's checks, counts, defect samples and delay measurement strobe are all
taken, and only its frame's backward report strobe is dropped, because the
loss-of-frame strobe has already gone out.

BIP-8
-----

The BIP-8 area of a slice is columns 15 to 3824, which is every lane byte of
every word except lane bytes 0 to 13 of the four overhead words. The parity of a
frame is the XOR of all the slice's bytes in that area over words 0 to 955.

The BIP-8 byte received in frame i+2 covers frame i. Each slice therefore pushes
its parity at word 955 into a two-entry history, and the checks in frame i+2 use
frame i's entry. For example, frame 100's parity meets the SM BIP-8 byte of
frame 102 (row 0) and the PM and TCM BIP-8 bytes of frame 102 (row 2). One
parity serves every level, because section, path and TCM BIP-8 all cover the
same area.

Each history entry has a valid bit. An entry is valid only if its whole frame,
from word 0, was accumulated while locked. Reset, loss of frame, rehunt and the
slice's resync clear both valid bits. A BIP-8 byte is checked, counted and
reported only when its entry is valid. After a lock, the first two frames are
therefore not checked, and an error in the third frame's BIP-8 byte is the first
one that counts.

The number of violations of a check is the number of set bits in the received
BIP-8 XOR the computed parity, 0 to 8.

IAE and STAT
------------

The section's incoming alignment error is the IAE bit (row 0, lane byte 9, bit
2). A TCM level reports IAE with STAT = 010. The path has no IAE. STAT 000 is an
open connection on a TCM level (LTC), and 101, 110 and 111 (LCK, OCI, AIS) are
maintenance signals on the path or a TCM level.

BEI and BIAE sent back
----------------------

For every check, the monitor returns one 4-bit BEI/BIAE value a frame:

1. 1011 (BIAE) when the received IAE of that level is 1 in this frame (section
   IAE bit, or STAT = 010 for a TCM level). The path never returns BIAE.
2. Otherwise the number of violations, when the parity entry is valid.
3. Otherwise 0.

BDI sent back
-------------

The monitor sends BDI on its own state, not on the BDI it receives:

* section BDI = 1 while the aligner is not locked (HUNT or PRESYNC) or the slice
  is in MFAS re-learn,
* path BDI = section BDI or dMS of the path,
* TCM BDI = section BDI or dLTC or dMS of that level.

Defects
-------

Each defect is filtered over frames and cleared by reset, loss of frame and the
slice's resync.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Defect
     - Received condition in a frame
     - Persistence
   * - dBDI (SM, PM, each TCM)
     - BDI bit = 1
     - set after 5 consecutive frames with 1, cleared after 5 with 0
   * - dIAE (SM)
     - IAE bit = 1
     - set after 5 consecutive frames with 1, cleared after 5 with 0
   * - dLTC (each TCM)
     - STAT = 000
     - set after 3 consecutive frames, cleared after 3 without
   * - dMS (PM, each TCM)
     - STAT = 101, 110 or 111
     - set after 3 consecutive frames, cleared after 3 without

Every change of a defect of a slice, a clear at loss of frame included, sets
that slice's defect-change interrupt bit. Every defect, dBDI SM and dIAE
included, takes its frame's sample in the cycle in which ``pl_`` carries
word 478. ``DEFECTS`` reads the new value from the next cycle, and the
defect-change bit is set at the end of that cycle.

Loss of frame clears the defects at the end of the cycle before ``pl_lock``
falls, so ``DEFECTS`` reads 0 from the first cycle with ``pl_lock = 0``. If
``pl_`` carries word 478 in the cycle before ``pl_lock`` falls, each filter
takes that word's sample first and the clear one cycle later. A defect that
the word sets then reads 1 for one cycle, the first with ``pl_lock = 0``, and
both its set and its clear set the defect-change bit.

Counters
--------

Every slice has these counters. They are 32 bits wide, saturate at
``0xFFFF_FFFF`` and count only the checks of overhead words that leave ``pl_``
with ``pl_lock = 1``, the last one before a loss of frame included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - SM_BIP
     - section violations, summed; nothing in a frame whose section IAE is 1 or
       whose entry is not valid
   * - SM_BEI
     - received section BEI/BIAE values 1 to 8, summed; 9 to 15 count 0
   * - SM_BIAE
     - frames whose received section BEI/BIAE is 1011
   * - SM_IAE
     - frames whose received section IAE is 1
   * - PM_BIP
     - path violations, summed; nothing when the entry is not valid
   * - PM_BEI
     - received path BEI values 1 to 8, summed; 9 to 15 count 0
   * - MFAS_ERR
     - frames whose received MFAS differs from the expected one
   * - TCM_BIP
     - TCM violations, summed; nothing while that level's STAT is 010 or the
       entry is not valid
   * - TCM_BEI
     - received TCM BEI/BIAE values 1 to 8, summed; 9 to 15 count 0
   * - TCM_BIAE
     - frames whose received TCM BEI/BIAE is 1011
   * - TCM_IAE
     - frames whose received STAT is 010

The aligner's ``FAS_ERR``, ``OOF_EVENTS`` and ``LOF_EVENTS`` counters work the
same way. Software reads every counter through a snapshot. Writing 1 to
``CNT_SNAP`` copies every counter to its snapshot and clears it in one cycle.

Delay measurement
=================

Each slice measures delay for the path (DMp) and for each TCM level (DMt), in
frames. A measurement is set up by ``DM_CONTROL``, which has an originate bit and
a start bit for each slice and level.

Return mode (originate = 0, the reset state)
  The DM bit sent back is the DM bit received in the same frame (row 1, lane
  byte 2). This is how the far end's measurement is looped back.

Originate mode (originate = 1)
  The DM bit sent is our own bit ``dm_tx``, 0 after reset. The monitors take
  ``DM_CONTROL`` with the frame's check, two cycles before its strobe, so a
  start request waits for the next check of a locked frame (the interface
  document gives the cycle). In that frame's strobe ``dm_tx`` inverts, the
  count clears and the measurement runs. At each later strobe the count
  increments by 1. The measurement stops at the echo, the first strobe whose
  frame's received DM bit equals ``dm_tx`` and differs from the previous
  frame's received DM bit, with DELAY = count, the done flag set and the
  DM-done interrupt.

The echo is thus the change of the received bit to ``dm_tx``, and a far end
that sends a constant bit equal to the new ``dm_tx`` never ends the
measurement. DELAY is the number of frames from the strobe that sent the
toggled bit to the strobe of the frame in which the echo was received. An echo
received in the frame right after the toggle was sent reads DELAY = 1. The
count saturates at ``0xFFFF``. One frame is 956 words, about 1.16 us at the
OTUC4 rate.

Example. Software writes ``DM_CONTROL`` with slice 0's path originate bit and
path start bit set. At the next strobe (frame f) ``bwd_dmp[0]`` goes from 0 to
1. The far end loops the bit back, and the first frame whose received DMp is 1
is f+3. The strobes of frames f+1 and f+2 count 1 and 2. The strobe of frame f+3
counts 3, sees the received bit change to 1 and stops, so ``DM_PATH`` of slice
0 reads delay 3 with done = 1.

A start while a measurement runs restarts it. At its strobe ``dm_tx`` inverts
again and the count restarts from 0, and the echo of the earlier toggle does
not end the measurement, because it is a change to the old value of
``dm_tx``.

Example. The far end returns in frame n+4 the DMp bit sent at the strobe of
frame n (a loop of 4 frames). A start toggles ``bwd_dmp[0]`` from 0 to 1 at the
strobe of frame f, and a second start toggles it back to 0 at the strobe of
f+1. Frame f+4 brings the 1 and does not stop the count. Frame f+5 brings the 0,
so its strobe counts 4 and stops, and ``DM_PATH`` reads delay 4 with done = 1.

Writing start clears the done flag. A start in return mode is dropped at the
next strobe. Loss of frame, the slice's resync, and clearing the originate bit
abort a running measurement without setting done. Loss of frame and the slice's
resync also drop a start that is still waiting. A loss of frame that follows
word 478 at once aborts in that frame's strobe, so an echo in that frame does
not complete the measurement. The delay field holds the last completed
measurement and is meaningful only while done = 1.

Backward report
===============

The backward report carries, for every slice, the values the egress framer
must send back in its next frame: section BEI/BIAE and BDI, path BEI and BDI,
the DMp bit, and for each TCM level its BEI/BIAE, BDI and DMt bit. That is
11 + 6 x ``TCM_LEVELS`` bits a slice plus the strobe, 69 bits at one TCM level and 93 at two.
Each check returns its own BEI, because a regenerator upstream can make the
section and path counts differ (section 0 and path 2, say). The packing of
every field is in the interface document (``doc/interface.rst``).

``bwd_strobe`` is a one-cycle pulse, and the other ``bwd_`` outputs change only
in a strobe cycle and hold between strobes.

* While locked, one strobe comes a frame, after all checks of the frame are
  done. The monitors take row 2's overhead word (word 478), and the strobe comes
  exactly 2 cycles after the cycle in which ``pl_`` carries that word.
* On loss of frame (or rehunt while locked) one strobe comes at once, in the
  cycle in which ``pl_lock`` falls. It has
  every BDI = 1 and every BEI = 0. The DM bits keep their previous values. No
  further strobe comes until the first strobe after the next lock, so the
  egress framer holds BDI = 1 meanwhile.
* If ``pl_lock`` falls one or two cycles after the cycle in which ``pl_``
  carries word 478, that frame has no strobe of its own. The loss-of-frame
  strobe comes ahead of it or in its place, and the frame's checks still
  count (Slice monitors).
* After reset, one such strobe (every BDI = 1, every BEI = 0) comes in the cycle
  from edge E+2 to E+3 (see Resets below), because the aligner starts unlocked.
* During reset ``bwd_strobe`` and every field are 0.

Overhead history
================

The history has one single-port 256 x 128 macro for every slice s and overhead
row r (macro number m = 4s + r, instance ``u_ram_s<S>_r<R>``). Address MFAS of
macro (s, r) holds slice s's 16 overhead bytes of row r from the frame with that
MFAS, so each macro keeps one multiframe.

Read-modify-write
-----------------

At every locked overhead word of row r, each slice's macro (s, r) is read at the
slice's expected MFAS, and the slice's 16 new bytes are held in its new-word
register. In the next cycle the old and new words are compared byte by byte and
the new word is written at the same address. A slice's four rows come 239 words
apart, so the four macros of a slice share one new-word register and one
compare. Each macro is busy for two cycles of every 956 valid words.

Primed flag
-----------

The macros hold random data at power-up and stale data after a reset, a scan
shift or a re-lock. Each slice therefore has a primed flag, cleared by reset,
loss of frame, rehunt and the slice's resync. The first locked frame with
MFAS 0 after the lock or after the slice's resync, the confirming or re-learn
frame included, starts a priming multiframe. Primed is set as word 955 of the
frame with MFAS 255 of that multiframe leaves the tag stage (the cycle in
which ``pl_`` carries it), unless lock was lost on the way. While primed is
clear the history is written, but the change maps and TTI counters are left
alone.
The history handles every word that leaves ``pl_`` with ``pl_lock = 1``, the
compare of an overhead word and the end of a multiframe included.

Change maps
-----------

Each macro has a sticky 16-bit change map (bit c for byte c). A compare that
finds byte c changed while the slice is primed sets the bit, and software
clears it by writing 1. Each compare that flags a changed byte also sets the
slice's change interrupt bit, whether or not the map bit was already set. Note
that the BIP-8 bytes follow the payload, so their change bits are normally set
with live traffic.

TTI acceptance
--------------

Each slice has one TTI tracker for each of the SM TTI, the PM TTI and every TCM
level's TTI, with a count of 0 to 2. While the slice is not primed the count is
0. Once primed, a multiframe (MFAS 0 to 255) is unchanged for a tracker if no
compare in it flagged that TTI byte. At the end of the frame with MFAS 255 (the
same point as the primed flag) the count becomes min(count + 1, 2) for an
unchanged multiframe and 0 otherwise. The TTI is accepted while the count is 2.

A TTI is thus accepted at the end of the third consecutive multiframe that
carries it unchanged, and not before. A change after acceptance clears the
acceptance at the end of the multiframe that brought the change. The slice's
TTI-accepted interrupt bit is set when any of its trackers becomes accepted.

Example. The SM TTI changes from A to B at MFAS 0 of multiframe m, and the
slice has been primed for a long time.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 14 20

   * - Multiframe
     - Received
     - Compare against stored
     - Count at end
     - Accepted at end
   * - m-1
     - A
     - A against A, unchanged
     - 2
     - 1 (A)
   * - m
     - B
     - B against A, changed
     - 0
     - 0
   * - m+1
     - B
     - B against B, unchanged
     - 1
     - 0
   * - m+2
     - B
     - B against B, unchanged
     - 2
     - 1 (B)

B is accepted at word 955 of the frame with MFAS 255 of multiframe m+2, the end
of the third multiframe that carried it. If one byte of B differs in m+2, the
count is 0 at the end of m+2 and acceptance waits until the end of m+4. After a
re-lock the count starts from 0 again in the priming multiframe p, so a TTI
present from p on is accepted at the end of p+2 at the earliest.

APB readout
-----------

Software writes ``HIST_ADDR`` with a macro number and an MFAS. The history
issues the read in the first cycle in which that macro is not used by the
read-modify-write, captures the 128-bit word in the next cycle into
``HIST_DATA0`` to ``HIST_DATA3`` and clears busy. The four data registers
therefore always hold one consistent word.

Pipeline and latency
====================

The path from ``rx_`` to ``pl_`` has six register stages. A word presented on
``rx_`` in cycle t (``rx_valid = 1``) is sampled at the end of that cycle, and
each stage holds it one cycle later than the one before.

.. list-table::
   :header-rows: 1
   :widths: 8 22 46 24

   * - Stage
     - Register
     - Holds
     - Word from cycle t in cycle
   * - 1
     - ``rx_stage``
     - the received word and its valid bit
     - t+1
   * - 2
     - window
     - the last two valid words, FAS search
     - t+2
   * - 3
     - coarse rotation
     - rotation by 8-byte steps, search results
     - t+3
   * - 4
     - fine rotation
     - rotation by single bytes, lock state
     - t+4
   * - 5
     - tag stage
     - aligned word, frame tags, monitor and history tap
     - t+5
   * - 6
     - ``pl_`` registers
     - payload port
     - t+6

The aligned word that a received word completes leaves on ``pl_`` exactly 6
cycles after that word was presented, for every offset k. For k > 0 the word
also holds bytes of the valid word before it, which may have arrived many
cycles earlier.

Only the window waits for the next valid word. Every stage after it moves each
cycle and carries a valid bit, so ``pl_valid`` in cycle t+6 equals ``rx_valid``
in cycle t. Gaps pass through unchanged, and every word comes out exactly once,
in order, with no back-pressure. For example, with k = 10 and ``rx_valid`` 1, 0,
1 in cycles t to t+2 (words A and B), ``pl_valid`` is 1, 0, 1 in cycles t+6 to
t+8, and the word in cycle t+8 holds bytes 10 to 63 of A and bytes 0 to 9 of B.
The frame position counts valid words only.

The tag stage also serves as the repeater stage for the run of about 150 um to
the east edge. Valid bits and every register with a reset are clocked every
cycle. Only data registers are clock-gated, each by the valid of the word
entering it, and every gate is forced on while its domain is in reset.

pl_data in every cycle
----------------------

``pl_data`` is defined in every cycle, with or without lock, so a testbench can
compare it throughout. The rotator works on r = (k - 1) mod 64 in two steps. The
coarse stage moves the window by 8 x (r div 8) bytes, the fine stage moves the
result by r mod 8 bytes one cycle later, and each stage keeps its own registered
copy of its part of r.

* Out of reset, a word with ``pl_valid = 1`` in cycle t is the aligned word of
  the window of cycle t-4 (the rx word of cycle t-6 and the valid word before
  it) for the k that the aligner held in cycle t-5. k changes only when HUNT
  finds a FAS, so the new k applies to the rx words presented from the third
  cycle after the word in which it was found. That word and the words of the
  next two cycles still leave rotated by the old k, with ``pl_lock = 0``.
* Out of reset, ``pl_data`` changes only in a cycle with ``pl_valid = 1`` and
  holds the last word otherwise.
* During a core reset every data stage loads from the one before it in every
  cycle, and stage 1 takes ``rx_data`` whatever ``rx_valid``. Take c as the
  cycle that ends with the edge at which the reset first acts (the third edge
  that samples ``core_rst_n`` low). In cycles c+1 to c+3, ``pl_data`` carries
  the words that were already in the tag, fine and coarse stages. The reset sets
  both copies of r to those of k = 0 at that edge, but the word in cycle c+4 took
  its coarse step a cycle earlier. It is therefore the window of cycle c rotated
  as for the old k rounded up to a multiple of 8 (8 for an old k of 3, and 0 for
  0). From cycle c+5 until the cycle after edge E+1 (see Resets), ``pl_data`` in
  cycle t is the newer word of the window of cycle t-4, which is ``rx_data`` of
  cycle t-6 whenever stage 1 took it. After that it holds until the first valid
  word.

Clocks, resets and modes
========================

Clocks
------

``clk_core`` (1.125 GHz, period 888.889 ps) runs the whole datapath, the
monitors, the history and ``csr_core``. It is synchronous with the ingress,
payload and through-bus neighbors. ``pclk`` (100 MHz) is asynchronous to it and
runs only ``apb_bridge`` and the ``irq`` register. ``scan_clk`` (100 MHz) is used
only while ``scan_mode = 1``.

Resets
------

``core_rst_n`` and ``presetn`` are active low and may be asserted and released
at any time. Each is synchronized in its own domain by ``reset_sync`` (two flops),
and each domain also receives a synchronized copy of the other domain's reset.
Registers use synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset.

Take E as the first rising edge of ``clk_core`` that samples ``core_rst_n``
high. The synchronized core reset rises after the second edge that samples
``core_rst_n`` low, because only the second flop of ``reset_sync`` drives the
reset net, so the registers are cleared at the third such edge and the ``pl_``
and ``bwd_`` outputs are 0 from then on. The reset ends after edge E+1. The cycle from E+1 to E+2 is the first cycle after the
reset, and an ``rx_`` word presented in it is the first one accepted. The
first window after the reset is searched, with the word that stage 1 took at
edge E (``rx_data`` of the cycle that ends with that edge) in its older half. A
``core_rst_n`` pulse that spans no rising edge of ``clk_core`` has no effect.
The pclk domain works the same way with ``presetn`` and ``pclk``.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Reset state
     - Other domain
   * - ``core_rst_n``
     - Aligner in HUNT with k = 0, tracker, monitors, counters, snapshots,
       every register of the map, primed flags and the history control are
       cleared. ``rx_`` words are dropped. ``pl_valid``, ``pl_sof``,
       ``pl_lock``, ``pl_row``, ``pl_mfas`` and every ``bwd_`` output are 0.
       The macro contents are kept (stale).
     - The bridge answers every APB access at once with ``apb_pslverr`` and
       raises no request. ``irq`` falls once the cleared interrupt status has
       crossed.
   * - ``presetn``
     - ``apb_bridge`` and the ``irq`` register are cleared. ``apb_pready``,
       ``apb_pslverr`` and ``irq`` are 0 and no access is accepted.
     - The core keeps running with traffic, and every register keeps its
       value.

No port accepts a transfer while the logic behind it is in reset. The
through-bus has no reset and never stops.

APB handshake across the domains
--------------------------------

The bridge passes each access to ``csr_core`` with a four-phase request and
acknowledge. Both are low when idle, and each crosses through ``sync_2ff``. The
bridge holds address, data and direction stable while the request is high,
raises ``apb_pready`` when it sees the acknowledge, then lowers the request and
waits for the acknowledge to fall before it raises another. An access takes
about 10 ``pclk`` cycles. The bridge accepts a transfer that it first sees in
its access phase.

The core side drives a level ``core_ready``. It is 0 during the core reset and
stays 0 after it until the core has seen the request low. It crosses to pclk
through ``sync_2ff``. The bridge treats the core as unavailable while
``core_ready`` is 0 or its own copy of ``core_rst_n`` shows a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - core unavailable, new access
     - Answered at once with ``apb_pslverr = 1`` and ``apb_prdata = 0``, no
       request, no effect.
   * - core reset during an open request
     - The request is ended with ``apb_pslverr = 1`` and lowered. The access
       may or may not have been executed before the reset, and the reset
       clears whatever it did.
   * - short core reset
     - A reset too short for the pclk copy to see still clears the
       acknowledge and ``core_ready``. ``core_ready`` stays 0 until the core
       sees the request low, which needs the bridge to see ``core_ready = 0``
       first, so the open request always ends with ``apb_pslverr`` and the port
       never hangs.
   * - ``presetn`` during an open request
     - The APB transfer is abandoned. If the request had reached the core, the
       core completes it, and its order against the reset is free.
   * - after ``presetn``
     - A request is raised only when the acknowledge is seen low, so an old
       acknowledge is never taken for a new access. A transfer whose setup
       phase fell in the reset is accepted in its access phase.

Because ``csr_core`` starts only on a request that it has seen low since its own
reset ended, neither reset alone can replay, lose or invent an access.

Modes
-----

The design has three timed modes, ``func``, ``shift`` and ``capture``. In
shift mode ``scan_mode`` and ``scan_en`` are 1, ``clock_mux`` gives
``scan_clk`` to both domains, the reset synchronizers hold their outputs
inactive, and every clock gate is enabled through its SE pin.

With ``scan_mode = 1`` and ``scan_en = 0`` (capture) the design works as in func
mode, but both domains run on ``scan_clk`` and neither reset can act. An APB
access driven on ``scan_clk`` therefore completes while ``pclk`` and
``clk_core`` stand still. Capture is timed since release 6.0 (section Scan
capture).

Scan
====

The design has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``). Fifteen
are on the ``clk_core`` tree and one on the ``pclk`` tree. The chains are
stitched by location after a first placement, and no chain ends on a
synchronizer's first stage. ASAP7's scan flop (SDFH) has only a QN output, so
each flop inverts. A bit shifted through a chain of n flops comes out inverted
when n is odd. Shift runs at 100 MHz on ``scan_clk``. In the RTL, ``scan_in`` is
unread and ``scan_out`` is 0, and the chains exist only in the netlist.

Floorplan and clocking
======================

Outline
-------

The outline is a rectangle in the ratio 5:3, tall, with its long edges west and
east. The macro is 16.72 x 84 um. The sixteen macros stand in two banks of eight,
one flush with the north edge and one with the south edge, and the standard
cells live in the band between them.

The outline is sized so that the cells fill 48% of the rows outside the macro
halos, which we need because the rotator and the through-bus are wire-bound.
With about 7,200 um2 of cells the rows must offer 7,200 / 0.48 = 15,000 um2.
Taking the width W and height 5W/3, and the band as the height less two 84 um
banks, W x (5W/3 - 168) = 15,000 gives W = 157.8 um. We use about
157 x 261 um (40,977 um2), which leaves a band of 261 - 168 = 93 um. The macros
take 16 x 16.72 x 84 = 22,472 um2, which is 55% of the area.

The 2 um row halos along the two band edges take another 628 um2, so at exactly
7,200 um2 the rows would be 51.5% full. The outline was therefore fixed after the
first synthesis of revision 1 from the real cell area, by the same rule (48% of
the rows outside the halos), which gave a die of 161.298 x 268.920 um. The chip's
floorplan places sixteen blocks of this outline, so from release 2.0 on the die
is held at exactly that size and the pins at exactly their release 1.0
positions. A netlist that grows is allowed a slightly fuller band rather than a
new outline, and the CI floorplan check reports the utilization it gets.

Banks and channels
------------------

A bank is 8 x 16.72 = 133.76 um of macro. The macros form facing pairs, with
their pin edges toward a channel of about 4 um, and the pairs stand back to
back. Four channels of 4.06 um make the bank 150 um wide, which leaves 3.5 um
between each outer macro and the west or east edge. A channel is far too narrow
for rows (rows under 14 um beside a macro get no tap cells), so the channels
carry pin access only, under a placement blockage. Each slice's new-word
register, row mux, byte compare and change flags are placed in the band at its
bank's mouth.

The north bank holds slices 0 and 1 and the south bank slices 2 and 3, each
slice as four adjacent macros (two facing pairs). The macro's pins are on its
west edge, with clock, address and control at the top end (y = 78.4 to 83.6 um)
and read data toward the bottom. Both banks turn clock, address and control
toward the band.

.. list-table:: Macro orientation
   :header-rows: 1
   :widths: 20 20 60

   * - Bank
     - Orientations
     - Pins
   * - south
     - R0 and MY
     - R0 pins west, MY pins east, control end at the top (band)
   * - north
     - MX and R180
     - MX pins west, R180 pins east, control end at the bottom (band)

The read data pins are then at the outer ends, up to 84 um from the band, which
the read path budget below allows for.

Band and pins
-------------

The band carries the datapath from west to east: the ``rx_`` registers and
through-bus stage 2 along the west edge, then the window, FAS search and
rotator, then the tag stage and the monitors (slices 0 and 1 in the north half of
the band, 2 and 3 in the south half), and the ``pl_`` registers and through-bus
stage 1 along the east edge. The rotator is laid out by bit plane, because bit j
of every byte moves the same way.

The west edge has 1,135 pins (``rx_`` 513, ``thru_out`` 528, ``bwd_`` 93 at two TCM
levels, ``clk_core``) and the east edge 1,077 (``pl_`` 549, ``thru_in`` 528). These
pins are placed within the band's height on M4 and M6, the horizontal layers. At
two-track spacing the band's 93 um gives 93 / 0.096 = 968 slots on M4 and
93 / 0.128 = 726 on M6, and about 1,500 remain once the ends next to the banks
are kept clear, so no port net has to cross an outer macro. The APB, interrupt,
reset, scan and the two slow clock pins are on the south edge. ``clk_core`` is in
the middle of the west edge.

The through-bus runs in the band between its stages. If global routing shows the
band's horizontal tracks overflowing, half of it moves over each bank on M6,
which the macros leave free.

Layers and power
----------------

Signals route on M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails under the rows, sparse vertical M5 straps that also join the macros' M4
supply pins, narrow M6 and M7 straps (one pair every 10.8 um) that carry the
M5 straps up to M8, and an M8/M9 mesh whose M9 straps are the block's supply
pins.

Static IR drop must stay within 3% on each rail. The analysis assumes 4 mW in
each macro with all sixteen active, which is 64 mW or about 100 mA at 0.63 V for
the macros alone. The block is flat, so it takes the whole 3%.

Clock tree
----------

Every sink, scheduled ones included, must see an insertion delay of at most
350 ps at SS. The nominal tree is budgeted at 280 ps at SS (clock mux, root
buffer, trunk, distribution, clock gate and two leaf levels), so that every sink
stays under 350 ps with the 5% derate. An estimate from the SS Liberty gives 280
to 300 ps (mux 40, root and trunk 64, distribution 80, clock gate 42, two leaf
levels 71), so the measured nominal decides how much room is left. The trunk runs
east on M6 from ``clk_core`` in the middle of the west edge, and the port
registers are balanced first.

The skew across the unscheduled tree, port registers and through-bus flops
included, must be at most 80 ps, and the port registers must lie within 30 ps of
the mean arrival, since the port budgets count from there.

The macro clock pins are scheduled 60 to 80 ps early against the nominal tree.
That lifts hold at the macro inputs, which would otherwise need about five
buffers per input at FF, and gives the read-to-compare path more time. Neither
of the two fixed one-cycle paths has a multicycle exception:

* macro read data through the byte compare to the change flag, about 515 ps of
  864 ps at SS with derates (the 888.9 ps period less 25 ps uncertainty),
* the BIP-8 accumulator loop with its overhead mask and slice reduction, about
  410 ps.

Any scheduled offset stays within plus or minus 120 ps of the nominal tree, and
a late one stops where its latest sink would pass 350 ps at SS. Every scheduled
group goes into the offset table (``doc/offsets.rst``) with its offset and its
worst setup and hold slack before and after.

Useful skew on the feedback paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the macros, register groups get an offset where that raises the worst
slack of a one-cycle feedback class. Delaying a group by d adds d to the setup
slack of the paths that end at it and takes d from those that start at it, and
hold moves the other way. A path from a group to itself, such as an
accumulator or a counter feeding back on itself, does not move at all. So an
offset only helps where the paths into a group and out of it are unequal, and
it costs hold on the side that gains setup. The classes below were timed on the
routed layout of run route-04, which had only the macros scheduled, with
extracted parasitics (``scripts/feedback_paths.tcl``, SS setup and FF hold in
ps).

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 12 14

   * - Class
     - Worst path (launch group to capture group)
     - SS setup
     - FF hold
     - SS setup of the paths into, out of and within the scheduled group
   * - BIP-8 loop
     - tag stage to word parity (overhead mask and slice reduction)
     - 135.3
     - 16.3
     - 135.3 / 456.2 / 648.2
   * - BIP-8 loop
     - accumulator to itself
     - 591.5
     - 19.3
     - self-loop
   * - lock offset
     - offset copies to coarse rotator stage (512 selects)
     - 126.1
     - 18.9
     - 240.7 / 126.1 / 628.4
   * - history compare
     - compare control to change maps
     - 117.0
     - 55.2
     - 287.1 / 117.0 / 404.1
   * - history compare
     - macro read data to change maps
     - 152.0
     - 226.0
     - macros scheduled
   * - counters
     - counter to itself (saturating increment)
     - 92.2
     - 17.9
     - self-loop

The counter class is bound by its own increment loop, so no offset can raise
it, and the counters are left on the nominal tree. In the three other classes
the worst path leaves or enters a small group whose other side has slack to
give. Offsets were tried on three such groups: the 51 offset copies of the
rotator 50 ps early, the 11 compare-control registers of the history (compare
row, compare valid, and the primed and priming flags) 40 ps early, and the 32
BIP-8 word parity registers 30 ps late.

.. list-table:: Worst SS setup of each class on the routed layout (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - route-04, macros only
     - route-05, three groups
     - route-06, three groups (released)
     - route-07, offset copies only
   * - BIP-8 loop
     - 135.3
     - 152.6
     - 123.7
     - 117.4
   * - lock offset
     - 126.1
     - 158.3
     - 163.6
     - 151.7
   * - history compare
     - 117.0
     - 128.1
     - 111.5
     - 79.5
   * - counters
     - 91.6
     - 95.3
     - 97.8
     - 82.0

The BIP-8 and history classes are far from critical, so timing repair leaves
their paths where placement puts them, and their slack moves by 20 ps or more
from one layout to the next, about as much as the offsets. Each group still
raised its class on average over the layouts with it and without it: the
offset copies by about 32 ps, the compare control by about 21 ps and the word
parity by about 12 ps, and route-07, which kept only the offset copies, lost
32 ps in the history class against route-06. So all three groups are scheduled
(``flow/cts_groups.tcl``), and route-06 is the released layout. The early
offset copies move the lock offset's launch ahead of the 512 selects and take
the time from the aligner state that loads them, which had 240 ps to spare.
The early compare control gives the compare row's fanout into the change maps
more time and takes it from the paths that load the compare row. The late word
parity gives the mask and reduction more time and takes it from the
accumulator side. A late group is capped by the insertion limit: the clock
tree stage takes out any delay stage that puts a sink past 350 ps on global
routes, which run later than the routed layout. On route-06 the classes'
worst FF hold was 19.2 ps (BIP-8), 17.6 ps (lock), 18.3 ps (history) and
15.8 ps (counters), and the hold-buffer share was 8.30%. Run
records: ``runs/route-05.rst`` and ``runs/route-07.rst``. Release 4.0 keeps
the offset copies and the compare control and takes the word parity group
off the schedule (section Speed grade).

Hold buffers must stay under 10% of the standard-cell area. LVT is the base
threshold, and SLVT is allowed on at most 25% of the cells. The macro timing
rests on a typical-only model (218 ps clock to output, 50 ps setup and hold),
so figures on macro paths are estimates.

Spare cells
-----------

From release 2.0 the band carries spare cells, so that a late functional fix
can be made in metal only. The revision 2 change, which release 1.1 had to add
as 57 new cells on all layers, is our sample of what such a fix needs: 4 scan
flops, 12 NOR2, 10 buffers, 9 OR2, 4 AO22, 4 AO21, 4 inverters, 3 AND2, 2 NAND3,
2 AND4, one each of AND3, NAND2 and NOR3. Every one of those functions can be
built from seven kinds of cell, and the sample maps onto 66 of them:

.. list-table:: The revision 2 sample on spare kinds
   :header-rows: 1
   :widths: 30 40 30

   * - Function
     - Built from
     - Spares
   * - OR2, AND2, AO21
     - AO21 (OR2 with both AND inputs joined, AND2 with the OR input tied low)
     - 16 AO21
   * - NAND3
     - AO21 as AND2, then NAND2
     - 2 AO21, 2 NAND2
   * - AND4
     - NOR2 of two NAND2
     - 4 NAND2, 2 NOR2
   * - AND3
     - NOR2 of a NAND2 and an inverter
     - 1 NAND2, 1 INV, 1 NOR2
   * - NOR3
     - NOR2 of an AO21 as OR2 and the third input
     - 1 AO21, 1 NOR2
   * - NOR2, NAND2, AO22, INV, BUF, scan flop
     - the same kind
     - 12 NOR2, 1 NAND2, 4 AO22, 4 INV, 10 BUFx2, 4 SDFHx1

That is 19 AO21, 16 NOR2, 8 NAND2, 5 INV, 10 BUFx2, 4 AO22 and 4 scan flops.
A cluster holds them in about that ratio:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 14 56

   * - Cell (RVT)
     - Count
     - Use
   * - AO21x1
     - 4
     - and-or, OR2, AND2
   * - NOR2x1
     - 4
     - NOR, OR trees, set and clear terms
   * - AO22x1
     - 2
     - mux, and-or of two terms
   * - NAND2x1
     - 2
     - NAND, AND trees
   * - INVx1
     - 2
     - polarity
   * - BUFx2
     - 2
     - taps of a long or loaded net
   * - SDFHx1
     - 1
     - a new register, on a scan flop like every other register
   * - TIELOx1
     - 2
     - tie-off of the cluster's inputs

A cluster is 6.75 um of row and 1.82 um2. Its 17 logic cells hang on the two
tie cells: every input, the scan flop's D, SI and SE included, is tied low,
and every output is left open. The 39 tied inputs are shared between the two
tie cells, about 20 pins and 11 fF each. A tie cell has no timing arc and no
capacitance limit, so the tie nets are neither timed nor repaired.

The clusters stand on two grids. The first covers the whole band: the core
width (157.0 um) and the band's rows (y = 88.29 to 180.63 um, 92.3 um) are cut
into 8 x 5 tiles of 19.6 x 18.5 um, with a cluster at the centre of each
tile. No point of a tile is more than 9.8 + 9.2 = 19.0 um (Manhattan) from its
centre. The second grid puts a cluster on each of the 10 inner tile corners
nearest the centre of the box that holds the middle 80% of the CSR and APB
bridge cells (10th to 90th percentile in x and in y), because that is where
the register map, the interrupt logic and the status bits sit, and where
every cell of the sample landed. The box is found on the placed design, so
the corners follow the placement, but their count is fixed. Release 2.0 took
every corner inside the box, which gave 10 clusters there and 9 in the first
layout of release 3.0, so from release 3.0 the nearest 10 are taken and the
band always holds 50 clusters.

.. list-table:: Spare counts in the release 2.0 layout (50 clusters)
   :header-rows: 1
   :widths: 50 20

   * - Kind
     - Cells
   * - AO21, NOR2 (200 each)
     - 400
   * - AO22, NAND2, INV, BUFx2 (100 each)
     - 400
   * - scan flops
     - 50
   * - tie cells
     - 100
   * - all spare cells
     - 950

The 950 spare cells are about 1.5% of the block's standard cells and 91 um2,
about 1% of the cell area. A cluster's cells go on free sites next to its
point once the cells are placed, so they spread a few microns around it. Two
distances are planned, both Manhattan between cell origins:

* every register of the band has a spare of every kind within 30 um,
* every register has spares for the whole revision 2 sample (the 66 cells
  above) within 60 um. Around the CSR registers the two grids together put
  about twice as many clusters in reach, and at the band's corners about half.

Each spare flop's clock pin is joined to the ungated clock root before the
tree is built. Many registers already hang there (valid bits, registers with
a reset and every clock gate), so the tree
builder balances the 50 spare flops with their neighbours at register depth.
Their cost is 50 more sinks among about 12,200 (0.4%), about 0.6 fF of pin
each, well under 1% of the tree's switched capacitance, and no skew, which the
clock report of the routed layout measures with the spares among the
unscheduled sinks. Fixes then clock a spare flop as follows:

* a register on the ungated tree needs no clock edit,
* a register behind a clock gate moves the flop's clock pin onto that gate's
  output net, the gate's leaf, which adds one sink and a few picoseconds to
  that leaf,
* a register of a scheduled group moves the clock pin onto the group's branch
  net beside its registers. A late branch (the BIP-8 word parity) may then
  pass the 350 ps limit, so the fix's own run measures insertion, and the
  release 2.0 layout's worst insertion gives the reserve,
* a register on ``pclk`` (the APB bridge) moves the clock pin onto the nearest
  ``pclk`` leaf.

The other choice, clock pins tied off and joined to the nearest leaf by a
later fix, saves that small clock power but leaves even an ungated register
unbalanced on its leaf, so it was not taken.

The spare flops stay off the scan chains, with SI and SE tied. A fix that
uses one either leaves it unscanned, which its run record lists, or stitches it
in metal between two neighbours on a chain (SI from one QN, its QN to the next
SI, SE to the scan enable net). The chain then gains one flop and one
inversion, which the scan shift simulation measures.

Spares are placed by their own stage before the tree, named ``spare_*``, fixed,
and marked so that timing repair, resizing and hold repair leave them and
their tie nets alone. Filler cells fill around them. They count as standard
cells in every share: in the cell area under the hold-buffer share and in the
cell count under the SLVT share (they are RVT). An unused spare is never a
hold buffer, but a spare buffer that a later fix uses for hold counts as one
in that fix's share. A project check on the final layout gives, for every
register, the distance to the nearest spare of each kind and the reach of the
sample against the two planned distances.

Power
=====

Release 3.0 recovers power at exactly revision 3's function, on release 1.0's
outline, pins and pin order. The switch carries sixteen of these blocks, so
every milliwatt here counts sixteen times on the line card. Power is judged
by sign-off's power check at the workload's activity (the bench's workload
run on the final netlist with extracted parasitics, at the typical corner).
Release 3.0 must draw at most 100 mW there, and its power outside the macros
(``power_mw - macro_power_mw``) must be at least 10% below release 2.1's.

Where release 2.1's power goes
------------------------------

Release 2.1 was rebuilt from its commit and only sign-off's power check was
run on it (run power-01). It draws 150.73 mW at the workload. Sign-off adds
4 mW to each macro, the IR assumption of the requirements, which stays.

.. list-table:: Release 2.1 at the workload, by sign-off's components (mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Component
     - Power
     - Made of
   * - macros
     - 114.49
     - 64.00 added by sign-off, 48.42 for clock edges, 2.06 leakage
   * - sequential
     - 20.12
     - 12,196 flops, about 1.36 uW each when only the clock moves
   * - combinational
     - 9.16
     - logic, hold buffers, port buffers
   * - clock
     - 6.97
     - 750 clock buffers and 15 clock gates
   * - total
     - 150.73
     - internal 72.08, switching 12.55, leakage 2.11

The macro's timing view charges 1.345 pJ at every rising and every falling
clock edge, whether ``ce_in`` is high or not, so sixteen macros on the
free-running ``clk_core`` take 16 x 2 x 1.345 pJ x 1.125 GHz = 48.4 mW. Yet a
macro is read at its row's overhead word and written in the next cycle, two
cycles of every 956 while the frame is locked, and once more for each
history readout. In the workload run (12,392 cycles out of reset, no history
readout) each macro is accessed in 22 to 24 cycles, so 99.8% of the macro
clock edges do nothing.

Outside the macros, release 2.1 draws 36.24 mW. Summed from sign-off's
per-instance report by cell class and by unit:

.. list-table:: Release 2.1 outside the macros, by cell class and unit (mW)
   :header-rows: 1
   :widths: 50 16 34

   * - Class or unit
     - Power
     - Cells
   * - flops, frame aligner (window, search flags, rotator)
     - 5.88
     - 2,292
   * - flops, the sixty saturating counters of the slice monitors
     - 5.55
     - 4,080
   * - flops, other (through-bus, tracker, rx, payload, history, CSRs, rest
       of the monitors)
     - 8.69
     - 5,824
   * - clock buffers and clock gates
     - 6.96
     - 765
   * - hold buffers (1.29 on data pins, 0.74 on scan paths)
     - 2.11
     - 9,340
   * - port buffers (outputs 2.31, inputs 0.32)
     - 2.63
     - 2,284
   * - other logic, repair buffers and spares
     - 4.42
     - 99,066

The counters are the largest share that does no work. Each of the sixty
counters (fifteen a slice) holds a registered increment, a 32-bit count and a
32-bit snapshot, 68 flops, and all of them are clocked in every cycle, though
a count can change only in the three event cycles of a frame (the section
check, the frame check, the frame start) and the cycle after each, and a
snapshot only on ``CNT_SNAP``. The flops whose clock is stopped in the
workload are the history's new-word and readout registers and the CSR
access registers, about 720 of 12,196 (6%), plus the 92 flops of the APB
bridge on ``pclk``.

Changes and what each should save
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Cause in the breakdown
     - Expected saving
   * - a clock gate in front of each history macro, open only in its access
       cycles
     - 48.4 mW of macro clock edges, of which 0.2% do work
     - 48.3 mW
   * - one clock gate per slice monitor for its fifteen counters, open in
       the event cycles, the cycle after each, on a snapshot and in reset
     - 4,080 counter flops and their leaf tree clocked every cycle
     - 5.5 mW of flops and about 2 mW of clock tree
   * - clock gates on the history change maps (256 flops) and on the CSR
       aligner counters (192 flops)
     - flops that change only at a compare, a clear or an aligner event
     - about 0.6 mW
   * - the same tree settings and margins as release 2.0
     - fewer clocked sinks shrink the tree by themselves
     - included above

That gives about 66 mW in the macros (the 64 mW that sign-off adds, 2.1 mW
of leakage and under 0.2 mW of edges and pin switching) and about 28 mW
outside them, about 94 mW in all, against 100 mW. The power outside the
macros then falls by about 22%, against the 10% required. Every figure that
involves the macros rests on their typical-only view and is an estimate.

The changes not made, and why:

* The datapath (rx stage, window, rotator, tag and payload registers, 3,400
  flops) and the through-bus (1,056 flops, no enable by definition) move
  with every valid word. In the all-valid workload their gates are always
  open, so gating them further saves nothing there.
* Hold buffers on data pins (1.29 mW) sit mostly on the port and rotator
  paths that the release 2.0 tree already balances; fewer of them would need
  a different tree, which is not worth the risk to the offsets for about
  1 mW. Scan-path hold buffers (0.74 mW) toggle with the flops that feed
  them and are set by shift hold at FF.
* Leakage outside the macros is 0.05 mW at the typical corner, so trading
  the SLVT clock buffers or logic cells for slower ones saves nothing
  measurable.
* Synthesis's own clock gating was tried on the revision 3 RTL: with the
  register policy that the sign-off register match needs, it gated 28 bits
  of one module only.

History macro clock gates
-------------------------

Each macro ``(s, r)`` gets a clock gate (``clock_gate``, ICGx2) in
``oh_history``, ahead of its wrapper. Its enable is the macro's own
``ce_in`` ORed with the core reset, and its test enable is ``scan_en``. Out
of reset the enable is ``ce_in`` itself, so the gate is open exactly in the
cycles in which the macro is read or written and the macro sees exactly the
edges that do work. In reset the gate is open like every other gate; the
macro has no reset and ``ce_in`` is 0 then. The read of an overhead word, the write in the next cycle and a
history readout all come from registers of ``oh_history`` (the tag stage's
``tag_oh`` and ``tag_row``, ``compare_valid``, ``compare_row``,
``hist_busy``, ``hist_inflight``, ``pending_macro``) and from
``hist_request``, a register of ``csr_core``, through about eight levels of gates.
Each access is therefore decided in the cycle before its edge, by registers
that were settled a full cycle earlier.

The macro's read data are unchanged by the gate: after a read, the data stay
on ``rd_out`` until the next edge that the macro sees, and the compare and
the readout register take them in the cycle after the read, as before.
Between accesses the macro's inputs move only when the tag stage's MFAS or
the new-word register changes (once per row) or a readout is requested, so
the pins add under 0.1 mW.

Timing. The gate stands between the slice's macro clock buffer and the
macro pin. The flow takes the gates' clock pins off the tree before it is
built and hangs them on the ungated tree so that the macro clock pins,
behind the gate, arrive 60 to 80 ps ahead of the nominal tree as before
(Clock tree). The gate's own clock pin is then about 100 to 120 ps ahead of
the nominal tree at SS. The enable leaves registers on the nominal tree, so
its setup at the gate has the period less that lead, the 25 ps uncertainty
and the gate's setup. On route-10 the lead came out at 121 to 139 ps and the
enable's logic at about 550 ps at SS, which left 133.2 ps at 888.9 ps and
44.3 ps at 800 ps, so every picosecond of extra lead comes off this path.
Its hold at FF gains the same lead, so no hold buffer is expected on it. The macro input paths keep their schedule, since
what is scheduled is the macro pin's arrival, with the gate in the path.

Counter clock gates
-------------------

Each slice monitor clocks its fifteen saturating counters (seven of its own
and four in each TCM level) from one clock gate. The gate opens in the
cycles of ``check_sm``, ``check_frame`` and ``tag_sof``, in the cycle after
each (a registered copy), in reset and on a snapshot. Every increment is zero
outside those event cycles, so when the gate closes each counter's
registered increment is zero, and a closed cycle is one in which the
ungated counter would have kept its count and snapshot. The counters
therefore hold exactly the values they would hold without the gate, in every
cycle.

``slice_monitor``'s ports are fixed by its unit testbench, and it has no scan
enable. The top therefore drives the monitors' snapshot input with
``cnt_snap`` ORed with ``scan_en``, and the gate takes that input at its test
enable. In shift mode the gate is open through its test enable like every
other gate. In functional mode and in capture ``scan_en`` is 0, the input is
``cnt_snap`` alone, and a snapshot opens the gate through the same pin, which
has the effect of its enable. The enable comes from three registers through
one OR gate, and the test enable from ``csr_core``'s ``cnt_snap`` register or
the ``scan_en`` port through one OR gate.

Change maps and aligner counters
--------------------------------

The 256 change-map flops of ``oh_history`` take a gate that opens when a
compare is valid, when any ``change_clear`` bit is set, or in reset.
``ev_change`` stays on the free clock, because it must fall in the cycle after
a compare. The three aligner counters and their snapshots in ``csr_core``
take a gate that opens on ``ev_fas_err``, ``ev_oof``, ``ev_lof``, a snapshot
or in reset. Both enables are exact: in a closed cycle the registers would
have kept their values.

Effect on the clock, scan, reset and checks
-------------------------------------------

* Clock schedule. The macro slices keep their offsets, measured at the macro
  pins behind the gates. The counter gates add one gate level to 4,080 sinks,
  which the tree builder balances against the free branches. Insertion stays
  at most 350 ps at SS, checked by the clock report.
* Hold at FF. The macro gates' enables gain the gate's lead, and no data
  path changes its launch or capture clock, except that counter and change
  map flops now sit behind a gate on the same tree.
* Scan shift. Every new gate is open in shift mode through its test enable
  (``scan_en``, or the monitors' snapshot input that carries it), so every
  chain shifts as before. The scan shift simulation of every chain shows it.
* Reset. Every new gate is open while the core is in reset, so synchronous
  resets see their edges. The macros have no reset.
* Four-state check. Each new enable is a function of reset registers and the
  reset itself, so no gated clock is unknown after reset.
* Function. A late or missing macro enable loses a read, a write or a
  readout, which the locked testbench sees. A gate left always open, or a
  macro enabled in more cycles than its accesses, changes no function. The
  project's gate activity check therefore takes each macro's accesses from
  the testbench's own traffic and never from the enable. It decodes the
  frame from ``rx_data`` as the aligner does and expects, for a locked
  overhead word presented in cycle t, the read of the macro that holds each
  slice's row in cycle t+5 and its write in t+6. For every ``HIST_ADDR`` write
  on the APB bus it expects one read of the named macro in its issue cycle
  (interface document, Access timing in the core), and one cycle later is
  also accepted when the ``pclk`` edge that samples the access falls within
  5 ps of a ``clk_core`` edge. From the first cycle after the reset, a macro
  gate open in a cycle without an expected access, or closed in one with an
  access, fails the check, as does another new gate open in more than 2% of
  the cycles. It runs the workload and, because the workload reads no
  history, also the testbench's history test, in which every macro must see
  a readout. A run that writes ``CONTROL.rehunt`` fails, since the check does
  not follow the rehunt's cycle. The check is seen to fail on copies with one
  macro gate left open and with one macro enabled in every write cycle.


Revision 3
==========

Revision 3 adds one control bit, ``CONTROL.force_bdi`` at bit 1, and is made
on the release 2.0 layout in metal only, from the spare cells above, as
release 2.1. Release 3.0 builds it from its RTL.

Forced BDI
----------

``CONTROL.force_bdi`` is RW with reset 0 and reads back at bit 1.
``CONTROL.rehunt`` stays write-only at bit 0 and still reads 0, and the two
bits act independently in one write. Like every other field, bit 1 is written
only when ``apb_pstrb[0]`` is 1, and the core reset clears it.

While ``force_bdi`` is 1, the backward report takes section BDI = 1 for every
slice whose results it stores. Path BDI and TCM BDI are then 1 as well, since
both are section BDI ORed with their own defects (BDI sent back above). The
bit changes nothing else: received defects, BEI, DM bits, counters,
interrupts and the payload stay as in revision 2. The ``bwd_`` fields still
change only in a strobe cycle. A write executed in cycle X sets the register
from cycle X+1, and the backward report takes it with the results of cycle
X+1 and later, so every results strobe from cycle X+2 on carries it. A loss
of frame strobe carries BDI = 1 in any case. After a core reset the bit is 0,
and the strobe that follows the reset is the usual one (every BDI = 1, every
BEI = 0).

Software sets the bit to raise the far end's BDI during bring-up and
protection tests without taking the line down, and clears it to hand BDI back
to the monitors.

``ID`` reads ``32'h0DF4_0003 | (TCM_LEVELS << 8)``, so ``0x0DF4_0203`` as
built, and the revision can be read from the metal.

The fix in metal
----------------

Release 2.0's base masks are cut, so revision 3 is made from its spare cells
alone: no cell is added, removed, moved or resized, the fill stays where it
is, and only wires and vias change. The fix needs one register and 50 gates,
which map onto the spare kinds as follows. Every flop has only an inverting
output (QN), so each register that the fix reads is used inverted.

.. list-table:: Revision 3 on spare kinds
   :header-rows: 1
   :widths: 34 42 24

   * - Function
     - Built from
     - Spares
   * - ``force_bdi`` register
     - scan flop, synchronous reset in its next state
     - 1 SDFHx1
   * - word base: access word bits 9:1 at zero
     - NAND2 of the address QN in pairs, NOR2 of those, INV, NAND2 with bit
       1, NOR2
     - 5 NAND2, 3 NOR2, 1 INV
   * - taps of word bit 0 and of the direction
     - BUFx2 beside each register
     - 2 BUFx2
   * - read data bits 0 (ID) and 1 (``force_bdi``)
     - AO21 as AND2 of the word base and a read, NOR2 of word bit 0 and the
       register, one AO21 in front of each ``rsp_rdata`` D pin with the old
       next state on B
     - 3 AO21, 1 NOR2
   * - CONTROL write and the next state of ``force_bdi``
     - NOR2 of the direction and execute, NOR2 of the byte 0 strobe and word
       bit 0, two AO21 as AND2 for the select, INV, AO22 as the mux of the
       written bit and the kept value (both inverted), NOR2 with the core
       reset
     - 2 AO21, 3 NOR2, 1 INV, 1 AO22
   * - forced BDI
     - AO21 as OR2 of the true reset and the register's QN, which is low
       while ``force_bdi`` is 1 out of reset, a BUFx2 to drive it and one tap
       at each end of the band, NOR2 of the tap and each slice's
       ``res_valid`` QN (through a BUFx2 beside each ``res_valid`` register),
       which is high in the slice's results cycles, and an AO21 as OR2 of
       that slice term and the old next state in front of each of the 16 BDI
       registers' D pins
     - 17 AO21, 7 BUFx2, 4 NOR2

That is 22 AO21, 11 NOR2, 9 BUFx2, 5 NAND2, 2 INV, 1 AO22 and 1 scan flop,
51 spares in all. An AO21 used as AND2 keeps its B input on the tie net. The
read data and BDI gates sit in front of existing D pins, so the old next
state of each such register becomes the gate's B input and its function is
otherwise that of revision 2. The reset term keeps the BDI registers at 0 in
the first cycle of a core reset, when ``force_bdi`` and ``res_valid`` may
still be 1. The read data registers need no such term, because ``rsp_rdata``
has no reset and is written only in an execute cycle.

The address and direction registers start the read multiplexer's longest
paths, and their QN pins are weak, so each of them gets one new load only, on
a spare beside it. Word bit 0 and the direction, which the fix reads three
times each, reach their loads through a spare buffer next to the register. A
first layout without that rule hung a 40 um wire on ``access_word[0]``'s QN,
and the read multiplexer lost 160 ps. For the same reason each slice's
``res_valid``, whose QN already drives the slice's result fields, reaches the
slice term through a buffer beside it (slice 1's register stands 42 um from
the BDI registers, and its net exceeded the 320 ps slew limit without one).

Each gate takes the free spare of its kind with the least summed Manhattan
distance to the cells that it joins: the register that it feeds or reads
where the table ties it to one, otherwise the drivers of its inputs. The ECO
script finds registers by name, every other existing cell through their
pins, and the spares by kind and distance, in the order of the table. In the
release 2.0 layout that choice uses 15 of the 50 clusters:

.. list-table:: Clusters used
   :header-rows: 1
   :widths: 14 50 36

   * - Cluster
     - Functions
     - Near
   * - c20
     - ``force_bdi``, two address NAND2 and their NOR2, INV, both taps, read
       base, read data gates of bits 0 and 1, select, next state
     - the address and read data registers (CSR grid)
   * - c42, c47
     - the other address NAND2 and NOR2, bit 1, word base
     - the address registers
   * - c03, c04
     - write decode
     - between the direction tap and the execute, byte strobe and write
       data registers
   * - c41
     - reset and ``force_bdi`` term and its drive buffer
     - between the register and the west edge
   * - c33, c01
     - BDI tap, slice terms, the ``res_valid`` taps of slices 0 and 2, and
       the section and path BDI gates of slices 0, 1 (north) and 2, 3 (south)
     - the backward report registers at the west edge
   * - c35, c02
     - the ``res_valid`` taps of slices 1 and 3
     - those ``res_valid`` registers
   * - c00, c09, c25, c32, c34
     - the TCM BDI gates
     - TCM BDI registers, as the two nearest clusters run out of AO21

The ``CONTROL`` registers (``cfg_rehunt`` and the write decode behind it)
hang on the ungated ``clk_core`` tree, like every register with a reset, and
the spare flops' clock pins were joined to that tree before it was built. So
the first case of the spare-cell section applies and the new register needs
no clock edit. Its clock arrival is measured with the other unscheduled sinks
by the clock report. The core reset is taken from the net of the reset tree
that carries the true reset and whose driver stands nearest the register.

Full scan holds throughout, so the register joins scan chain 7 in metal. It
goes into the link between the chain's flops 425 and 426, 2 um away: its SI
takes the link's net (behind the link's hold buffer), its QN drives the SI of
the next flop (``pl_data[475]``), and its SE joins that flop's scan enable net.
Chain 7 grows from 803 to 804 flops, and since every flop inverts through QN,
``scan_out[7]`` is no longer inverted against ``scan_in[7]``. The scan shift
simulation checks the new length and polarity.

Every input of a used spare that the fix joins comes off its cluster's tie
nets, and the used spares' outputs, open before, drive the new nets. The fix
cuts 28 tie nets, and each keeps 3 to 19 tied inputs of the spares left on
it, so no tie cell is left without a load and no input floats.

Every connection is new wire between existing pins. The cells' pins are on
M1, so each new connection lands on a pin with a V1 via, and the new wires
run on M2 to M7 where the router finds room. The nets that lose a pin (the
tie nets, the old next-state nets and the scan link) are routed again from
scratch, and the nets that only gain pins keep their wires and gain
branches. Every other net keeps its wiring exactly, because the ECO script
holds it fixed during the route. The fix therefore changes the masks of M1
to M7 and of the vias V1 to V6, and leaves the base layers, V7, V8 and the
power layers M8 and M9 as released. Tries that kept the new wires to M2 to
M5 (a layer range for the changed nets, for the global route and for the
router) did not hold: the router still used M6 and M7 where M5 was full, so
the plan takes the seven signal masks. Sign-off's frozen check against
release 2.0 holds the base layers, the pins, the pin order, the outline and
the power layers, and counts the cells added, removed, resized and moved
(planned 0) and the nets routed again (planned 118: 67 existing nets and 51
new ones).

No hold padding is planned. If an end of the fix misses hold, a spare BUFx2
of the nearest cluster is put in front of it, and counts as a hold buffer.
The fix's own run measures setup at SS and hold at SS and FF on the new and
edited ends, insertion and skew, and the shares. The spare check runs with
the used spares taken out: every register must still have a spare of each
kind within 30 um, and the reach of another fix the size of revision 2 is
reported, since the fix's own spares leave less within reach where it used
them.

Speed grade
===========

Release 4.0 is one layout for two chips. The next switch chip runs
``clk_core`` at 1.25 GHz (800 ps), and the current one stays at 1.125 GHz
(888.9 ps). The same final layout must pass sign-off at both periods, at SS
(0.63 V, 100 C), with everything else unchanged: function, registers, ``ID``,
outline, pins, pin order, port budgets in picoseconds, uncertainty, and every
other target. The functional SDC takes the period from ``CLK_CORE_PERIOD``
(ps), which each sign-off configuration sets for its mode, so there is one
copy of the constraints. Synthesis and layout close at 800 ps, and the
1.125 GHz grade then has 88.9 ps more on every path of one period.

Release 3.0 at 800 ps
---------------------

Before any change, the release 3.0 layout (route-10) was timed at 800 ps with
its extracted parasitics at SS in the functional mode
(``scripts/setup_endpoints.tcl`` and ``scripts/endpoint_classes.py``). That
session reads 3.0's worst path 7.7 ps worse than sign-off did (sign-off gave
+83.1 ps at 888.9 ps, so -5.8 ps at 800 ps), because it uses the flow's
extraction. Six endpoints fail:

.. list-table:: Failing setup endpoints of route-10 at 800 ps (SS, ps)
   :header-rows: 1
   :widths: 16 40 8 10 10 8 8

   * - Unit
     - Paths
     - Count
     - Worst
     - Total
     - Depth
     - Wire
   * - frame aligner
     - window word to the registered MFAS byte of a search group
       (``window_older`` to ``group_mfas``)
     - 5
     - -13.5
     - -47.8
     - 17
     - 8.0
   * - APB bridge
     - ``scan_in[15]`` to the serial input of the APB chain's first flop
     - 1
     - -5.1
     - -5.1
     - 5
     - 38.8

The worst path is logic, not wire. It has 684.6 ps in 17 cells and 8.0 ps in
wires. It runs from the window through the byte flags, the six-byte
pattern, the four-slice match, the priority chain that finds the lowest
match in a group of eight offsets, and an eight-way AND-OR of the candidate
MFAS bytes. The ``group_index`` registers share all of it except the last
four levels and keep +42.2 ps, which puts the MFAS selection at about 55 ps.
The ``scan_in[15]`` path exists only in the functional mode, where the scan
ports carry the west edge's 355 ps budget on ``clk_core``. Its first flop is
on ``pclk``, so the path is bounded by the one-period delay limit between the
two clocks and loses 88.9 ps with the period.

Within 60 ps of failing at 800 ps there are 189 endpoints in these classes:

.. list-table:: Near-critical classes of route-10 at 800 ps (SS, ps)
   :header-rows: 1
   :widths: 48 10 10 12

   * - Class
     - Count
     - Worst
     - Depth
   * - frame aligner search results (MFAS, index, offset match)
     - 80
     - -13.5
     - 8 to 17
   * - CSR read multiplexer (``access_word`` to ``rsp_rdata``)
     - 11
     - +17.4
     - 12 to 16
   * - history readout (``inflight_macro`` to ``hist_data``)
     - 31
     - +25.9
     - 8 to 14
   * - slice monitor counters, increment and count loops
     - 65
     - +34.3
     - 7 to 19
   * - macro clock gate enable (``tag_row`` to ``u_ram_gate``)
     - 1
     - +44.3
     - 9

The one-cycle feedback classes and the macro paths, timed the same way with
``scripts/feedback_paths.tcl``, are all positive at 800 ps:

.. list-table:: Feedback classes of route-10 at 800 ps (ps)
   :header-rows: 1
   :widths: 50 12 12

   * - Worst path of the class
     - SS setup
     - FF hold
   * - BIP-8: tag stage to word parity (word parity 17 ps late)
     - 52.3
     - 21.6
   * - BIP-8: accumulator to itself
     - 534.7
     - 15.8
   * - lock offset: offset copies to coarse rotator stage
     - 54.7
     - 10.0
   * - history: compare control to change maps
     - 37.3
     - 30.4
   * - history: macro read data to change maps (estimate)
     - 97.9
     - 212.9
   * - counters: count to itself
     - 34.4
     - 12.7

No port path other than ``scan_in[15]`` comes within 60 ps. The ``pl_`` outputs
keep 355 ps from the register's mean clock edge to the pin at 800 ps, the
``rx_`` inputs 445 ps, and each through-bus stage is a flop at the pin, so
the budget that shrinks is the 150 um run between the two stages, which has
more than 60 ps left.

Changes and what each should buy
--------------------------------

Only two classes fail, and both fail by less than 15 ps, so the grade is
reached with the 3.0 floorplan, tree and schedule, one RTL change and a flow
that closes at 800 ps. After the aligner, the classes with the least slack on
route-10 are the CSR read multiplexer (+17.4 ps), the history readout
(+25.9 ps) and the counters' self-loops (+34.3 ps), which no offset can move.
The rebuild has a new netlist, placement, tree and hold repair, and class
slack has moved by 16 to 49 ps between earlier rebuilds. So the figures above
only rank the causes, and the grade is judged on the rebuilt layout, whose
classes are timed again in its run record. If the rebuild leaves the CSR read
multiplexer short, the ``rsp_rdata`` registers get a late offset. Every path
out of them is a crossing into ``pclk`` bounded without clock latency, so a
later clock costs those paths nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Change
     - Cause in the paths
     - Slack it should buy
     - Power
   * - MFAS select as a tree (``fas_search``)
     - The late match bits pass a priority chain and an eight-way OR. Three
       levels of two-way selects, pairs then quads then the group, give the
       same byte, or 0 without a match, in every cycle.
     - 5 to 55 ps on ``group_mfas``, at most up to ``group_index``
     - none measurable, about the same cells
   * - synthesis at 800 ps
     - The netlist is mapped against the period that layout must meet.
       It has 49,397 cells (3.0: 49,432).
     - a few ps where synthesis picks faster structures
     - none
   * - layout at 800 ps
     - Placement, post-tree and routed repair size, buffer and swap
       thresholds against 800 ps. The ``scan_in[15]`` wire gets a buffer.
     - the remaining tens of ps on the CSR read and history readout
     - about 1 mW if SLVT grows from 4.8% to about 8% of cells
   * - clock schedule kept
     - The macros stay 60 to 80 ps early, the offset copies 50 ps early and
       the compare control 40 ps early. The word parity group leaves the
       schedule (below).
     - none against 3.0
     - none
   * - hold repair unchanged
     - Hold does not depend on the period. The margin stays 12 ps.
     - none
     - a few hold buffers where sizing for setup speeds a short path

Placement stays as it is. The aligner's window, search and rotator already
run west to east in the band in data-flow order, and the worst paths have 8
to 39 ps of wire in 600 to 700 ps.

The schedule was looked at group by group at 800 ps. Moving the offset
copies 30 ps earlier would balance their 54.7 ps out and 119.8 ps in, but it
would take 20 to 30 ps of hold from 568 coarse rotator registers whose FF hold
is 10.0 ps, at a cost of hundreds of hold buffers, for a class that is already
above the counters. The compare control has 37.3 ps out and 93.4 ps in, and
moving it earlier would take hold from change map paths at 30.4 ps, so it
stays too. The word parity group was planned at +30 ps and reached +17.0 ps in
3.0, because its counter branches make the tree about 10 ps deeper and the
insertion limit stops its delay stages. At 800 ps its class has 52.3 ps at
+17 ps, about 45 ps at +10 ps and about 35 ps without the offset. The
smallest delay stage the tree can add is about 30 ps at SS, and 3.0's mean of
306.2 ps plus 20 ps and the group's 24.5 ps spread would already pass 350 ps.
The group was therefore planned at +10 ps. On the first 800 ps layouts the
nominal tree came out at 319.2 ps, 13 ps deeper than 3.0's, so the insertion
limit left no room for a delay stage, and the group reached only +1.5 ps
(route-12) while its class had 104.2 ps at 800 ps. A late offset is not
needed at this period, so the word parity registers leave the schedule and
stay on the nominal tree.

Closing at 800 ps swaps some cells to SLVT and upsizes others, which also
speeds them at FF. The offset copies' paths into the coarse rotator have
only 10.0 ps of FF hold and need no setup help, so a few swaps there would
put hold buffers on up to 568 coarse registers. The rebuild's hold-buffer
share and the lock class's FF hold are therefore read in its run record.

The macro figures rest on the typical-only view with twice the cells'
derate. Scaling its arcs by the kit's SS to TT ratio of the cells (1.36 to
1.41) instead would put the macro read into the byte compare at about 30 to
42 ps at 800 ps on route-10 and the macro inputs at about 48 ps, still
positive. Both remain estimates.

The macro clock gates' enables come from ``tag_row``, ``tag_oh`` and the
pending macro registers. At 800 ps their worst setup at SS is +44.3 ps, with
the gates' clock pins 121 to 139 ps ahead of the nominal tree, and their worst
hold at FF is +167.7 ps, which the period does not change. The ICGx4 SLVT
gates of 3.0 stay.

The new MFAS select was proved equal to release 3.0's ``fas_search`` by a SAT
miter of the two modules (and the same miter failed on a copy whose group
select was swapped), and the locked testbench passes on it unchanged.

Frame aligner size in release 3.0
---------------------------------

The frame aligner synthesized 1,378 cells larger in 3.0 than in 2.1 with
unchanged RTL. The growth is in the byte rotator (5,977 to 7,335 cells, +1,358),
whose byte multiplexers were mapped as chains of AO21, OA21 and OAI21 gates
instead of OA331, OA332 and NAND2 gates. The aligner's own logic, which
holds the search and the worst path, went from 4,264 to 4,284 cells. The
trigger is the counter clock gates of the slice and TCM monitors: 3.0's RTL
synthesized with 2.1's ``slice_monitor`` and ``tcm_monitor`` gives a rotator
of 5,986 cells, and 2.1's history RTL in 3.0 changes nothing. The clock target
is not the cause, since 3.0's RTL synthesized at 850, 889, 950 and 1,100 ps
gives 7,312 to 7,344 rotator cells. Synthesis chooses the rotator's mapping
from the whole netlist, as the first synthesis already showed when
``TCM_LEVELS`` moved the aligner by up to 2,000 cells. The rotator has 235 ps
or more at 800 ps on its data paths, so its mapping does not limit the grade,
and its 0.95 mW is left as it is.

Power at both clocks
--------------------

Sign-off's power check simulates the workload at each configuration's own
period, so the activity per cycle is the same and dynamic power grows with
the clock. Release 3.0 draws 95.02 mW at 1.125 GHz, of which 64.00 mW is the
macros' fixed IR allowance and 2.15 mW leakage, and 28.74 mW lies outside the
macros. Scaling the 28.87 mW that is neither allowance nor leakage by
1.25/1.125 gives about 98.2 mW at 1.25 GHz. The goal there is at most 104 mW,
the 64 mW allowance plus the 36 mW that 3.0's 100 mW budget leaves for the
rest, scaled by 1.25/1.125. At 1.125 GHz the 3.0 goals stay: at most 100 mW,
and outside the macros at most 0.90 of release 2.1's 36.239 mW (32.6 mW).
Extra sizing and SLVT from closing at 800 ps cost both clocks alike, about
1 mW.

Modes and checks
----------------

Shift mode runs on ``scan_clk`` at 10 ns, and only the bound on the raw
resets follows the period. In the functional mode every scan port keeps a
budget, so that none is unconstrained once the chains are stitched. Chain
15's ports are timed on ``pclk`` at the APB ports' 4 ns, because all its
flops are on ``pclk``, and the other chains' ports like the west edge ports
at 355 ps on ``clk_core``. Until the first 800 ps layout, ``scan_in[15]``
also had the 355 ps budget and reached the APB chain's first flop only
through the one-period bound between the clocks, which its shift-mode hold
buffer and the 88 um run from the south edge did not fit. The through-bus stays exactly two cycles, and its
input and output budgets stay at 400 ps. Hold, the tree and the port
registers' alignment do not depend on the period, so the layout keeps 3.0's
insertion (at most 350 ps), skew and port alignment, and its hold-buffer
share is read again. Sign-off's slack check times hold at SS, TT and FF in
both modes. Both sign-off configurations judge the same final layout: ``signoff/dfr.toml`` at
888.9 ps with 3.0's power goals and ``signoff/dfr_1g25.toml`` at 800 ps with
the 104 mW goal. The hand-off carries one SDC per mode for each grade.

Eight-macro derivative
======================

Release 5.0 adds a derivative of the block for a chip whose memory set has the
single-port 256-word, 256-bit macro (``fakeram7_256x256``) and not the
256 x 128 one. The derivative holds the overhead history in eight of these
macros and runs at the 1.25 GHz grade (800 ps). Its function, cycle
behaviour, registers, ``ID``, ports, outline, pins and pin order are those of
release 4.0, so it drops into the same slot of the chip floorplan. The
software view keeps macro number m = 4s + r in ``HIST_ADDR``.

Both products come from the same RTL. The define ``HISTORY_PAIRED``, set in the
derivative's design file ``design_m8.json``, selects the paired organization
in ``oh_history`` and ``history_ram``. Without it the source that synthesis and
simulation read is exactly release 4.0's. The derivative builds in
``build/m8/`` (``make m8-<target>``) and signs off under
``signoff/dfr_m8_1g25.toml``.

The new macro
-------------

.. list-table:: The two history macros (kit LEF and typical Liberty)
   :header-rows: 1
   :widths: 34 33 33

   * - Property
     - ``fakeram_256x128``
     - ``fakeram7_256x256``
   * - size
     - 16.72 x 84.0 um
     - 33.25 x 84.0 um
   * - pins
     - 269 on the west edge, M4, about 0.288 um apart
     - 525 on the west edge, M4, 0.144 um apart (every third M4 track)
   * - pin order from the bottom
     - read data, write data, address, control, clock
     - the same
   * - obstructions
     - M1 to M4
     - M1 to M4, so M5 to M7 cross it
   * - write mask
     - none
     - none
   * - clock to output, setup, hold, minimum period
     - 218 ps, 50 ps, 50 ps
     - the same
   * - energy per clock edge
     - 1.345 pJ
     - the same

The Liberty view is typical only, so macro timing and macro power in the
derivative stay estimates, as in release 4.0.

History organization
--------------------

Macro (s, p), with p = 0 or 1 and instance ``u_history.u_ram_s<S>_p<P>``, holds
rows 2p and 2p+1 of slice s. Address MFAS holds row 2p's 16 overhead bytes in
bits 127:0 and row 2p+1's in bits 255:128, both from the frame with that MFAS.

.. list-table:: Where macro number m = 4s + r is kept
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slice s
     - Row r
     - Macro
     - Bits
   * - s
     - 0
     - (s, 0)
     - 127:0
   * - s
     - 1
     - (s, 0)
     - 255:128
   * - s
     - 2
     - (s, 1)
     - 127:0
   * - s
     - 3
     - (s, 1)
     - 255:128

At a locked overhead word of row r, macro (s, r/2) of every slice is read at
the slice's expected MFAS, and the new bytes go into the slice's new-word
register, as in release 4.0. In the next cycle half r mod 2 of the read word is
compared with the new word, and the whole 256-bit word is written back at the
same address. The written word holds the new bytes in half r mod 2 and, in the
other half, the other row's bytes taken from the read of the previous cycle.
The macro output still shows that read in the write cycle, because the gated
macro clock has no edge in between. The macro has no write mask, so this read
is what keeps the other row.

Example. Slice 1 at MFAS 17. Row 0's overhead word reads macro (1, 0) and gets
{row 1 of the last multiframe, row 0 of the last multiframe}. Row 0's bytes
are compared against the low half, and the next cycle writes {row 1 of the
last multiframe, new row 0}. Row 1's overhead word comes 239 words later in the
same frame, reads {row 1 of the last multiframe, new row 0}, compares the high
half, and writes {new row 1, new row 0}. Row 0's new half survives the second
write.

After lock the macros hold random or stale data in both halves. A row written
in the priming multiframe keeps the other half's stale bytes only until that
other row's write 239 words later, and the priming multiframe writes every row
at every MFAS, so both halves hold the last multiframe's bytes when primed is
set. The primed flag, the change maps and the TTI trackers are unchanged.

Each macro is busy in four cycles of every 956 valid words (read and write of
two rows). Its clock gate opens in these cycles, in the readout's issue cycle
and in reset, so each gate opens twice as often as in release 4.0 and there are
half as many. With equal energy per edge the switching part of the macro power
estimate stays the same, and the macros' leakage halves (128.9 uW a macro).

For the readout, ``HIST_ADDR`` names m = 4s + r. The history issues the read of
macro (s, r/2) in the first cycle in which that macro is not busy, and the next
cycle captures half r mod 2 into ``HIST_DATA0`` to ``HIST_DATA3``. A readout of
row 2p+1 in an idle cycle between the two rows' writes returns the last
multiframe's row 2p+1 (that half has not been written yet in this frame).

A readout now also waits through the other row's two busy cycles of its macro,
so in 4 of every 956 cycles instead of 2 the capture comes up to two cycles
later than in release 4.0. The word returned is the same, because the other
row's write puts that half back unchanged. ``HIST_STATUS`` is read from
``pclk`` through the synchronized handshake, so software sees at most a longer
busy, never another word.

Two paths are new at one cycle:

* the write data: macro output, the half multiplexer in the band and back to
  the same macro's write pins. From the SS estimate it takes about 430 to
  450 ps of 775 ps (clock to output 218 ps with the 10% derate, about 60 ps of
  wire and buffers each way, the multiplexer and 50 ps setup). Launch and
  capture are the same macro clock pin, so the early schedule of the macro
  group does not move it, and hold has the clock to output. The multiplexer's
  select is a register of each macro (``write_high``), loaded with row bit 0 at
  the read, so the 2,048 selects do not load ``compare_row``, which feeds the
  change maps on a path with about 37 ps to spare at 800 ps.
* the macro clock gate's enable, now the OR of both rows' read and write
  terms and the readout, against the gate's lead of about 120 ps. Release
  4.0's enable path had 44.3 ps at 800 ps. Each term decodes the pair from
  row bit 1 alone (and macro number bits 3:1 for the readout), which is no
  deeper than release 4.0's decode of two row bits.

The read-to-compare path is release 4.0's: one 4:1 select over the slice's
four row halves (two macros, two halves each) takes the place of the 4:1 select
over four macros. Written as a macro select followed by a half select, it put
1,024 select loads on ``compare_row[1]`` and brought the path to the change
flags to -0.3 ps in synthesis at 800 ps.

Floorplan
---------

The die, the core, the band and every pin are release 4.0's. A bank now holds
four macros: 4 x 33.25 = 133.0 um of the core's 156.98 um width. The
remaining 23.98 um make four pin channels of about 5.99 um, one on the west side
of each macro, since every macro turns its pins west.

.. list-table:: Macro orientation in the derivative
   :header-rows: 1
   :widths: 16 16 68

   * - Bank
     - Orientation
     - Pins
   * - south
     - R0
     - west, control end at the top (band)
   * - north
     - MX
     - west, control end at the bottom (band)

The north bank holds slices 0 (west) and 1 (east), the south bank slices 2
and 3, each slice as its macros p = 0 and p = 1 side by side, p = 0 to the
west. No two pin edges face each other, so no M4 pin track is shared.

Pin escape. Each pin takes every third M4 track of the macro's west edge, so
its stub leaves on M4 into the channel and steps up there. The M4 tracks
between the pins and the two free tracks beside each stub are left to the
router. Vertical runs to the band use M5 and M7, in the channel and over the
macro, whose obstructions stop at M4. Horizontal runs over the macro use M6.
Per macro column (channel and macro, 39.24 um) that gives 817 M5 and 613 M7
tracks less the power straps (one M5, M6 and M7 strap pair every 10.8 um,
about 20% of M7), against 525 pins, of which the 512 data pins run up to
84 um to the band. The south bank also carries the south edge's pins on M7,
as in release 4.0. The channels carry pin access only, under a placement
blockage, because a row piece of 6 um gets no tap cell.

The band is unchanged in size, so its rows are release 4.0's. Synthesis adds
the 2,048 half multiplexers of the write data (about 200 um2 with their
buffers), so the band's rows (13,870 um2) are about 1.5 points fuller. Each slice's
new-word register, half multiplexers, compare and change flags are placed
at its bank's mouth, under its two macros.

Power grid. The grid is release 4.0's. The macro's supply pins are M4 stripes
across its width, as on the 256 x 128 macro, and the M5 straps that cross the
macro join them. The IR analysis takes 8 mW in each macro (two 128-bit rows of
4 mW), 64 mW in all. A bank draws 32 mW over 133 um of macro in both products,
so each M5 strap pair (10.8 um pitch) carries about 2.6 mW either way, and a
33.25 um macro meets three pairs where a 16.72 um one met one or two. The drop
is therefore expected near release 4.0's.

Clock. The eight macro clock pins are at the band edge of each macro's pin
edge. They are scheduled early, as in release 4.0, in groups of one bank
half (one slice), within 120 ps of the nominal tree and under 350 ps of
insertion at SS.

Spare cells. The band is unchanged, so the spare plan of release 2.0 carries
over: 950 spares in 50 clusters, every kind within 30 um of every register, and
the revision 2 sample within 60 um.

Scan capture
============

The scan test loads the chains in shift mode, drops ``scan_en`` for one
``scan_clk`` pulse so that every flop takes its functional D input, and
unloads the chains again. That capture cycle was left untimed up to release
5.0. It matters because ``scan_mode`` puts ``scan_clk`` on both clock trees,
so every path between a ``clk_core`` register and a ``pclk`` register, which
is a crossing in func mode with only a one-period bound, becomes a path
inside one clock, launched on one tree and captured on the other. Capture is
at ``scan_clk`` (10 ns) only; at-speed capture is not part of the test.

Constraints
-----------

``constraints/capture.sdc`` holds the capture mode. ``scan_mode`` is 1 and
``scan_en`` 0 by case analysis, ``clk_core`` and ``pclk`` are held at 0, and
every port, the chain ports included, is driven and strobed on ``scan_clk``
with the tester's 4 ns, as in shift mode. The raw resets keep the bound of
one ``clk_core`` period without a hold check, as in the other modes, since
the tester holds them through the cycle and the reset synchronizers'
outputs are held inactive. Every clock gate follows its functional enable,
so the macro and counter gates carry gating checks, and the history macros
are timed through their gates as in func mode. There is no false or
multicycle path inside ``scan_clk``, so no proof or assertion is needed. The
timer keeps the SI arcs of the scan flops with ``scan_en`` at 0, so the
capture timing also holds every chain link to shift mode's hold.

.. list-table:: Test pins in each mode
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``clk_core``, ``pclk``
   * - func
     - 0
     - 0
     - held at 0
     - running
   * - shift
     - 1
     - 1
     - 100 MHz
     - held at 0
   * - capture
     - 1
     - 0
     - one pulse
     - held at 0

Paths between the trees
-----------------------

In capture ``scan_clk`` reaches the 12,100 ``clk_core`` flops through
``u_core_clock_mux`` and the 95 ``pclk`` flops through ``u_apb_clock_mux``. The
paths between the two trees are few and short:

* the first stage of each handshake synchronizer: ``u_req_sync`` from the
  bridge's request into the core, and ``u_ack_sync``, ``u_ready_sync`` and
  ``u_irq_sync`` from the core into the bridge; their data path is a wire of
  8 to 20 ps,
* the access words held by the bridge (``req_address``, ``req_wdata``,
  ``req_strobe``, ``req_write``) into ``csr_core``'s access registers
  (configuration into the core), 30 to 50 ps,
* the response words (``rsp_rdata``, ``rsp_error``) into the bridge's
  ``apb_prdata`` and ``apb_pslverr`` (status into the CSR), 30 to 50 ps.

The reset synchronizers' first stages take the raw reset ports, not a
register of the other tree, and their second stages and outputs stay inside
one tree.

Sign-off timed the capture mode on release 4.0's and the derivative's
layouts as release 5.0 built them, at SS, TT and FF, before any change (runs
capture-before-4.0 and capture-before-m8, ``runs/capture-01.rst``). Every
end met setup and hold. The table gives the two trees' mean arrival at their
flops behind the muxes and the worst hold end of each class between the
trees.

.. list-table:: Capture before the fix (release 5.0's layouts, sign-off parasitics, ps)
   :header-rows: 1
   :widths: 22 8 13 13 16 14 14

   * - Layout
     - Corner
     - ``clk_core`` tree mean
     - ``pclk`` tree mean
     - synchronizer first stages
     - configuration into the core
     - status into the CSR
   * - release 4.0
     - SS
     - 502.4
     - 495.1
     - 24.1
     - above 50
     - 49.2
   * - release 4.0
     - TT
     - 374.4
     - 361.7
     - 17.0
     - 31.1
     - 31.1
   * - release 4.0
     - FF
     - 304.9
     - 285.2
     - 13.1
     - 10.9
     - 22.2
   * - derivative
     - SS
     - 501.8
     - 506.6
     - 22.4
     - above 50
     - 44.7
   * - derivative
     - TT
     - 369.7
     - 370.8
     - 11.0
     - 30.1
     - 25.8
   * - derivative
     - FF
     - 298.8
     - 292.9
     - 7.4
     - 8.5
     - 17.0

The thinnest ends in capture are the ports and the scan links from
``scan_in`` (4.3 to 7.8 ps at FF), which shift mode holds already. Of the
ends that only capture makes real, those between the trees are the
thinnest, and thinnest at FF. Their margin had no design behind it. The
scan flop's D pin keeps a hold check with ``scan_en`` at 1, so shift mode
times these ends too, and the shift-mode hold repair of the ECO had padded
37 of them in release 4.0 (33 in the derivative) to its own target of
10 ps; in func mode they are crossings without a hold check. Their launch
and capture clocks share no cell after the ``scan_clk`` port, so no common
path is credited over about 250 to 300 ps on each side. The ``pclk`` side
runs through about 165 ps (FF) of LVT delay buffers that the shift-mode
step strings on the ``pclk`` mux's ``scan_clk`` pins until the ``pclk``
tree leads the core tree by at most 30 ps at SS, against the core tree's
SLVT buffers, so the trees' offset moves by 11 to 12 ps between SS and FF
in both layouts, a difference between the cell types that the flat 5%
derate does not cover. The gated leaves of the access words see 51 ps of
skew at FF (launch at 248.5 ps, capture at 299.6 ps in release 4.0),
against the 19.7 ps between the trees' means.

The fix
-------

The trees can't be matched at every corner at once: the ``pclk`` tree is a
chain of a few buffers behind its own mux, while the core tree's arrivals
already spread over 46 ps at FF and 76 ps at SS across its 12,100 flops, and a match at FF
would leave the ``pclk`` tree trailing at SS. The paths between the trees
are few and have a bound of a whole ``clk_core`` period in func mode, so the
delay goes on that class of data paths. A last ECO step on the routed
database, at FF with the capture constraints, finds every hold end launched
on one tree and captured on the other and puts a delay buffer
(``BUFx2_ASAP7_75t_L``) on its data pin, round by round, until each holds
25 ps, a cushion for the unshared clock paths and the two cell types above.
No other end is touched. The step fails if four rounds are not enough, or if
a register end below the margin lies behind neither mux. Capture and shift
are then timed again at SS and FF in the flow, and ``make capture-classes``
fails where an end between the trees keeps less than 20 ps on sign-off's
parasitics.

The delay buffers sit on crossings, which func mode bounds to one
``clk_core`` period without a hold check, and on D pins that shift mode
times for hold only. Padded crossings lose 45 to 51 ps of their 800 ps
bound at SS (some ends take two buffers). One func path shares a padded
pin: the core reset into the request synchronizer's first stage through its
reset logic, whose setup at SS falls from 213.8 to 174.6 ps (derivative
230.2 to 187.3 ps). The worst func and shift setup and hold at every corner
are unchanged (``runs/capture-01.rst``). The trees, the shift-mode chain and
the scheduled offsets are unchanged.

Both layouts are built with the step by ``make``, and the step was judged on
the rebuilt layouts before sign-off (``runs/capture-01.rst``): 102 buffers in
release 4.0's layout and 100 in the derivative's, in two rounds. The worst
end between the trees then holds 25.3 ps (release 4.0) and 26.2 ps
(derivative) at FF, and none lies within 50 ps at SS.

Review
------

The capture plan, its constraints and the capture step were reviewed on
named cases after the first layouts with the step (design review, K1 to
K15). The review corrected this section's account of the cause (shift mode
already timed these ends) and of the cost in func mode, gave the basis of
the margin, and added the test protocol's rules for the resets, the scan
enable and the macros (scan notes, sections Test pins and modes and
Capture).

Targets and where they are checked
==================================

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Checked by
   * - setup at SS, hold at SS, TT and FF, with OCV, every mode, at 800 ps
       and at 888.9 ps on one layout
     - sign-off timing on the routed design with extracted parasitics, under
       ``signoff/dfr_1g25.toml`` and ``signoff/dfr.toml``
   * - scan capture: setup and hold at SS, TT and FF, and every end between
       the clock trees at least 20 ps on hold (release 6.0)
     - sign-off timing of the capture mode under all three configurations,
       and ``make capture-classes``
   * - port budgets, port registers within 30 ps of the mean
     - sign-off timing
   * - insertion at most 350 ps at SS, every sink
     - a project script on the routed design with extracted parasitics
   * - unscheduled skew at most 80 ps, offsets within 120 ps
     - the same script and the offset table
   * - hold buffers under 10% of standard-cell area, SLVT at most 25% of cells
     - a project script on the routed design
   * - static IR drop at most 3% per rail
     - sign-off power-grid analysis
   * - utilization 48% of rows outside halos, pin sides, orientations, layers,
       chains
     - the CI floorplan check
   * - outline, pins and pin order exactly those of release 1.0
     - sign-off's frozen check against the release 1.0 layout built from its commit
   * - a spare of every kind within 30 um, and the revision 2 sample within
       60 um, of every register
     - a project script on the routed design
   * - power at the workload at most 100 mW, and outside the macros at most
       90% of release 2.1's 36.24 mW, at 1.125 GHz (releases 3.0 and 4.0)
     - sign-off's power check and goals in ``signoff/dfr.toml``
   * - power at the workload at most 104 mW at 1.25 GHz (release 4.0)
     - sign-off's power check and goal in ``signoff/dfr_1g25.toml``
   * - DRC on more of the die's windows (release 4.0)
     - sign-off's DRC check with four more seeds
   * - each macro clock gate open only in its access cycles out of reset, the
       other new gates in at most 2% of the cycles
     - the gate activity check on the workload and the history test
   * - the eight-macro derivative: every target above at 800 ps, power at most
       104 mW, 8 mW a macro in the drop analysis (release 5.0)
     - sign-off under ``signoff/dfr_m8_1g25.toml``, the own checks, offset table
       (``doc/offsets_m8.rst``) and CI floorplan check (R0 and MX, pins west,
       one channel a macro) on the derivative's build
   * - the paired history: both rows of a macro, readouts between them, stale
       halves after lock
     - the locked testbench and the extra bench ``history_pair_tb`` on the
       derivative
   * - one payload word per cycle
     - the testbench workload run
   * - latency 6 cycles, every word exactly once
     - the testbench runs against the model

Measured figures stand in ``runs/`` and in the README, not here.
