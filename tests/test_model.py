"""Checks of the reference model and of the committed case files."""

import filecmp
import os
import sys

import pytest

# the model package lives at the repository root, which pytest does not put on the path
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import make_cases
from model.dfr import SYNC, Deframer, OverheadHistory
from model.otuc4 import (
    BIP_POSITION, FAS, FRAME_BYTES, LEVELS, SLICES, WORD_BYTES, WORDS_PER_FRAME, WORDS_PER_ROW,
    Traffic, byte_index, default_tti, overhead_index, present, random_gaps, slice_parities, words_of,
)

CASES = os.path.join(ROOT, "tests", "cases")


def run(traffic, offset=5, gap_chance=0.02, actions=None):
    words = words_of(traffic.stream(offset))
    cycles = present(words, random_gaps(len(words), seed=offset, chance=gap_chance))
    model = Deframer(tcm_levels=1).run(cycles, actions)
    model.counter_snapshot()
    return cycles, model


def aligned_number(frame, word, offset):
    """Valid-word number whose aligned word is word of frame (first FAS in word 0)."""
    return frame * WORDS_PER_FRAME + word + (1 if offset else 0)


def counter(model, slice_number, offset):
    return model.registers()[0x100 + 0x80 * slice_number + offset]


SM_BIP, SM_BEI, SM_BIAE, SM_IAE, PM_BIP, PM_BEI, MFAS_ERR = range(0, 0x1C, 4)
TCM_BIP, TCM_BEI, TCM_BIAE, TCM_IAE = range(0x20, 0x30, 4)


def test_frame_geometry():
    frame = Traffic(1, first_mfas=17).build()[0]
    assert len(frame) == FRAME_BYTES == WORDS_PER_FRAME * WORD_BYTES == 4 * 3824 * SLICES

    # the overhead word of each row holds columns 1..16 of every slice
    for slice_number in range(SLICES):
        assert frame[16 * slice_number:16 * slice_number + 6] == FAS
        assert frame[16 * slice_number + 6] == 17
        for row in range(4):
            assert byte_index(row, slice_number, 1) == row * WORDS_PER_ROW * WORD_BYTES + 16 * slice_number
            assert byte_index(row, slice_number, 1) == overhead_index(row, slice_number, 0)

    # column 17 of slice 2 row 1 is lane byte 32 of the row's second word, column 3824 is the last lane byte
    assert byte_index(1, 2, 17) == (WORDS_PER_ROW + 1) * WORD_BYTES + 32
    assert byte_index(3, 3, 3824) == FRAME_BYTES - 1
    positions = {byte_index(r, s, c) for r in range(4) for s in range(SLICES) for c in range(1, 3825)}
    assert len(positions) == FRAME_BYTES

    # trail trace byte MFAS mod 64 in every frame, a new trace from its first frame on
    traffic = Traffic(3, first_mfas=63)
    traffic.tti(2, 1, "pm", b"TRACE")
    frames = traffic.build()
    assert frames[1][overhead_index(0, 1, 7)] == default_tti(1, "sm")[0]
    assert frames[1][overhead_index(2, 1, 9)] == default_tti(1, "pm")[0]
    assert frames[2][overhead_index(2, 1, 9)] == ord("R")
    assert frames[2][overhead_index(2, 0, 9)] == default_tti(0, "pm")[1]


def test_bip_placement():
    traffic = Traffic(5, seed=3)
    frames = traffic.build()
    for number in range(2, 5):
        parities = slice_parities(frames[number - 2])
        for slice_number in range(SLICES):
            for level in LEVELS:
                row, lane_byte = BIP_POSITION[level]
                assert frames[number][overhead_index(row, slice_number, lane_byte)] == parities[slice_number]

    # column 15 counts in the BIP-8 area, column 14 does not
    base = slice_parities(frames[0])
    frame = bytearray(frames[0])
    frame[byte_index(2, 1, 15)] ^= 0x81
    assert slice_parities(frame) == [base[0], base[1] ^ 0x81, base[2], base[3]]
    frame = bytearray(frames[0])
    frame[byte_index(2, 1, 14)] ^= 0x81
    assert slice_parities(frame) == base


