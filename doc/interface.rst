=====================
Bangkok-DFR interface
=====================

This document gives what is seen at the ports and registers of ``dfr_top``, fully
enough to verify the design from it. The behaviour behind the ports is in the
specification (``doc/specification.rst``), and cycle numbers here use its
pipeline and reset timing. The document describes revision 3, and the few
differences from earlier revisions are listed under Revisions at the end.

Ports
=====

The module header lists the ports in the order of this table. ``TW`` is
``TCM_LEVELS`` when that is 1 or 2 and 1 when it is 0. With ``TCM_LEVELS = 0`` the
TCM report ports are driven 0.

.. list-table::
   :header-rows: 1
   :widths: 15 5 6 10 7 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - west
     -
     - core clock, 1.125 GHz (888.889 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     -
     - clk_core domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - south
     -
     - pclk domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     -
     - 100 MHz, used only while ``scan_mode = 1``
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     -
     - 1 selects ``scan_clk`` for both domains and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     -
     - shift enable, also forces every clock gate on
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - in 4 ns (shift)
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - out 4 ns (shift)
     - chain outputs (0 in the RTL)
   * - ``rx_data``
     - in
     - 512
     - clk_core
     - west
     - in 355 ps
     - ingress word, byte b in ``[8b+7:8b]``, byte 0 first on the line
   * - ``rx_valid``
     - in
     - 1
     - clk_core
     - west
     - in 355 ps
     - ``rx_data`` holds a word
   * - ``pl_data``
     - out
     - 512
     - clk_core
     - east
     - out 445 ps
     - aligned payload word, same byte order
   * - ``pl_valid``
     - out
     - 1
     - clk_core
     - east
     - out 445 ps
     - ``pl_data`` holds a word (every rx word comes out, locked or not)
   * - ``pl_sof``
     - out
     - 1
     - clk_core
     - east
     - out 445 ps
     - word 0 of a frame (only while ``pl_lock``)
   * - ``pl_row``
     - out
     - 2
     - clk_core
     - east
     - out 445 ps
     - row 0 to 3 of the word (0 while not locked)
   * - ``pl_mfas``
     - out
     - 32
     - clk_core
     - east
     - out 445 ps
     - expected MFAS of slice s in ``[8s+7:8s]`` for this word's frame (0 while
       not locked)
   * - ``pl_lock``
     - out
     - 1
     - clk_core
     - east
     - out 445 ps
     - aligner in SYNC or OOF, so ``pl_sof``, ``pl_row`` and ``pl_mfas`` are valid
   * - ``thru_in``
     - in
     - 528
     - clk_core
     - east
     - in 400 ps
     - neighbor's egress bus
   * - ``thru_out``
     - out
     - 528
     - clk_core
     - west
     - out 400 ps
     - ``thru_in`` delayed exactly 2 cycles
   * - ``bwd_strobe``
     - out
     - 1
     - clk_core
     - west
     - out 355 ps
     - one-cycle strobe, the other ``bwd_`` outputs hold between strobes
   * - ``bwd_sm_bei``
     - out
     - 16
     - clk_core
     - west
     - out 355 ps
     - section BEI/BIAE, slice s in ``[4s+3:4s]``
   * - ``bwd_sm_bdi``
     - out
     - 4
     - clk_core
     - west
     - out 355 ps
     - section BDI, slice s at bit s
   * - ``bwd_pm_bei``
     - out
     - 16
     - clk_core
     - west
     - out 355 ps
     - path BEI, slice s in ``[4s+3:4s]``
   * - ``bwd_pm_bdi``
     - out
     - 4
     - clk_core
     - west
     - out 355 ps
     - path BDI, slice s at bit s
   * - ``bwd_dmp``
     - out
     - 4
     - clk_core
     - west
     - out 355 ps
     - DMp bit to send, slice s at bit s
   * - ``bwd_tcm_bei``
     - out
     - 16*TW
     - clk_core
     - west
     - out 355 ps
     - TCM BEI/BIAE, slice s and level l in ``[16l+4s+3:16l+4s]``
   * - ``bwd_tcm_bdi``
     - out
     - 4*TW
     - clk_core
     - west
     - out 355 ps
     - TCM BDI, slice s and level l at bit 4l+s
   * - ``bwd_dmt``
     - out
     - 4*TW
     - clk_core
     - west
     - out 355 ps
     - DMt bit to send, slice s and level l at bit 4l+s
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - in 4 ns
     - byte address, bits 1:0 ignored
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - south
     - in 4 ns
     - APB4 select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - south
     - in 4 ns
     - APB4 enable
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - south
     - in 4 ns
     - APB4 write
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - in 4 ns
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - south
     - in 4 ns
     - byte strobes, honoured on every writable field
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - south
     - in 4 ns
     - ignored, every access is allowed
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - out 4 ns
     - read data, held until the next access completes
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - south
     - out 4 ns
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - south
     - out 4 ns
     - transfer error
   * - ``irq``
     - out
     - 1
     - pclk
     - south
     - out 4 ns
     - level interrupt, registered on ``pclk``

