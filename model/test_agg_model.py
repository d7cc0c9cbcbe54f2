# ==================================================================
# test_agg_model.py : unit tests of the reference model
# ==================================================================

import pathlib
import subprocess
import sys

import numpy as np

import agg_model as m


def add_bf16(*values):
    total = np.array([m.FP32_NEGATIVE_ZERO], dtype=np.uint32)
    for value in values:
        total = m.fp32_add(total, m.bf16_to_fp32([value]))
    return int(total[0])


def round_fp32(value):
    return m.fp32_to_bf16([value])[0]


def uniform_row(value):
    return [value] * m.ELEMENTS


# ------------------------------------------------------------------
# Hash
# ------------------------------------------------------------------

def test_hash_examples():
    assert m.slot_of(0) == 0
    assert m.slot_of(0x7F) == 0x7F
    assert m.slot_of(0x80) == 1
    assert m.slot_of(0xFFFFFFFF) == 0x0F
    assert m.slot_of(0x10000000) == 1
    assert m.slot_of(0x00204081) == 0


def test_key_for_slot():
    for slot in range(m.SLOTS):
        for upper in (0, 1, 0x1234567, 0x1FFFFFF):
            assert m.slot_of(m.key_for_slot(slot, upper)) == slot


# ------------------------------------------------------------------
# Addition
# ------------------------------------------------------------------

def test_add_ordinary():
    assert add_bf16(0x3F80, 0x3F80) == 0x40000000
    assert add_bf16(0x3F80, 0xBF80) == 0x00000000
    assert add_bf16(0x4040, 0xBF80) == 0x40000000


def test_first_push_is_exact():
    for value in (0x0000, 0x8000, 0x0001, 0x8001, 0x7F80, 0xFF80, 0x3F80, 0x7F7F):
        assert add_bf16(value) == value << 16


def test_signed_zero():
    assert add_bf16(0x8000, 0x8000) == 0x80000000
    assert add_bf16(0x0000, 0x8000) == 0x00000000
    assert add_bf16(0x8000, 0x0000) == 0x00000000


def test_fp32_rounding_in_sum():
    # 1 + 2^-24 is a tie in binary32 and stays 1.0
    assert add_bf16(0x3F80, 0x3380) == 0x3F800000
    assert add_bf16(0x3F80, 0x3380, 0x3380) == 0x3F800000
    # 1 + 2^-23 is exact
    assert add_bf16(0x3F80, 0x3400) == 0x3F800001


def test_subnormals_kept():
    assert add_bf16(0x0001) == 0x00010000
    assert add_bf16(0x0001, 0x0001) == 0x00020000
    assert add_bf16(0x0080, 0x8001) == 0x007F0000
    assert add_bf16(0x0001, 0x8001) == 0x00000000


def test_nan_rules():
    assert add_bf16(0x7F81) == m.FP32_QUIET_NAN
    assert add_bf16(0xFFC1) == m.FP32_QUIET_NAN
    assert add_bf16(0x3F80, 0x7FA0) == m.FP32_QUIET_NAN
    assert add_bf16(0x7F80, 0xFF80) == m.FP32_QUIET_NAN
    assert add_bf16(0x7F80, 0x7F80) == 0x7F800000
    assert add_bf16(0xFF80, 0x3F80) == 0xFF800000


def test_overflow_to_infinity():
    assert add_bf16(0x7F7F, 0x7F7F) == 0x7F800000
    assert add_bf16(0xFF7F, 0xFF7F) == 0xFF800000


# ------------------------------------------------------------------
# Rounding to BF16
# ------------------------------------------------------------------

def test_round_nearest_even():
    assert round_fp32(0x3F808000) == 0x3F80
    assert round_fp32(0x3F818000) == 0x3F82
    assert round_fp32(0x3F808001) == 0x3F81
    assert round_fp32(0x3F807FFF) == 0x3F80
    assert round_fp32(0xBF818000) == 0xBF82


def test_round_specials():
    assert round_fp32(0x7FC00000) == 0x7FC0
    assert round_fp32(0x7F800001) == 0x7FC0
    assert round_fp32(0xFFFFFFFF) == 0x7FC0
    assert round_fp32(0x7F800000) == 0x7F80
    assert round_fp32(0x80000000) == 0x8000
    assert round_fp32(0x00018000) == 0x0002
    assert round_fp32(0x00008000) == 0x0000
    assert round_fp32(0x7F7F8000) == 0x7F80
    assert round_fp32(0x7F7F7FFF) == 0x7F7F