def test_clean_stream_has_no_violations():
    _, model = run(Traffic(8, seed=5), offset=29)
    registers = model.registers()
    assert model.state == SYNC and model.offset == 29
    assert registers[0x040] == registers[0x044] == registers[0x048] == 0
    assert all(value == 0 for address, value in registers.items() if address >= 0x100)
    assert len(model.reports) == 8
    assert model.reports[0].sm_bdi == model.reports[0].pm_bdi == [1] * SLICES
    for report in model.reports[1:]:
        assert report.sm_bei == report.pm_bei == report.tcm_bei[0] == [0] * SLICES
        assert report.sm_bdi == report.pm_bdi == report.tcm_bdi[0] == [0] * SLICES


def test_offset_round_trip():
    for offset in (0, 1, 16, 37, 63):
        traffic = Traffic(4, seed=offset + 1, first_mfas=254)
        frames = traffic.build()
        cycles, model = run(traffic, offset, gap_chance=0.05)
        valid_cycles = [cycle for cycle, (valid, _) in enumerate(cycles) if valid]
        assert len(model.payload) == len(valid_cycles)
        assert [word.cycle for word in model.payload] == [cycle + 6 for cycle in valid_cycles]
        assert model.offset == offset

        # a FAS in the first word after reset is not searched, because the window is not full
        first = 2 if offset == 0 else 1
        locked = [word for word in model.payload if word.lock]
        assert len(locked) == (4 - first) * WORDS_PER_FRAME
        assert model.payload.index(locked[0]) == aligned_number(first, 0, offset)
        for number, word in enumerate(locked):
            frame, position = divmod(number + first * WORDS_PER_FRAME, WORDS_PER_FRAME)
            assert word.data == frames[frame][position * WORD_BYTES:(position + 1) * WORD_BYTES]
            assert word.sof == (position == 0)
            assert word.row == position // WORDS_PER_ROW
            assert word.mfas == [(254 + frame) % 256] * SLICES
        unlocked = model.payload[:aligned_number(first, 0, offset)]
        assert all(word.lock == word.sof == word.row == 0 and word.mfas == [0] * 4 for word in unlocked)


def test_rotator_takes_a_found_offset_three_cycles_late():
    offset = 37
    traffic = Traffic(2, seed=4)
    words = words_of(traffic.stream(offset))

    # one idle cycle after the word that finds the FAS, so the lag counts cycles, not words
    cycles = present(words, {2: 1})
    model = Deframer(tcm_levels=1).run(cycles)
    found = model.payload[1]
    assert model.offset == offset
    for number, word in enumerate(model.payload[:5]):
        if word.cycle - found.cycle >= 3:
            expected = words[number - 1][offset:] + words[number][:offset]
        else:
            expected = words[number]
        assert word.data == expected, number
    assert [word.cycle - found.cycle for word in model.payload[1:4]] == [0, 2, 3]


def test_bip_bei_and_iae_counts():
    traffic = Traffic(8, seed=9)
    traffic.bip_error(2, 0, "sm", 4)
    traffic.bip_error(3, 0, "sm", 3)
    traffic.bip_error(3, 0, "pm", 5)
    traffic.bip_error(3, 1, "tcm1", 2)
    traffic.bip_error(4, 1, "tcm1", 6)
    traffic.set(4, 1, tcm1_stat=0b010)
    traffic.bip_error(5, 2, "sm", 7)
    traffic.set(5, 2, sm_iae=1)
    traffic.line_error(4, 3, 2, 700, 0x05)
    traffic.set(2, 3, sm_bei=6, pm_bei=3, tcm1_bei=8)
    traffic.set(3, 3, sm_bei=11, pm_bei=11, tcm1_bei=11)
    traffic.set(4, 3, sm_bei=9, pm_bei=15, tcm1_bei=12)
    _, model = run(traffic)

    assert counter(model, 0, SM_BIP) == 3 and counter(model, 0, PM_BIP) == 5
    assert counter(model, 1, TCM_BIP) == 2 and counter(model, 1, TCM_IAE) == 1
    assert counter(model, 2, SM_BIP) == 0 and counter(model, 2, SM_IAE) == 1
    assert [counter(model, 3, name) for name in (SM_BIP, PM_BIP, TCM_BIP)] == [2, 2, 2]
    assert [counter(model, 3, name) for name in (SM_BEI, PM_BEI, TCM_BEI)] == [6, 3, 8]
    assert [counter(model, 3, name) for name in (SM_BIAE, TCM_BIAE)] == [1, 1]

    # reports[0] follows reset, reports[n] is frame n
    assert model.reports[3].sm_bei == [3, 0, 0, 0] and model.reports[3].pm_bei == [5, 0, 0, 0]
    assert model.reports[4].tcm_bei[0] == [0, 0b1011, 0, 0]
    assert model.reports[5].sm_bei == [0, 0, 0b1011, 0]
    assert model.reports[6].sm_bei == model.reports[6].pm_bei == [0, 0, 0, 2]