While locked, in a cycle with ``pl_valid = 0``, ``pl_sof`` is 0 and ``pl_row``
and ``pl_mfas`` are free. The ``bwd_`` outputs are 93 bits at
``TCM_LEVELS = 2``, as built, and 69 at one level.

Timing at the ports
-------------------

The budget is the external input or output delay in ``func`` mode, and the scan
ports' budget applies in ``shift`` mode on ``scan_clk``. Every minimum delay is
0. Port budgets count from the mean clock arrival at the block's registers, so
the port registers are held within 30 ps of that mean. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

Port behaviour
==============

Ingress and payload
-------------------

``rx_data`` is sampled at the end of every cycle with ``rx_valid = 1``. There is
no back-pressure, and any valid pattern is allowed. ``pl_valid`` in cycle t+6
equals ``rx_valid`` in cycle t while the core is out of reset, and the aligned
word that an rx word completes leaves in that cycle. ``pl_data`` is defined in
every cycle, locked or not, in gaps and during the core reset, as the
specification gives under Pipeline and latency.

While the core is in reset, rx words are dropped, and ``pl_valid``, ``pl_sof``,
``pl_lock``, ``pl_row`` and ``pl_mfas`` are 0. ``pl_data`` is not reset, and the
stream keeps moving through it.

Through-bus
-----------

``thru_out`` in cycle t+2 equals ``thru_in`` in cycle t, always. The two stages
have no reset and no enable, and neither reset affects them. ``thru_out`` is
unknown for the first two cycles after power-up.

Backward report
---------------

.. list-table:: Fields of slice s (level l)
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Bits
     - Values
   * - section BEI/BIAE
     - ``bwd_sm_bei[4s+3:4s]``
     - 0 to 8 violations, or 1011 for BIAE
   * - section BDI
     - ``bwd_sm_bdi[s]``
     - 1 while unlocked, in MFAS re-learn or while ``CONTROL.force_bdi`` is 1
   * - path BEI
     - ``bwd_pm_bei[4s+3:4s]``
     - 0 to 8 violations
   * - path BDI
     - ``bwd_pm_bdi[s]``
     - section BDI or dMS of the path
   * - DMp
     - ``bwd_dmp[s]``
     - received DMp (return mode) or own bit (originate mode)
   * - TCM BEI/BIAE
     - ``bwd_tcm_bei[16l+4s+3:16l+4s]``
     - 0 to 8 violations, or 1011 for BIAE
   * - TCM BDI
     - ``bwd_tcm_bdi[4l+s]``
     - section BDI or dLTC or dMS of the level
   * - DMt
     - ``bwd_dmt[4l+s]``
     - as DMp, for the level

The fields change only in a cycle with ``bwd_strobe = 1``:

* once a frame while locked, exactly 2 cycles after the cycle in which ``pl_``
  carries word 478 of the frame,
* once in the cycle in which ``pl_lock`` falls (loss of frame or rehunt), with
  every BDI = 1, every BEI = 0 and the DM bits unchanged, followed by no strobe
  until the first frame strobe after the next lock,
* once right after reset, in the cycle from edge E+2 to E+3 of the reset timing,
  with the same values as at loss of frame.

During the core reset ``bwd_strobe`` and every field are 0.

APB
---

The port is an APB4 slave with 32-bit data and word addresses. The bridge
accepts a transfer that it first sees in its access phase (``apb_psel`` and
``apb_penable`` both 1). A normal access keeps ``apb_pready`` low for a few
``pclk`` cycles while it crosses to the core and back, and the bridge needs a
few more to return to idle, about 10 ``pclk`` cycles an access in all. A
testbench must accept any number of wait states.

