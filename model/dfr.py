"""Word-level reference of the deframer's outputs, counters and registers."""

from dataclasses import dataclass, field

from model.otuc4 import (
    BIAE, FAS, IAE_STAT, LANE_BYTES, OVERHEAD_WORD_MASK, SLICES, WORD_BYTES, WORDS_PER_FRAME,
    WORDS_PER_ROW, xor_reduce,
)

HUNT, PRESYNC, SYNC, OOF = 0, 1, 2, 3
LATENCY = 6
ROTATOR_DELAY = 3
COUNTER_LIMIT = 0xFFFF_FFFF
DELAY_LIMIT = 0xFFFF
ID_VALUE = 0x0DF4_0000 | 0x03

BASE_COUNTERS = ("sm_bip", "sm_bei", "sm_biae", "sm_iae", "pm_bip", "pm_bei", "mfas_err")
TCM_COUNTERS = ("tcm_bip", "tcm_bei", "tcm_biae", "tcm_iae")

# overhead lane bytes read by the monitors
SM_BIP_BYTE, SM_STATUS_BYTE = 8, 9
DELAY_BYTE = 2
PM_BIP_BYTE, PM_STATUS_BYTE = 10, 11
TCM_BIP_BYTE = (7, 4)
TCM_STATUS_BYTE = (8, 5)
TTI_BYTES = {"sm": (0, 7), "pm": (2, 9), "tcm0": (2, 6), "tcm1": (2, 3)}


def candidate_start(offset):
    """Stream byte of the window at which the aligned word for offset begins."""
    return offset if offset else WORD_BYTES


def find_fas(window):
    """Lowest k whose candidate word carries the FAS at lane bytes 0, 16, 32 and 48."""
    for offset in range(WORD_BYTES):
        start = candidate_start(offset)
        if all(window[start + 16 * s:start + 16 * s + 6] == FAS for s in range(SLICES)):
            return offset
    return None


def four_fas(word):
    return all(word[16 * s:16 * s + 6] == FAS for s in range(SLICES))


def align(older, newer, offset):
    if offset == 0:
        return newer
    return older[offset:] + newer[:offset]


def popcount(value):
    return bin(value).count("1")


@dataclass
class PayloadWord:
    cycle: int
    lock: int
    sof: int
    row: int
    mfas: list
    data: bytes


@dataclass
class Report:
    """Backward report fields as seen after one bwd_strobe."""
    cycle: int
    sm_bei: list = field(default_factory=lambda: [0] * SLICES)
    sm_bdi: list = field(default_factory=lambda: [0] * SLICES)
    pm_bei: list = field(default_factory=lambda: [0] * SLICES)
    pm_bdi: list = field(default_factory=lambda: [0] * SLICES)
    dmp: list = field(default_factory=lambda: [0] * SLICES)
    tcm_bei: list = field(default_factory=list)
    tcm_bdi: list = field(default_factory=list)
    dmt: list = field(default_factory=list)


class Persistence:
    """Defect that sets after set_frames frames with the condition and clears after
    clear_frames frames without it."""

    def __init__(self, set_frames, clear_frames):
        self.set_frames = set_frames
        self.clear_frames = clear_frames
        self.clear()

    def clear(self):
        changed = getattr(self, "active", False)
        self.active = False
        self.run = 0
        return changed

    def update(self, condition):
        if bool(condition) == self.active:
            self.run = 0
            return False
        self.run += 1
        if self.run >= (self.clear_frames if self.active else self.set_frames):
            self.active = not self.active
            self.run = 0
            return True
        return False