def test_defect_persistence():
    traffic = Traffic(14, seed=11)
    traffic.set(range(2, 7), 0, sm_bdi=1)
    traffic.set(range(2, 6), 1, pm_bdi=1)
    traffic.set(range(2, 5), 2, pm_stat=0b110)
    traffic.set(range(2, 5), 3, tcm1_stat=0b000)
    traffic.set(range(2, 7), 3, sm_iae=1)
    _, model = run(traffic)
    defects = [entry["defects"] for entry in model.frame_log]

    # frame_log[n] is frame n + 1, the first locked frame
    assert defects[4] == 0x20_08_00_00
    assert defects[5] == 0x22_08_00_01
    assert defects[6] == 0x02_00_00_01
    assert defects[9] == 0x02_00_00_01
    assert defects[10] == 0
    assert model.reports[4].pm_bdi == [0, 0, 1, 0] and model.reports[4].tcm_bdi[0] == [0, 0, 0, 1]
    assert model.reports[7].pm_bdi == [0, 0, 0, 0]


def test_mfas_resync():
    traffic = Traffic(12, seed=13)
    for frame in range(3, 13):
        traffic.set(frame, 1, mfas=(frame + 100) % 256)
    traffic.bip_error(8, 1, "pm", 2)
    traffic.bip_error(8, 0, "pm", 2)
    traffic.bip_error(9, 1, "pm", 1)
    _, model = run(traffic)

    assert counter(model, 1, MFAS_ERR) == 5
    assert [entry["relearn"][1] for entry in model.frame_log[:9]] == [0, 0, 0, 0, 0, 0, 1, 0, 0]
    assert [report.sm_bdi[1] for report in model.reports[1:10]] == [0, 0, 0, 0, 0, 0, 1, 0, 0]
    assert model.frame_log[6]["expected"][1] == 107
    assert counter(model, 1, PM_BIP) == 1 and counter(model, 0, PM_BIP) == 2
    payload = model.payload[aligned_number(8, 0, 5)]
    assert payload.mfas == [8, 108, 8, 8]


def test_relearn_status_and_interrupt():
    traffic = Traffic(16, seed=23)

    # slice 1 matches again after its re-learn, slice 2 never steps by one
    for frame in range(3, 16):
        traffic.set(frame, 1, mfas=(frame + 100) % 256)
    for frame in range(3, 14):
        traffic.set(frame, 2, mfas=(7 * frame + 50) % 256)

    # STATUS[20:17] and INT_STATUS[23:20] right after each frame's word 0
    seen = {}

    def look(frame, clear=0):
        def action(model):
            model.clear_interrupts(clear)
            seen[frame] = (model.status() >> 17 & 0xF, model.interrupts >> 20 & 0xF)
        return action

    actions = {aligned_number(frame, 1, 5): look(frame) for frame in range(2, 15)}
    actions[aligned_number(9, 1, 5)] = look(9, clear=1 << 22)
    actions[aligned_number(14, 100, 5)] = lambda model: model.rehunt()
    actions[aligned_number(14, 101, 5)] = look("rehunt")
    _, model = run(traffic, actions=actions)

    # entry at the fifth mismatch (frame 7), slice 1 out at the next frame
    assert [seen[frame][0] for frame in range(2, 14)] == [0] * 5 + [0b0110] + [0b0100] * 6
    assert [seen[frame][1] for frame in range(2, 9)] == [0] * 5 + [0b0110] * 2

    # slice 2 re-learns again at frame 12 without a second set, and misses in frames 3 to 14
    assert [seen[frame][1] for frame in range(9, 15)] == [0b0010] * 6
    assert counter(model, 2, MFAS_ERR) == 12
    assert model.frame_log[11]["expected"][2] == (7 * 12 + 50) % 256

    # loss of lock clears the state but not the interrupt bits
    assert seen["rehunt"] == (0, 0b0010)
    assert model.registers()[0x000] == 0x0DF4_0103