``apb_prdata`` changes only at the ``pclk`` edge that raises ``apb_pready``. It
then takes the read data, or 0 for a write or an error, and holds it until the
next access completes. The bridge's reset clears it to 0 two ``pclk`` edges
after the first edge that samples ``presetn`` low.

An unmapped address gives ``apb_pslverr = 1`` and ``apb_prdata = 0`` and has no
effect. A write to a read-only register or field is ignored without an error,
and a write-only register reads 0. A write changes only the bytes whose
``apb_pstrb`` bit is 1. A write-1 action (rehunt, snapshot, DM start, W1C)
acts only on bytes whose strobe is 1. A write to ``HIST_ADDR`` starts a capture
whatever its strobes.

``irq`` is ``|(INT_STATUS & INT_ENABLE)`` carried to ``pclk`` through a
synchronizer and registered. It follows a change of that level within 4
``pclk`` cycles, so after a W1C that clears the last enabled bit it may stay high
for a few cycles after ``apb_pready``.

Access timing in the core
-------------------------

The bridge raises its request at the ``pclk`` edge that first samples the access
phase while it is idle. Call e1 the first rising ``clk_core`` edge after that
``pclk`` edge. It takes the request into the synchronizer, and the core executes
the access in cycle X, the cycle that ends with the fourth edge from e1. A read
returns the register as it stands in cycle X. When the two clock edges fall
within a few picoseconds of each other, the request may wait for the next edge,
as with any synchronizer, so a testbench that times an access starts it away
from that.

.. list-table:: Effect of a write executed in cycle X
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Effect at the ports
   * - ``INT_STATUS`` W1C, ``INT_ENABLE``, ``DM_CONTROL`` originate, ``HIST_ADDR``
     - the register reads the new value from cycle X+1
   * - ``CHANGE_MAPn`` W1C
     - the bits read 0 from cycle X+2
   * - ``DM_CONTROL`` start or originate change
     - acts at the first frame ``bwd_strobe`` from cycle X+3 on
   * - ``CONTROL.force_bdi``
     - the register reads the new value from cycle X+1. Every frame
       ``bwd_strobe`` from cycle X+2 on carries section, path and TCM BDI = 1 in
       every slice while the bit is 1, and the monitors' own BDI again once it
       is 0.
   * - ``CONTROL.rehunt``
     - ``pl_lock`` is 0 from cycle X+4, which carries the loss-of-frame
       ``bwd_strobe`` if the aligner was locked. The rx word of cycle X-2 is the
       first that leaves with ``pl_lock = 0``, and the aligner does not search
       its window. The monitors check, count and sample every overhead word
       that leaves in cycle X+3 or earlier. A frame whose word 478 leaves in
       cycle X+2 or X+3 gets no frame ``bwd_strobe``, and a defect that this
       word sets reads 1 in ``DEFECTS`` for one cycle only (X+3 or X+4), and its
       set and its clear both set the defect-change bit.
   * - ``HIST_ADDR`` capture
     - the macro read is issued in cycle X+2, or in the first later cycle in
       which the read-modify-write leaves the macro free, and ``HIST_DATA0`` to
       ``HIST_DATA3`` hold the word, with busy 0, from the second cycle after
       the issue

The acknowledge crosses two ``pclk`` edges after cycle X, so every effect in the
table is in place before ``apb_pready`` rises.

Register map
============