def test_round_reached_by_sum():
    assert round_fp32(add_bf16(0x3F80, 0x3B80)) == 0x3F80
    assert round_fp32(add_bf16(0x3F81, 0x3B80)) == 0x3F82
    assert round_fp32(add_bf16(0x7F7F, 0x7B80)) == 0x7F80


# ------------------------------------------------------------------
# Slots, completion and multicast
# ------------------------------------------------------------------

def run(block, *packets):
    events = []
    for packet in packets:
        events.extend(packet)
    return block.run(events)


def test_worker_count_clamp():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_WORKER_COUNT, 0))
    assert block.worker_count == 1
    run(block, m.config_packet(m.REG_WORKER_COUNT, 65))
    assert block.worker_count == 64
    run(block, m.config_packet(m.REG_WORKER_COUNT, 0x7F))
    assert block.worker_count == 64
    run(block, m.config_packet(m.REG_WORKER_COUNT, 0x101))
    assert block.worker_count == 1


def test_round_completes_and_multicasts():
    block = m.Aggregator()
    key = 0x00012345
    out = run(block,
              m.config_packet(m.REG_BITMAP, (1 << 40) | (1 << 3) | 1, group=7),
              m.config_packet(m.REG_WORKER_COUNT, 2),
              m.push_packet(key, 5, 7, uniform_row(0x3F80)),
              m.push_packet(key, 9, 99, uniform_row(0x4000)))
    assert [packet.tdest for packet in out] == [0, 3, 40]
    for packet in out:
        assert packet.tuser == m.TUSER_RESULT
        assert packet.beats[0] == m.egress_header(key, 2, 9, 7, m.slot_of(key))
        assert packet.beats[1:] == m.row_to_beats(uniform_row(0x4040))
    assert block.live_slots() == []


def test_single_worker_completes_every_push():
    block = m.Aggregator()
    out = run(block,
              m.config_packet(m.REG_BITMAP, 2, group=1),
              m.push_packet(1, 0, 1, uniform_row(0x3F80)),
              m.push_packet(1, 0, 1, uniform_row(0x3F80)))
    assert len(out) == 2
    assert out[1].beats[0] == m.egress_header(1, 1, 0, 1, 1)
    assert out[1].beats[1:] == m.row_to_beats(uniform_row(0x3F80))


def test_lowered_worker_count_completes_at_next_push():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_BITMAP, 1), m.config_packet(m.REG_WORKER_COUNT, 8))
    for worker in range(5):
        assert run(block, m.push_packet(3, worker, 0, uniform_row(0x3F80))) == []
    run(block, m.config_packet(m.REG_WORKER_COUNT, 4))
    out = run(block, m.push_packet(3, 5, 0, uniform_row(0x3F80)))
    assert len(out) == 1
    assert (out[0].beats[0] >> 32) & 0x7F == 6
    assert out[0].beats[1:] == m.row_to_beats(uniform_row(0x40C0))


def test_collision_is_bit_exact():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_WORKER_COUNT, 2))
    live = m.key_for_slot(9, 1)
    other = m.key_for_slot(9, 2)
    specials = [0x8000, 0x7F81, 0xFFC1, 0x7F80, 0xFF80, 0x0001, 0x8001, 0x0000] * 8
    run(block, m.push_packet(live, 0, 0, uniform_row(0x3F80)))
    out = run(block, m.push_packet(other, 3, 4, specials))
    assert len(out) == 1
    assert out[0].tuser == m.TUSER_COLLISION and out[0].tdest == m.HOST
    assert out[0].beats[0] == m.egress_header(other, 0, 3, 4, 9)
    assert out[0].beats[1:] == m.row_to_beats(specials)
    assert block.slots[9].count == 1 and block.slots[9].key == live