def test_fas_errors_loss_of_frame_and_relock():
    traffic = Traffic(12, seed=15)
    traffic.fas_error(2, 3)
    for frame in range(4, 9):
        traffic.fas_error(frame, frame % 4, lane_byte=frame % 6)
    _, model = run(traffic, offset=44)
    registers = model.registers()
    assert registers[0x040] == 6 and registers[0x044] == 2 and registers[0x048] == 1
    assert model.state == SYNC and registers[0x00C] & 0b111 == 0b111

    # lost at frame 8, found again at frame 9, locked at frame 10
    lock = [word.lock for word in model.payload]
    assert lock[aligned_number(8, 0, 44) - 1] == 1
    assert not any(lock[aligned_number(8, 0, 44):aligned_number(10, 0, 44)])
    assert all(lock[aligned_number(10, 0, 44):])
    lost = model.reports[8]
    assert lost.sm_bdi == lost.pm_bdi == lost.tcm_bdi[0] == [1] * SLICES
    assert lost.sm_bei == lost.pm_bei == lost.tcm_bei[0] == [0] * SLICES
    assert len(model.reports) == 1 + 7 + 1 + 2


def test_rehunt():
    traffic = Traffic(9, seed=21)
    _, model = run(traffic, actions={aligned_number(4, 100, 5): lambda model: model.rehunt()})
    registers = model.registers()
    assert registers[0x040] == 0 and registers[0x048] == 1 and model.state == SYNC
    lock = [word.lock for word in model.payload]
    assert not any(lock[aligned_number(4, 100, 5):aligned_number(6, 0, 5)])
    assert all(lock[aligned_number(6, 0, 5):])
    assert model.reports[4].sm_bdi == [1] * SLICES and len(model.reports) == 1 + 3 + 1 + 3


def test_force_bdi_register():
    model = Deframer()
    assert model.control_register() == 0

    # bit 1 reads back, bit 0 reads 0, and only strobe 0 writes
    model.control(0b10)
    assert model.control_register() == 0b10
    model.control(0b00, strobe=0b1110)
    assert model.control_register() == 0b10
    model.control(0xFFFF_FFFD, strobe=0b0001)
    assert model.control_register() == 0
    model.control(0b10, strobe=0b0001)
    assert model.control_register() == 0b10

    # the core reset clears it
    assert Deframer().control_register() == 0


def bdi_traffic():
    traffic = Traffic(10, seed=29)
    traffic.bip_error(2, 0, "sm", 3)
    traffic.bip_error(4, 1, "pm", 2)
    traffic.bip_error(5, 3, "tcm1", 1)
    traffic.set(range(2, 8), 2, sm_bdi=1)
    traffic.set(range(3, 7), 3, pm_stat=0b111)
    traffic.set(7, 1, sm_bei=6)
    traffic.dm_echo(3, 0, "dmp")
    return traffic