Every register is 32 bits and sits in the ``clk_core`` domain in ``csr_core``,
so ``core_rst_n`` resets it and ``presetn`` does not. Reset values are 0 unless
given. Bits not listed read 0. Access types are RO (read-only), RW, WO
(write-only, reads 0) and W1C (write 1 to clear).

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 10 48

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - RO
     - see text
     - ``32'h0DF4_0003 | (TCM_LEVELS << 8)``, so ``0x0DF4_0203`` as built
       (revision 3 in bits [7:0])
   * - 0x004
     - CONTROL
     - [0]
     - WO
     - 0
     - rehunt: write 1 to force HUNT at once (self-clearing)
   * -
     -
     - [1]
     - RW
     - 0
     - force_bdi: while 1, every frame strobe sends section, path and TCM
       BDI = 1 for every slice, without taking the line down
   * - 0x008
     - STATUS
     - [1:0]
     - RO
     - 0
     - aligner state: HUNT 0, PRESYNC 1, SYNC 2, OOF 3
   * -
     -
     - [2]
     - RO
     - 0
     - lock (SYNC or OOF)
   * -
     -
     - [8:3]
     - RO
     - 0
     - lock offset k
   * -
     -
     - [15:12]
     - RO
     - 0
     - primed flag, slice s at bit 12+s
   * -
     -
     - [16]
     - RO
     - 0
     - history read busy (same as ``HIST_STATUS.busy``)
   * -
     -
     - [20:17]
     - RO
     - 0
     - MFAS re-learn, slice s at bit 17+s
   * - 0x00C
     - INT_STATUS
     - [0]
     - W1C
     - 0
     - lock gained
   * -
     -
     - [1]
     - W1C
     - 0
     - loss of frame (rehunt while locked included)
   * -
     -
     - [2]
     - W1C
     - 0
     - OOF entered
   * -
     -
     - [7:4]
     - W1C
     - 0
     - change flagged in the slice's history, slice s at bit 4+s
   * -
     -
     - [11:8]
     - W1C
     - 0
     - a TTI of the slice became accepted
   * -
     -
     - [15:12]
     - W1C
     - 0
     - a delay measurement of the slice completed (any level)
   * -
     -
     - [19:16]
     - W1C
     - 0
     - a defect of the slice changed (dBDI, dIAE, dLTC or dMS)
   * -
     -
     - [23:20]
     - W1C
     - 0
     - the slice entered MFAS re-learn, slice s at bit 20+s
   * - 0x010
     - INT_ENABLE
     - [23:0]
     - RW
     - 0
     - enable for each ``INT_STATUS`` bit, same positions (bit 3 reads 0)
   * - 0x014
     - CNT_SNAP
     - [0]
     - WO
     - 0
     - write 1 to copy every counter to its snapshot and clear it
   * - 0x018
     - DM_CONTROL
     - [3:0]
     - RW
     - 0
     - path originate, slice s at bit s
   * -
     -
     - [7:4]
     - RW
     - 0
     - TCM level 0 originate, slice s at bit 4+s
   * -
     -
     - [11:8]
     - RW
     - 0
     - TCM level 1 originate, slice s at bit 8+s
   * -
     -
     - [19:16]
     - WO
     - 0
     - path start, slice s at bit 16+s (self-clearing)
   * -
     -
     - [23:20]
     - WO
     - 0
     - TCM level 0 start
   * -
     -
     - [27:24]
     - WO
     - 0
     - TCM level 1 start
   * - 0x020
     - HIST_ADDR
     - [7:0]
     - RW
     - 0
     - MFAS (macro address)
   * -
     -
     - [11:8]
     - RW
     - 0
     - macro number 4 x slice + row; a write starts a capture
   * - 0x024
     - HIST_STATUS
     - [0]
     - RO
     - 0
     - busy: a capture is pending
   * - 0x028
     - HIST_DATA0
     - [31:0]
     - RO
     - 0
     - captured word bits [31:0]
   * - 0x02C
     - HIST_DATA1
     - [31:0]
     - RO
     - 0
     - captured word bits [63:32]
   * - 0x030
     - HIST_DATA2
     - [31:0]
     - RO
     - 0
     - captured word bits [95:64]
   * - 0x034
     - HIST_DATA3
     - [31:0]
     - RO
     - 0
     - captured word bits [127:96]
   * - 0x040
     - FAS_ERR
     - [31:0]
     - RO
     - 0
     - snapshot: FAS errored frames
   * - 0x044
     - OOF_EVENTS
     - [31:0]
     - RO
     - 0
     - snapshot: entries into OOF
   * - 0x048
     - LOF_EVENTS
     - [31:0]
     - RO
     - 0
     - snapshot: losses of frame (rehunt while locked included)
   * - 0x080 + 4n
     - CHANGE_MAPn (n = 0 to 7)
     - [15:0]
     - W1C
     - 0
     - change map of macro 2n, bit c for byte c
   * -
     -
     - [31:16]
     - W1C
     - 0
     - change map of macro 2n+1
   * - 0x0A0
     - TTI_STATUS
     - [8s+3:8s]
     - RO
     - 0
     - slice s: [0] SM, [1] PM, [2] TCM level 0, [3] TCM level 1 accepted
   * - 0x0A4
     - DEFECTS
     - [8s+7:8s]
     - RO
     - 0
     - slice s: [0] dBDI SM, [1] dIAE SM, [2] dBDI PM, [3] dMS PM, [4] dBDI
       TCM0, [5] dLTC or dMS TCM0, [6] dBDI TCM1, [7] dLTC or dMS TCM1
   * - B + 0x00
     - SM_BIP
     - [31:0]
     - RO
     - 0
     - snapshot, slice s (B = 0x100 + 0x80 x s)
   * - B + 0x04
     - SM_BEI
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x08
     - SM_BIAE
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x0C
     - SM_IAE
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x10
     - PM_BIP
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x14
     - PM_BEI
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x18
     - MFAS_ERR
     - [31:0]
     - RO
     - 0
     - snapshot
   * - B + 0x20 + 0x10 x l
     - TCM_BIP
     - [31:0]
     - RO
     - 0
     - snapshot, TCM level l
   * - B + 0x24 + 0x10 x l
     - TCM_BEI
     - [31:0]
     - RO
     - 0
     - snapshot, TCM level l
   * - B + 0x28 + 0x10 x l
     - TCM_BIAE
     - [31:0]
     - RO
     - 0
     - snapshot, TCM level l
   * - B + 0x2C + 0x10 x l
     - TCM_IAE
     - [31:0]
     - RO
     - 0
     - snapshot, TCM level l
   * - B + 0x60
     - DM_PATH
     - [15:0]
     - RO
     - 0
     - delay of the last completed path measurement, in frames
   * -
     -
     - [31]
     - RO
     - 0
     - done, cleared by a new start
   * - B + 0x64 + 4 x l
     - DM_TCM
     - [15:0], [31]
     - RO
     - 0
     - the same for TCM level l