def test_first_push_specials_after_rounding():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_BITMAP, 1))
    specials = [0x8000, 0x7F81, 0xFFC1, 0x7F80, 0xFF80, 0x0001, 0x8001, 0x0000] * 8
    out = run(block, m.push_packet(5, 0, 0, specials))
    expect = [0x8000, 0x7FC0, 0x7FC0, 0x7F80, 0xFF80, 0x0001, 0x8001, 0x0000] * 8
    assert out[0].beats[1:] == m.row_to_beats(expect)


def test_flush_row():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_BITMAP, 1 << 63, group=2),
        m.config_packet(m.REG_WORKER_COUNT, 3),
        m.push_packet(0x80, 4, 2, uniform_row(0x8000)))
    out = block.run([m.Flush(1)])
    assert len(out) == 1 and out[0].tuser == m.TUSER_FLUSH and out[0].tdest == 63
    assert out[0].beats[0] == m.egress_header(0x80, 1, 0, 2, 1)
    assert out[0].beats[1:] == m.row_to_beats(uniform_row(0x8000))
    assert block.run([m.Flush(1)]) == []
    assert block.flushes == 1


def test_empty_group_counts():
    block = m.Aggregator()
    out = run(block, m.push_packet(1, 0, 0, uniform_row(0x3F80)))
    assert out == [] and block.completed == 1


def test_bitmap_read_at_completing_header():
    block = m.Aggregator()
    out = run(block, m.config_packet(m.REG_BITMAP, 1),
              m.push_packet(1, 0, 0, uniform_row(0x3F80)),
              m.config_packet(m.REG_BITMAP, 6))
    assert [packet.tdest for packet in out] == [0]


# ------------------------------------------------------------------
# Malformed packets and status
# ------------------------------------------------------------------

def status_fields(word):
    return {"pushes": word & 0xFFFFFFFF, "completed": (word >> 32) & 0xFFFF,
            "collisions": (word >> 48) & 0xFFFF, "flushes": (word >> 64) & 0xFFFF,
            "errors": (word >> 80) & 0xFFFF, "workers": (word >> 96) & 0x7F,
            "limit": (word >> 104) & 0xFFFF, "rest": word >> 120}


def test_status_after_reset():
    block = m.Aggregator()
    out = run(block, m.status_packet())
    assert status_fields(out[0].beats[0]) == {
        "pushes": 0, "completed": 0, "collisions": 0, "flushes": 0, "errors": 0,
        "workers": 1, "limit": 1000, "rest": 0}


def test_short_push_is_padded_with_negative_zero():
    block = m.Aggregator()
    run(block, m.config_packet(m.REG_BITMAP, 1))
    out = run(block, m.push_packet(2, 0, 0, uniform_row(0x3F80), data_beats=3))
    assert out[0].beats[1:4] == m.row_to_beats(uniform_row(0x3F80))[:3]
    assert out[0].beats[4:] == [m.row_to_beats(uniform_row(0x8000))[0]] * 5
    out = run(block, m.push_packet(2, 0, 0, [], data_beats=0))
    assert out[0].beats[1:] == m.row_to_beats(uniform_row(0x8000))
    assert block.errors == 2


def test_malformed_cases_count_one_error_each():
    block = m.Aggregator()
    out = run(block,
              m.push_packet(2, 0, 0, uniform_row(0x3F80), data_beats=11),
              m.raw_packet(0x7E, 4),
              m.raw_packet(0x00, 0),
              m.config_packet(m.REG_TIMEOUT_LIMIT, 77, extra_beats=2),
              m.config_packet(0x03, 5),
              m.status_packet(extra_beats=1),
              m.status_packet())
    assert len(out) == 2
    assert out[0].mask == m.MASK_ERRORS
    fields = status_fields(out[1].beats[0])
    assert fields["errors"] == 6 and fields["pushes"] == 1 and fields["completed"] == 1
    assert fields["limit"] == 77


# ------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------

def test_committed_cases_are_current(tmp_path):
    root = pathlib.Path(__file__).resolve().parents[1]
    script = root / "tests" / "cases" / "gen_cases.py"
    subprocess.run([sys.executable, str(script), "--out", str(tmp_path)], check=True, capture_output=True)
    for fresh in sorted(tmp_path.glob("*.hex")):
        committed = root / "tests" / "cases" / fresh.name
        assert committed.exists(), fresh.name
        assert committed.read_text() == fresh.read_text(), fresh.name