def test_force_bdi_in_results():
    _, plain = run(bdi_traffic())
    forced_cycles, forced = run(bdi_traffic(), actions={
        aligned_number(3, 100, 5): lambda model: model.control(0b10),
        aligned_number(7, 100, 5): lambda model: model.control(0b00),
    })

    # frames 3 to 6 carry every BDI = 1, the rest of each report is as without the bit
    assert len(forced.reports) == len(plain.reports) == 1 + 9
    for number, (report, plain_report) in enumerate(zip(forced.reports, plain.reports)):
        if 3 <= number <= 6:
            assert report.sm_bdi == report.pm_bdi == report.tcm_bdi[0] == [1] * SLICES
            assert plain_report.sm_bdi != [1] * SLICES
            for name in ("cycle", "sm_bei", "pm_bei", "dmp", "tcm_bei", "dmt"):
                assert getattr(report, name) == getattr(plain_report, name), name
        else:
            assert report == plain_report

    # received defects, counters, interrupts and payload are untouched
    assert forced.registers() == plain.registers()
    assert forced.frame_log == plain.frame_log
    assert forced.payload == plain.payload
    assert forced.control_register() == 0


def test_force_bdi_with_rehunt():
    _, model = run(Traffic(9, seed=21), actions={aligned_number(4, 100, 5): lambda model: model.control(0b11)})

    # one write both rehunts and forces, and the forced bit outlives the loss of frame
    assert model.registers()[0x048] == 1 and model.control_register() == 0b10
    lost = model.reports[4]
    assert lost.sm_bdi == lost.pm_bdi == lost.tcm_bdi[0] == [1] * SLICES
    assert lost.sm_bei == lost.pm_bei == lost.tcm_bei[0] == [0] * SLICES
    assert len(model.reports) == 1 + 3 + 1 + 3
    for report in model.reports[5:]:
        assert report.sm_bdi == report.pm_bdi == report.tcm_bdi[0] == [1] * SLICES


def test_relock_at_new_offset_resets_parity():
    traffic = Traffic(16, seed=17)
    stream = traffic.stream(20)
    cut = 20 + 3 * FRAME_BYTES + 5000
    slipped = stream[:cut] + stream[cut + 11:]
    words = words_of(slipped + bytes(-len(slipped) % WORD_BYTES))
    model = Deframer().run(present(words, random_gaps(len(words), seed=2)))
    assert model.offset == 9 and model.state == SYNC
    lost = [n for n, report in enumerate(model.reports) if report.sm_bdi == [1] * SLICES][1]
    for report in model.reports[lost:]:
        assert report.sm_bei == report.pm_bei == report.tcm_bei[0] == [0] * SLICES
    assert len(model.reports) - lost >= 4


def test_delay_measurement_loopback():
    for delay in (1, 3):
        traffic = Traffic(10, seed=19)
        traffic.loopback(3, delay, 0, "dmp")
        traffic.loopback(3, delay + 1, 2, "dmt1")

        # slice 1 starts in return mode, which is dropped
        def start(model):
            model.dm_control(originate_path=0b0001, originate_tcm=(0b0100, 0),
                             start_path=0b0011, start_tcm=(0b0100, 0))

        _, model = run(traffic, actions={aligned_number(3, 10, 5): start})
        registers = model.registers()
        assert registers[0x160] == (1 << 31) | delay
        assert registers[0x264] == (1 << 31) | (delay + 1)
        assert registers[0x1E0] == 0 and registers[0x00C] >> 12 & 0xF == 0b0101
        assert [report.dmp[0] for report in model.reports] == [0, 0, 0] + [1] * 7
        assert [report.dmp[1] for report in model.reports] == [0] * 10


def test_delay_measurement_restart():
    # toggles at the strobes of frames 3 and 4 and a loop of 4 frames, so both echoes arrive
    # after the restart and only the second one ends it
    traffic = Traffic(10, seed=19)
    traffic.loopback(3, 4, 0, "dmp")
    traffic.loopback(4, 4, 0, "dmp")

    def start(model):
        model.dm_control(originate_path=0b0001, start_path=0b0001)

    _, model = run(traffic, actions={aligned_number(3, 10, 5): start, aligned_number(4, 200, 5): start})
    assert [report.dmp[0] for report in model.reports] == [0, 0, 0, 1] + [0] * 6
    assert model.registers()[0x160] == (1 << 31) | 4
    assert model.registers()[0x00C] >> 12 & 0xF == 0b0001