Every other address from 0x000 to 0xFFC is unmapped: 0x01C, 0x038 to 0x03C,
0x04C to 0x07C, 0x0A8 to 0x0FC, B + 0x1C, B + 0x40 to B + 0x5C, B + 0x6C to
B + 0x7C, and 0x300 to 0xFFC. The registers and ``DM_CONTROL`` fields of a TCM
level that does not exist (level 1 at ``TCM_LEVELS = 1``, both at 0) read 0,
ignore writes and give no error.

Counters, snapshots and the snapshot rule
-----------------------------------------

Every counter register reads a snapshot, never the live counter. Snapshots are
0 after reset and change only when 1 is written to ``CNT_SNAP``. The counters
are 32 bits and saturate at ``0xFFFF_FFFF``. What each counts is in the
specification. Writes to the counter registers are ignored and give no error.

A ``CNT_SNAP`` write executed in cycle X (see Access timing in the core) copies
every counter to its snapshot and clears it at the end of cycle X+1. An event
counts in the cycle at whose end the counter adds it. For a slice counter that
is the cycle after the monitor's check of the byte or field, and for the
aligner's ``FAS_ERR``, ``OOF_EVENTS`` and ``LOF_EVENTS`` it is the cycle of the
event itself. A monitor checks a row 0 or row 2 field in the cycle in which
``pl_`` carries that overhead word. The MFAS check and the ``FAS_ERR``,
``OOF_EVENTS`` and ``LOF_EVENTS`` events fall in the cycle before ``pl_``
carries the frame's word 0, or for loss of frame the cycle before ``pl_lock``
falls. An event counted in cycle X or earlier goes into the snapshot,
and one counted in cycle X+1 or later into the new period. "The same cycle" in
the table below means cycle X+1.

History readout
---------------

A capture takes the word at ``HIST_ADDR``. ``HIST_DATA0`` to ``HIST_DATA3`` hold
the last captured word until the next capture ends, and ``busy`` is 1 from the
write until the capture. A capture ends within a few ``clk_core`` cycles of the
core executing the write, which is far less than one APB access, so the next
access normally finds ``busy = 0``.

The read-modify-write of the overhead word that ``pl_`` carries in cycle P reads
the four macros of its row in cycle P-1 and writes them in cycle P. A byte found
changed sets its ``CHANGE_MAPn`` bit at the end of cycle P and the slice's
change bit in ``INT_STATUS`` at the end of cycle P+1.

In the eight-macro derivative each macro holds two rows of one slice
(specification, section Eight-macro derivative). The four macros that hold the
row are read and written in the same cycles, and a macro is busy in the
read-modify-write cycles of both its rows, so a capture waits for either row's.
The word captured and every other cycle in this document are the same.