class DelayMeasurement:
    def __init__(self):
        self.originate = False
        self.start_pending = False
        self.tx = 0
        self.received_last = 0
        self.running = False
        self.count = 0
        self.delay = 0
        self.done = False

    def configure(self, originate, start):
        if self.originate and not originate:
            self.running = False
        self.originate = originate
        if start:
            self.start_pending = True
            self.done = False

    def abort(self):
        self.running = False

    def strobe(self, received):
        """Bit to send at this frame's strobe; returns (bit, finished)."""
        finished = False
        if self.start_pending and not self.originate:
            self.start_pending = False
        elif self.start_pending:
            self.start_pending = False
            self.tx ^= 1
            self.count = 0
            self.running = True
        elif self.running:
            self.count = min(self.count + 1, DELAY_LIMIT)
            # the echo is the received bit's change to ours, not its level
            if received == self.tx and received != self.received_last:
                self.running = False
                self.delay = self.count
                self.done = True
                finished = True
        self.received_last = received
        return (self.tx if self.originate else received), finished

    def register(self):
        return (self.done << 31) | self.delay


class SliceMonitor:
    """BIP-8 checks, received BEI/BDI/IAE, defects, counters and delay measurement of a slice."""

    def __init__(self, tcm_levels):
        self.tcm_levels = tcm_levels
        self.counters = {name: 0 for name in BASE_COUNTERS}
        for level in range(tcm_levels):
            for name in TCM_COUNTERS:
                self.counters[(name, level)] = 0
        self.snapshot = dict(self.counters)
        self.history = []
        self.sm_bdi = Persistence(5, 5)
        self.sm_iae = Persistence(5, 5)
        self.pm_bdi = Persistence(5, 5)
        self.pm_ms = Persistence(3, 3)
        self.tcm_bdi = [Persistence(5, 5) for _ in range(tcm_levels)]
        self.tcm_ltc = [Persistence(3, 3) for _ in range(tcm_levels)]
        self.tcm_ms = [Persistence(3, 3) for _ in range(tcm_levels)]
        self.dm_path = DelayMeasurement()
        self.dm_tcm = [DelayMeasurement() for _ in range(tcm_levels)]
        self.defect_changed = False
        self.dm_finished = False
        self.reset_frame_results()
        self.received_dmp = 0
        self.received_dmt = [0] * 6

    def reset_frame_results(self):
        self.sm_bei_out = 0
        self.pm_bei_out = 0
        self.tcm_bei_out = [0] * self.tcm_levels

    def persistences(self):
        return [self.sm_bdi, self.sm_iae, self.pm_bdi, self.pm_ms,
                *self.tcm_bdi, *self.tcm_ltc, *self.tcm_ms]

    def clear(self):
        """Loss of frame, rehunt or this slice's MFAS resync."""
        self.history = []
        for persistence in self.persistences():
            if persistence.clear():
                self.defect_changed = True
        self.dm_path.abort()
        for measurement in self.dm_tcm:
            measurement.abort()

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_LIMIT)

    def push_parity(self, parity):
        self.history = ([parity] + self.history)[:2]

    def checked_parity(self):
        """Parity of the frame two frames back, or None when that entry is not valid."""
        return self.history[1] if len(self.history) == 2 else None

    def persist(self, persistence, condition):
        if persistence.update(condition):
            self.defect_changed = True

    def bip_check(self, received):
        parity = self.checked_parity()
        return None if parity is None else popcount(received ^ parity)

    def overhead(self, row, lane):
        if row == 0:
            self.section(lane)
        elif row == 1:
            self.received_dmp = (lane[DELAY_BYTE] >> 1) & 1
            self.received_dmt = [(lane[DELAY_BYTE] >> (7 - level)) & 1 for level in range(6)]
        elif row == 2:
            self.path(lane)
            for level in range(self.tcm_levels):
                self.tandem(level, lane)

    def section(self, lane):
        status = lane[SM_STATUS_BYTE]
        bei, bdi, iae = status >> 4, (status >> 3) & 1, (status >> 2) & 1
        violations = self.bip_check(lane[SM_BIP_BYTE])
        if iae:
            self.sm_bei_out = BIAE
        else:
            self.sm_bei_out = violations or 0
            if violations is not None:
                self.count("sm_bip", violations)
        if 1 <= bei <= 8:
            self.count("sm_bei", bei)
        if bei == BIAE:
            self.count("sm_biae")
        if iae:
            self.count("sm_iae")
        self.persist(self.sm_bdi, bdi)
        self.persist(self.sm_iae, iae)

    def path(self, lane):
        status = lane[PM_STATUS_BYTE]
        bei, bdi, stat = status >> 4, (status >> 3) & 1, status & 7
        violations = self.bip_check(lane[PM_BIP_BYTE])
        self.pm_bei_out = violations or 0
        if violations is not None:
            self.count("pm_bip", violations)
        if 1 <= bei <= 8:
            self.count("pm_bei", bei)
        self.persist(self.pm_bdi, bdi)
        self.persist(self.pm_ms, stat >= 5)

    def tandem(self, level, lane):
        status = lane[TCM_STATUS_BYTE[level]]
        bei, bdi, stat = status >> 4, (status >> 3) & 1, status & 7
        iae = stat == IAE_STAT
        violations = self.bip_check(lane[TCM_BIP_BYTE[level]])
        if iae:
            self.tcm_bei_out[level] = BIAE
        else:
            self.tcm_bei_out[level] = violations or 0
            if violations is not None:
                self.count(("tcm_bip", level), violations)
        if 1 <= bei <= 8:
            self.count(("tcm_bei", level), bei)
        if bei == BIAE:
            self.count(("tcm_biae", level))
        if iae:
            self.count(("tcm_iae", level))
        self.persist(self.tcm_bdi[level], bdi)
        self.persist(self.tcm_ltc[level], stat == 0)
        self.persist(self.tcm_ms[level], stat >= 5)

    def defects(self):
        value = self.sm_bdi.active | (self.sm_iae.active << 1)
        value |= (self.pm_bdi.active << 2) | (self.pm_ms.active << 3)
        for level in range(self.tcm_levels):
            value |= self.tcm_bdi[level].active << (4 + 2 * level)
            value |= (self.tcm_ltc[level].active | self.tcm_ms[level].active) << (5 + 2 * level)
        return value

    def report(self, relearn):
        """Per-slice fields at this frame's strobe."""
        section_bdi = int(relearn)
        dmp, finished = self.dm_path.strobe(self.received_dmp)
        self.dm_finished |= finished
        tcm_bdi = []
        dmt = []
        for level in range(self.tcm_levels):
            tcm_bdi.append(section_bdi | self.tcm_ltc[level].active | self.tcm_ms[level].active)
            bit, finished = self.dm_tcm[level].strobe(self.received_dmt[level])
            self.dm_finished |= finished
            dmt.append(bit)
        return {
            "sm_bei": self.sm_bei_out, "sm_bdi": section_bdi,
            "pm_bei": self.pm_bei_out, "pm_bdi": section_bdi | self.pm_ms.active,
            "dmp": dmp, "tcm_bei": list(self.tcm_bei_out), "tcm_bdi": tcm_bdi, "dmt": dmt,
        }

    def snap(self):
        self.snapshot = dict(self.counters)
        for name in self.counters:
            self.counters[name] = 0

    def counter_registers(self):
        """Register offset within the slice block and snapshot value."""
        values = {}
        for number, name in enumerate(BASE_COUNTERS):
            values[4 * number] = self.snapshot[name]
        for level in range(2):
            for number, name in enumerate(TCM_COUNTERS):
                value = self.snapshot[(name, level)] if level < self.tcm_levels else 0
                values[0x20 + 0x10 * level + 4 * number] = value
        values[0x60] = self.dm_path.register()
        for level in range(2):
            values[0x64 + 4 * level] = self.dm_tcm[level].register() if level < self.tcm_levels else 0
        return values