def test_delay_measurement_against_constant_bit():
    # the far end sends 1 in every frame, so our toggle to 1 is never echoed
    traffic = Traffic(10, seed=19)
    traffic.dm_echo(0, 0, "dmp")

    def start(model):
        model.dm_control(originate_path=0b0001, start_path=0b0001)

    _, model = run(traffic, actions={aligned_number(3, 10, 5): start})
    assert [report.dmp[0] for report in model.reports][3:] == [1] * 7
    assert model.registers()[0x160] == 0
    assert model.registers()[0x00C] >> 12 & 0xF == 0


def test_rehunt_after_last_row2_word():
    # frame 4's row 2 word is the last one taken before the rehunt, so locked frames 1 to 4
    # count their TCM BEI, its third STAT 000 sets dLTC, and the clear is a second change
    traffic = Traffic(6, seed=23)
    traffic.set(range(2, 6), 1, tcm1_stat=0b000)
    traffic.set(range(0, 6), 1, tcm1_bei=2)
    rehunt = aligned_number(4, 2 * WORDS_PER_ROW + 1, 5)
    _, model = run(traffic, gap_chance=0, actions={rehunt: lambda model: model.rehunt()})
    assert counter(model, 1, TCM_BEI) == 2 * 4
    assert model.registers()[0x00C] >> 16 & 0xF == 0b0010
    assert model.defects() >> 8 & 0xFF == 0


def tti_frame(history, slice_number, mfas, trace):
    history.frame_start(slice_number, mfas)
    for row in range(4):
        lane = bytearray(16)
        lane[6] = mfas
        if row == 0:
            lane[7] = trace[mfas % 64]
        history.overhead(slice_number, row, mfas, lane)
    history.frame_end(slice_number, mfas)


def test_tti_acceptance():
    history = OverheadHistory(1)
    old = bytes(range(64))
    new = bytes(range(1, 65))
    accepted_at = []
    mfas = 200
    for frame in range(56 + 256 * 7):
        multiframe = (frame - 56) // 256
        trace = new if multiframe >= 3 else old
        if multiframe == 6 and mfas == 5:
            trace = bytes(64)
        tti_frame(history, 0, mfas, trace)
        accepted_at.append(history.accepted(0, "sm"))
        mfas = (mfas + 1) % 256

    # priming multiframe 0, accepted at the end of multiframe 2
    assert history.primed[0]
    end = [56 + 256 * m + 255 for m in range(7)]
    assert not any(accepted_at[:end[2]]) and accepted_at[end[2]]
    assert not accepted_at[end[3]] and not accepted_at[end[4]] and accepted_at[end[5]]
    assert not accepted_at[end[6]]
    assert history.change_map[0] == 1 << 7 and history.change_map[1:] == [0] * 15


def test_errors_case_counts():
    _, model = make_cases.errors_case()
    registers = model.registers()
    expected = {
        0x008: 2 | 1 << 2 | 37 << 3, 0x040: 1, 0x044: 1, 0x048: 0, 0x0A4: 0x15_20_08_00,
        0x100: 6, 0x104: 5, 0x110: 8, 0x120: 2, 0x128: 1, 0x130: 1,
        0x180: 1, 0x18C: 1, 0x190: 4, 0x1A4: 2, 0x1B0: 7,
        0x200: 3, 0x208: 1, 0x210: 4, 0x220: 8, 0x22C: 1, 0x230: 3,
        0x280: 8, 0x284: 8, 0x294: 7, 0x298: 1,
    }
    for address, value in registers.items():
        if 0x100 <= address < 0x300 and address & 0x7F < 0x60:
            assert value == expected.get(address, 0), hex(address)
    for address, value in expected.items():
        assert registers[address] == value, hex(address)