Example. To read slice 2, row 0, MFAS 0x40, software writes ``0x840`` to
``HIST_ADDR`` (macro 8), polls ``HIST_STATUS`` until it reads 0, and reads
``HIST_DATA0`` to ``HIST_DATA3``. Bits [7:0] of ``HIST_DATA0`` are OA1 (``0xF6``),
and bits [23:16] of ``HIST_DATA1`` (word bits [55:48]) are the MFAS byte, 0x40.

MFAS re-learn
-------------

``STATUS[17+s]`` is the re-learn state of slice s as the specification defines
it under Slice tracker, and ``INT_STATUS[20+s]`` records each entry into it. The
cycles below use the read or write executed in cycle X (see Access timing in the
core) and these port cycles:

* P, the cycle in which ``pl_sof = 1`` marks the frame that brings the slice's
  fifth consecutive MFAS mismatch. The slice's field of ``pl_mfas`` in that word
  is the received MFAS.
* P', the cycle in which ``pl_sof = 1`` marks the next frame whose MFAS matches.
* L, the first cycle with ``pl_lock = 0`` after a loss of frame or a rehunt. For
  a rehunt written in cycle X this is X+4.

A read of ``STATUS`` returns the state as it stands in cycle X. The bit reads 1
for every X from P-1 on, and 0 again from X = P'-1 or X = L-1, whichever comes
first. During the core reset and after it the bit reads 0 until the next entry.

The entry sets ``INT_STATUS[20+s]`` at the end of cycle P-1, so the bit reads 1
from cycle P. It is set only when the ``STATUS`` bit rises. A slice that is
already in re-learn and meets five more mismatches stays in re-learn without a
rise, so the bit is not set again. A W1C executed in cycle P-2 or earlier leaves
the bit 1, because the set comes after it, and one executed in cycle P or later
clears it. For a W1C in cycle P-1 see Where requests meet. Loss of frame and
rehunt leave the bit as it is, so only a W1C or the core reset clears it.
``INT_ENABLE[20+s]`` passes it to ``irq`` like every other interrupt bit.

The core reset clears ``STATUS[20:17]``, ``INT_STATUS[23:20]`` and
``INT_ENABLE[23:20]`` with the rest of the map, and ``presetn`` alone leaves
them unchanged.

Example. Slice 2 expects MFAS 0x31 in frame f, but the line carries MFAS 0x90
from frame f on, counting up by one. Frames f to f+4 are mismatches, and
word 0 of frame f+4 leaves in cycle P with ``pl_mfas[23:16] = 0x94``. A
``STATUS`` read executed in cycle P-2 has bit 19 = 0, and one executed in cycle
P-1 has bit 19 = 1. ``INT_STATUS[22]`` reads 1 from cycle P. Frame f+5 carries
0x95, which matches, so with its word 0 on ``pl_`` in cycle P' the ``STATUS``
bit reads 0 from cycle P'-1, while ``INT_STATUS[22]`` stays 1 until a W1C.

Where requests meet
===================