class OverheadHistory:
    """Multiframe of overhead per slice and row, change maps and TTI acceptance."""

    def __init__(self, tcm_levels):
        self.levels = ["sm", "pm"] + [f"tcm{level}" for level in range(tcm_levels)]
        self.memory = [[[None] * 256 for _ in range(4)] for _ in range(SLICES)]
        self.change_map = [0] * 16
        self.primed = [False] * SLICES
        self.priming = [False] * SLICES
        self.tti_changed = [{level: False for level in self.levels} for _ in range(SLICES)]
        self.tti_count = [{level: 0 for level in self.levels} for _ in range(SLICES)]
        self.change_event = [False] * SLICES
        self.accepted_event = [False] * SLICES

    def clear(self, slice_number):
        self.primed[slice_number] = False
        self.priming[slice_number] = False
        for level in self.levels:
            self.tti_changed[slice_number][level] = False
            self.tti_count[slice_number][level] = 0

    def frame_start(self, slice_number, mfas):
        if not self.primed[slice_number] and mfas == 0:
            self.priming[slice_number] = True

    def overhead(self, slice_number, row, mfas, lane):
        old = self.memory[slice_number][row][mfas]
        self.memory[slice_number][row][mfas] = bytes(lane)
        if not self.primed[slice_number] or old is None:
            return
        changed = 0
        for byte in range(LANE_BYTES):
            if old[byte] != lane[byte]:
                changed |= 1 << byte
        if changed:
            self.change_map[4 * slice_number + row] |= changed
            self.change_event[slice_number] = True
        for level, (tti_row, tti_byte) in TTI_BYTES.items():
            if level in self.levels and tti_row == row and changed >> tti_byte & 1:
                self.tti_changed[slice_number][level] = True

    def frame_end(self, slice_number, mfas):
        if mfas != 255:
            return
        if self.primed[slice_number]:
            for level in self.levels:
                before = self.accepted(slice_number, level)
                if self.tti_changed[slice_number][level]:
                    self.tti_count[slice_number][level] = 0
                else:
                    self.tti_count[slice_number][level] = min(self.tti_count[slice_number][level] + 1, 2)
                self.tti_changed[slice_number][level] = False
                if self.accepted(slice_number, level) and not before:
                    self.accepted_event[slice_number] = True
        elif self.priming[slice_number]:
            self.primed[slice_number] = True
            self.priming[slice_number] = False

    def accepted(self, slice_number, level):
        return self.primed[slice_number] and self.tti_count[slice_number][level] == 2

    def tti_status(self):
        value = 0
        for slice_number in range(SLICES):
            for bit, level in enumerate(("sm", "pm", "tcm0", "tcm1")):
                if level in self.levels and self.accepted(slice_number, level):
                    value |= 1 << (8 * slice_number + bit)
        return value

    def read(self, macro, mfas):
        word = self.memory[macro // 4][macro % 4][mfas]
        return None if word is None else int.from_bytes(word, "little")


class Deframer:
    """Aligner, slice tracker, monitors, backward report, history and registers."""

    def __init__(self, tcm_levels=2):
        self.tcm_levels = tcm_levels
        self.state = HUNT
        self.offset = 0
        self.rotator_offset = 0
        self.offset_changes = []
        self.older = None
        self.position = 0
        self.noted_mfas = 0
        self.misses = 0
        self.expected = [0] * SLICES
        self.mismatches = [0] * SLICES
        self.relearn = [False] * SLICES
        self.monitors = [SliceMonitor(tcm_levels) for _ in range(SLICES)]
        self.history = OverheadHistory(tcm_levels)
        self.parity_word = 0
        self.parity_started = False
        self.aligner_counters = {"fas_err": 0, "oof": 0, "lof": 0}
        self.aligner_snapshot = dict(self.aligner_counters)
        self.interrupts = 0
        self.force_bdi = 0
        self.payload = []
        self.reports = []
        self.report_fields = Report(cycle=-1, tcm_bei=[[0] * SLICES for _ in range(tcm_levels)],
                                    tcm_bdi=[[0] * SLICES for _ in range(tcm_levels)],
                                    dmt=[[0] * SLICES for _ in range(tcm_levels)])
        self.frame_log = []

        # the aligner starts unlocked, so one strobe with every BDI = 1 follows reset
        self.unlocked_fields()
        self.emit_report(1)

    # ingress

    def run(self, cycles, actions=None):
        """Feed (valid, data) cycles; actions maps a valid-word number to a callable run
        on this model before that word."""
        actions = actions or {}
        words = 0
        for cycle, (valid, data) in enumerate(cycles):
            if not valid:
                continue
            if words in actions:
                actions[words](self)
            self.receive(bytes(data), cycle)
            words += 1
        return self

    def receive(self, newer, cycle=0):
        older = self.older
        self.older = newer

        # the rotator takes a new k for the rx words from three cycles after the word that found it
        while self.offset_changes and self.offset_changes[0][0] <= cycle - ROTATOR_DELAY:
            self.rotator_offset = self.offset_changes.pop(0)[1]
        lock_event = lof_event = False
        hit = None
        if self.state == HUNT and older is not None:
            window = older + newer
            hit = find_fas(window)

        # the candidate word of the found FAS is word 0 of a frame
        if hit is not None:
            self.offset = hit
            self.offset_changes.append((cycle, hit))
            aligned = align(older, newer, self.offset)
            self.state = PRESYNC
            self.noted_mfas = window[candidate_start(hit) + 6]
            position = 0
        else:
            aligned = align(older, newer, self.offset)
            position = self.position
            if self.state == PRESYNC and position == 0:
                if four_fas(aligned) and aligned[6] == (self.noted_mfas + 1) % 256:
                    self.state = SYNC
                    lock_event = True
                else:
                    self.state = HUNT
            elif self.state == SYNC and position == 0 and not four_fas(aligned):
                self.state = OOF
                self.misses = 1
                self.count_aligner("fas_err")
                self.count_aligner("oof")
                self.interrupts |= 1 << 2
            elif self.state == OOF and position == 0:
                if four_fas(aligned):
                    self.state = SYNC
                    self.misses = 0
                else:
                    self.misses += 1
                    self.count_aligner("fas_err")
                    if self.misses == 5:
                        self.state = HUNT
                        lof_event = True
        self.position = (position + 1) % WORDS_PER_FRAME

        lock = self.state in (SYNC, OOF)
        if lof_event:
            self.loss_of_frame(cycle)
        if lock_event:
            self.interrupts |= 1
        row = position // WORDS_PER_ROW if lock else 0
        sof = lock and position == 0
        if lock:
            self.track(aligned, position, lock_event, cycle)
        mfas = list(self.expected) if lock else [0] * SLICES
        data = align(older, newer, self.rotator_offset)
        self.payload.append(PayloadWord(cycle + LATENCY, int(lock), int(sof), row, mfas, data))

    def count_aligner(self, name):
        self.aligner_counters[name] = min(self.aligner_counters[name] + 1, COUNTER_LIMIT)

    def rehunt(self, cycle=0):
        if self.state in (SYNC, OOF):
            self.loss_of_frame(cycle)
        self.state = HUNT

    def loss_of_frame(self, cycle):
        self.count_aligner("lof")
        self.interrupts |= 1 << 1
        self.parity_started = False
        for slice_number in range(SLICES):
            self.monitors[slice_number].clear()
            self.history.clear(slice_number)
            self.mismatches[slice_number] = 0
            self.relearn[slice_number] = False
        self.unlocked_fields()
        self.emit_report(cycle + LATENCY)
        self.collect_events()

    def unlocked_fields(self):
        """Every BDI 1 and every BEI 0; the DM bits keep their values."""
        fields = self.report_fields
        fields.sm_bdi = [1] * SLICES
        fields.pm_bdi = [1] * SLICES
        fields.sm_bei = [0] * SLICES
        fields.pm_bei = [0] * SLICES
        fields.tcm_bei = [[0] * SLICES for _ in range(self.tcm_levels)]
        fields.tcm_bdi = [[1] * SLICES for _ in range(self.tcm_levels)]

    # tracker and monitors

    def track(self, aligned, position, lock_event, cycle):
        if position == 0:
            self.frame_start(aligned, lock_event)

        value = int.from_bytes(aligned, "little")
        if position % WORDS_PER_ROW == 0:
            value &= OVERHEAD_WORD_MASK
        if self.parity_started:
            self.parity_word ^= value

        if position % WORDS_PER_ROW == 0:
            row = position // WORDS_PER_ROW
            for slice_number in range(SLICES):
                lane = aligned[LANE_BYTES * slice_number:LANE_BYTES * (slice_number + 1)]
                self.monitors[slice_number].overhead(row, lane)
                self.history.overhead(slice_number, row, self.expected[slice_number], lane)
            if row == 2:
                self.strobe(cycle)

        if position == WORDS_PER_FRAME - 1:
            if self.parity_started:
                lanes = self.parity_word.to_bytes(WORD_BYTES, "little")
                for slice_number in range(SLICES):
                    parity = xor_reduce(lanes[LANE_BYTES * slice_number:LANE_BYTES * (slice_number + 1)])
                    self.monitors[slice_number].push_parity(parity)
            for slice_number in range(SLICES):
                self.history.frame_end(slice_number, self.expected[slice_number])
            self.frame_log.append({"defects": self.defects(), "state": self.state,
                                   "expected": list(self.expected), "relearn": list(self.relearn)})
        self.collect_events()

    def frame_start(self, aligned, lock_event):
        received = [aligned[LANE_BYTES * s + 6] for s in range(SLICES)]
        for slice_number in range(SLICES):
            monitor = self.monitors[slice_number]
            if lock_event:
                self.expected[slice_number] = received[slice_number]
                self.mismatches[slice_number] = 0
                self.relearn[slice_number] = False
            else:
                self.expected[slice_number] = (self.expected[slice_number] + 1) % 256
                if received[slice_number] == self.expected[slice_number]:
                    self.mismatches[slice_number] = 0
                    self.relearn[slice_number] = False
                else:
                    monitor.count("mfas_err")
                    self.mismatches[slice_number] += 1
                    if self.mismatches[slice_number] == 5:
                        self.mismatches[slice_number] = 0
                        if not self.relearn[slice_number]:
                            self.interrupts |= 1 << (20 + slice_number)
                        self.relearn[slice_number] = True
                        self.expected[slice_number] = received[slice_number]
                        monitor.clear()
                        self.history.clear(slice_number)
            monitor.reset_frame_results()
            self.history.frame_start(slice_number, self.expected[slice_number])
        self.parity_word = 0
        self.parity_started = True

    def strobe(self, cycle):
        fields = self.report_fields
        for slice_number in range(SLICES):
            result = self.monitors[slice_number].report(self.relearn[slice_number])
            for name in ("sm_bei", "sm_bdi", "pm_bei", "pm_bdi", "dmp"):
                getattr(fields, name)[slice_number] = result[name]
            fields.sm_bdi[slice_number] |= self.force_bdi
            fields.pm_bdi[slice_number] |= self.force_bdi
            for level in range(self.tcm_levels):
                fields.tcm_bei[level][slice_number] = result["tcm_bei"][level]
                fields.tcm_bdi[level][slice_number] = result["tcm_bdi"][level] | self.force_bdi
                fields.dmt[level][slice_number] = result["dmt"][level]
        self.emit_report(cycle + LATENCY + 2)

    def emit_report(self, cycle):
        fields = self.report_fields
        self.reports.append(Report(
            cycle, list(fields.sm_bei), list(fields.sm_bdi), list(fields.pm_bei),
            list(fields.pm_bdi), list(fields.dmp), [list(x) for x in fields.tcm_bei],
            [list(x) for x in fields.tcm_bdi], [list(x) for x in fields.dmt]))

    def collect_events(self):
        for slice_number in range(SLICES):
            monitor = self.monitors[slice_number]
            if monitor.defect_changed:
                self.interrupts |= 1 << (16 + slice_number)
                monitor.defect_changed = False
            if monitor.dm_finished:
                self.interrupts |= 1 << (12 + slice_number)
                monitor.dm_finished = False
            if self.history.change_event[slice_number]:
                self.interrupts |= 1 << (4 + slice_number)
                self.history.change_event[slice_number] = False
            if self.history.accepted_event[slice_number]:
                self.interrupts |= 1 << (8 + slice_number)
                self.history.accepted_event[slice_number] = False

    # register interface

    def counter_snapshot(self):
        self.aligner_snapshot = dict(self.aligner_counters)
        for name in self.aligner_counters:
            self.aligner_counters[name] = 0
        for monitor in self.monitors:
            monitor.snap()

    def control(self, value, strobe=0xF, cycle=0):
        """A write of CONTROL: rehunt at bit 0, force_bdi at bit 1, both under strobe 0."""
        if not strobe & 1:
            return
        self.force_bdi = value >> 1 & 1
        if value & 1:
            self.rehunt(cycle)

    def control_register(self):
        """CONTROL as read, with rehunt always 0."""
        return self.force_bdi << 1

    def dm_control(self, originate_path=0, originate_tcm=(0, 0), start_path=0, start_tcm=(0, 0)):
        """A write of DM_CONTROL with these fields."""
        for slice_number, monitor in enumerate(self.monitors):
            measurements = [(monitor.dm_path, originate_path, start_path)]
            for level in range(self.tcm_levels):
                measurements.append((monitor.dm_tcm[level], originate_tcm[level], start_tcm[level]))
            for measurement, originate, start in measurements:
                measurement.configure(bool(originate >> slice_number & 1), bool(start >> slice_number & 1))

    def clear_interrupts(self, mask):
        self.interrupts &= ~mask

    def clear_change_map(self, register, mask):
        """W1C write of CHANGE_MAP register (0..7)."""
        self.history.change_map[2 * register] &= ~mask & 0xFFFF
        self.history.change_map[2 * register + 1] &= ~(mask >> 16) & 0xFFFF

    def history_data(self, macro, mfas):
        """Word captured by a HIST_ADDR write, None where the macro was never written."""
        return self.history.read(macro, mfas)

    def status(self):
        lock = self.state in (SYNC, OOF)
        primed = sum(1 << s for s in range(SLICES) if self.history.primed[s])
        relearn = sum(1 << s for s in range(SLICES) if self.relearn[s])
        return self.state | (lock << 2) | (self.offset << 3) | (primed << 12) | (relearn << 17)

    def defects(self):
        return sum(self.monitors[s].defects() << (8 * s) for s in range(SLICES))

    def registers(self):
        """Address and read value of every readable register that holds a result."""
        values = {
            0x000: ID_VALUE | (self.tcm_levels << 8),
            0x008: self.status(),
            0x00C: self.interrupts,
            0x024: 0,
            0x040: self.aligner_snapshot["fas_err"],
            0x044: self.aligner_snapshot["oof"],
            0x048: self.aligner_snapshot["lof"],
        }
        for number in range(8):
            values[0x080 + 4 * number] = self.history.change_map[2 * number] | (
                self.history.change_map[2 * number + 1] << 16)
        values[0x0A0] = self.history.tti_status()
        values[0x0A4] = self.defects()
        for slice_number, monitor in enumerate(self.monitors):
            for offset, value in monitor.counter_registers().items():
                values[0x100 + 0x80 * slice_number + offset] = value
        return dict(sorted(values.items()))