def absent_bits(address, tcm_levels):
    """Bits of a register that belong to TCM levels the design does not have."""
    mask = 0
    for level in range(tcm_levels, 2):
        offset = address & 0x7F
        if 0x100 <= address < 0x300 and (0x20 + 0x10 * level <= offset < 0x30 + 0x10 * level
                                         or offset == 0x64 + 4 * level):
            mask = 0xFFFF_FFFF
        elif address == 0x0A0:
            mask |= 0x0101_0101 << (2 + level)
        elif address == 0x0A4:
            mask |= 0x0303_0303 << (4 + 2 * level)
    return mask


@pytest.mark.parametrize("tcm_levels", [0, 1])
def test_errors_case_at_fewer_levels(tcm_levels, tmp_path):
    full_cycles, full = make_cases.errors_case(2)
    cycles, model = make_cases.errors_case(tcm_levels)
    assert cycles == full_cycles
    assert model.payload == full.payload

    # section, path and the present TCM levels report as at two levels
    assert len(model.reports) == len(full.reports) == 13
    for report, full_report in zip(model.reports, full.reports):
        for name in ("cycle", "sm_bei", "sm_bdi", "pm_bei", "pm_bdi", "dmp"):
            assert getattr(report, name) == getattr(full_report, name), name
        for name in ("tcm_bei", "tcm_bdi", "dmt"):
            assert getattr(report, name) == getattr(full_report, name)[:tcm_levels], name

    # registers of absent levels read 0, the rest as at two levels
    registers = model.registers()
    full_registers = full.registers()
    assert registers.keys() == full_registers.keys()
    assert registers[0x000] == 0x0DF4_0003 | tcm_levels << 8
    for address, value in registers.items():
        if address not in (0x000, 0x00C):
            assert value == full_registers[address] & ~absent_bits(address, tcm_levels), hex(address)

    # slice 2's defects in this case are all TCM level 0, so no defect change without it
    assert registers[0x00C] == (0xB_0005 if tcm_levels == 0 else 0xF_0005)

    # the report line loses 24 bits a level
    make_cases.write_case(tmp_path, cycles, model)
    with open(tmp_path / "bwd.hex") as handle:
        lines = handle.read().split("\n")
    assert len(lines) == 1 + 13 + 2
    assert all(len(line) == 11 + 6 * tcm_levels for line in lines[1:-1])
    assert lines[-2] == "F" * (11 + 6 * tcm_levels)


def test_case_files_are_current(tmp_path):
    make_cases.main([str(tmp_path)])
    names = ["rx.hex", "pl.hex", "bwd.hex", "regs.hex"]
    match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, "errors"), tmp_path / "errors",
                                               names, shallow=False)
    assert match == names, (mismatch, errors)


def read_hex(name):
    with open(os.path.join(CASES, "errors", name)) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// generated by model/make_cases.py")
    assert lines[-1] == "" and set(lines[-2]) == {"F"}
    return lines[1:-2]


def test_case_file_format():
    rx = read_hex("rx.hex")
    first = next(line for line in rx if line[0] == "1")
    data = int(first[1:], 16)

    # FAS of slices 0 and 1 start at bytes 37 and 53 of the first word, MFAS 250
    assert [(data >> (8 * byte)) & 0xFF for byte in (37, 42, 43, 53, 58, 59)] == [0xF6, 0x28, 0xFA] * 2

    payload = read_hex("pl.hex")
    assert len(payload) == sum(line[0] == "1" for line in rx)
    start = next(line for line in payload if int(line[0], 16) & 0b0100)
    assert start[0] == "c" and start[1:9] == "fbfbfbfb"
    data = int(start[9:], 16).to_bytes(WORD_BYTES, "little")
    assert data[0:6] == FAS and data[6] == 251 and data[48:54] == FAS

    # frame 3: section BEI 3 on slice 0 and 1 on slice 1, path BEI 1 and 4
    reports = read_hex("bwd.hex")
    assert reports[0] == "0000f0000f000000000ff00"
    report = int(reports[3], 16)
    assert report >> 76 == 0x0013 and (report >> 56) & 0xFFFF == 0x0041

    registers = {int(line[:3], 16): int(line[3:], 16) for line in read_hex("regs.hex")}
    assert registers[0x000] == 0x0DF4_0203 and registers[0x008] & 0x1F8 == 37 << 3