These are the cases in which two requests reach one address or resource in the
same cycle or overlap in time, with what is seen.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - APB history read and the overhead read-modify-write on the same macro
       in one cycle
     - The read-modify-write goes first and is never delayed. The APB read is
       issued in the next cycle in which that macro is free (up to two cycles
       later) and captures the word then. If the read-modify-write wrote that
       same address, the capture returns the new word. With the ``HIST_ADDR``
       write executed in cycle X and the overhead word on ``pl_`` in cycle P,
       the APB read is due in X+2, so X = P-3 meets the read-modify-write's
       read and X = P-2 its write, and both are read in P+1. Every X from P-3
       on returns the new word and every X up to P-4 the old one. The change maps, the change interrupt and the TTI counters are
       those of the compare, whatever the read.
   * - A new ``HIST_ADDR`` write while a capture is pending
     - The new address replaces the pending one, and only one capture is made.
   * - A counter read and an increment of that counter
     - The read returns the snapshot, which an increment never changes, so the
       order is free.
   * - ``CNT_SNAP`` and an increment in the same cycle
     - The snapshot takes the count without that increment, and the cleared
       counter starts from the increment (it counts in the new period).
   * - ``CNT_SNAP`` on a saturated counter
     - The snapshot reads ``0xFFFF_FFFF`` and the counter restarts from 0.
   * - ``CNT_SNAP`` and the increment that would take a counter past
       ``0xFFFF_FFFF``, in the same cycle
     - The snapshot takes the count without that increment, and the new
       period starts from the increment. One cycle later, the snapshot reads
       ``0xFFFF_FFFF`` and the new period starts from 0.
   * - A W1C and a set of the same bit in one cycle (``INT_STATUS``,
       ``CHANGE_MAPn``)
     - The set wins and the bit stays 1. With the W1C executed in cycle X and
       the changed overhead word on ``pl_`` in cycle P, they meet at X = P-1
       for ``CHANGE_MAPn`` and at X = P+1 for the change bit of
       ``INT_STATUS``. A re-learn bit of ``INT_STATUS`` meets its W1C at
       X = P-1, with P as under MFAS re-learn. A W1C that acts before the set
       leaves the bit 1, and one that acts after it leaves 0.
   * - A configuration write in mid-frame
     - It takes effect in the cycle in which the core executes it, as given
       under Access timing in the core, and does not disturb the frame in
       progress. ``INT_ENABLE`` changes ``irq`` within 4 ``pclk`` cycles. A DM
       start or an originate change acts at the frame strobe given there, so
       one executed two or one cycles before a frame strobe acts only at the
       strobe after it. For example, with ``DM_CONTROL`` at its reset value,
       word 478 on ``pl_`` in cycle X and its strobe in X+2, a write of
       0x00FF_00FF executed in X leaves that strobe in return mode, sending
       the received DM bits on ``bwd_dmp`` and ``bwd_dmt``, and the toggle
       comes one frame later.
   * - A DM start while a measurement runs
     - At the frame strobe that takes the start the bit toggles again and the
       count restarts from 0. The echo of the earlier toggle does not end the
       measurement, because only a change of the received bit to the new value
       is an echo (specification, Delay measurement).
   * - Any access while the core is in reset, or before ``core_ready`` has
       returned
     - Answered at once with ``apb_pslverr = 1`` and ``apb_prdata = 0``, no
       effect. ``apb_pready`` rises no later than the second cycle of the access
       phase.
   * - A core reset during an open access
     - The access ends with ``apb_pslverr = 1``. A write may or may not have
       been executed, and the reset clears its effect.
   * - A core reset too short for the pclk domain to see
     - It still clears ``core_ready``, which stays 0 until the core has seen the
       request low. The open access therefore ends with ``apb_pslverr = 1``, and
       the next access after ``core_ready`` returns completes normally.
   * - Any access while ``presetn`` is asserted, or in the two ``pclk`` cycles
       of its synchronizer after release
     - Not accepted: ``apb_pready = 0`` and ``apb_pslverr = 0``. A transfer
       still held by the master after that is accepted in its access phase.
   * - ``presetn`` during an open access
     - The APB transfer is abandoned. If the request had reached the core, the
       core completes it, and its order against the reset is free. The next
       access waits until the old acknowledge has fallen.
   * - An access in the first ``pclk`` cycle after either reset ends
     - After ``presetn`` it is accepted in its access phase once the
       synchronizer has released and completes normally. After a core reset it
       gets ``apb_pslverr`` until ``core_ready`` has crossed, and completes
       normally after that. An access is never replayed, lost or invented.
   * - An APB access and traffic
     - They share nothing but the macros (first row above) and the counters
       (snapshot rule), so traffic never waits for software.

Revisions
=========

Release 1.0 is revision 1, releases 1.1 and 2.0 are revision 2, and release
2.1 is revision 3. Revision 2 adds the MFAS re-learn status and interrupt of
each slice, and revision 3 adds ``CONTROL.force_bdi``. Software can tell the
revisions apart by ``ID[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Register and bits
     - Revision 1
     - Revision 2
     - Revision 3
   * - ``ID``
     - ``0x0DF4_0201`` as built
     - ``0x0DF4_0202`` as built
     - ``0x0DF4_0203`` as built
   * - ``CONTROL[1]``
     - read 0, writes ignored
     - read 0, writes ignored
     - ``force_bdi``, RW
   * - ``STATUS[20:17]``
     - read 0
     - MFAS re-learn of each slice
     - as revision 2
   * - ``INT_STATUS[23:20]``
     - read 0
     - each slice's entry into MFAS re-learn, W1C
     - as revision 2
   * - ``INT_ENABLE[23:20]``
     - read 0, writes ignored
     - enables for ``INT_STATUS[23:20]``
     - as revision 2

Every other port, register, field, cycle and reset behaviour is the same in
every revision. The scan chain lengths differ by release, because the chains
are stitched by location, and the integration notes give them.
