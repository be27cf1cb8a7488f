# ----------------------------------------------------------------------------
# test_model.py
# Checks of the reference model and its tables
# ----------------------------------------------------------------------------

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import tad_model
import tad_tables
from tad_model import Descriptor, NarokTad

SEED_GROUP_RESET = 0x9E3779B9


def find_descriptor(model, group=None, bins=(None, None, None), start=0):
    # Walk simple keys until the hashes give the wanted group and bins
    for index in range(start, start + 200000):
        descriptor = Descriptor(
            src_addr=index * 0x1000193,
            dst_addr=(index % 977) * 0x9E3779B97F4A7C15,
            src_port=index % 65536,
            dst_port=(index * 7) % 65536,
            length=index % 16384,
        )
        found_group, found_bins = tad_model.hash_descriptor(descriptor, model.seeds)
        if group is not None and found_group != group:
            continue
        if all(wanted is None or wanted == found for wanted, found in zip(bins, found_bins)):
            return descriptor
    raise AssertionError("no descriptor found")


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def test_sbox_and_permutation():
    assert tad_model.substitute(0x01234567) == 0xC56B90AD
    assert tad_model.substitute(0x89ABCDEF) == 0x3EF84712

    # Bit i moves to 8i mod 31, bit 31 stays
    assert tad_model.permute(1 << 0) == 1 << 0
    assert tad_model.permute(1 << 1) == 1 << 8
    assert tad_model.permute(1 << 4) == 1 << 1
    assert tad_model.permute(1 << 30) == 1 << 23
    assert tad_model.permute(1 << 31) == 1 << 31


def test_mix_of_zero_by_rounds():
    # S(0) = CCCCCCCC, and P sends bits 4k+2 and 4k+3 to 16..31
    assert tad_model.hash_round(0x00000000) == 0xFFFF0000

    # S gives 2222CCCC, P sends bits 17, 21, 25, 29 to 12..15
    assert tad_model.hash_round(0xFFFF0000) == 0x0F0FF000

    # S gives C2C22CCC
    assert tad_model.hash_round(0x0F0FF000) == 0xA7A75800
    assert tad_model.mix(0) == 0xA7A75800


def test_rotate_and_folds():
    assert tad_model.rotate_left(0x80000001, 7) == 0x000000C0
    assert tad_model.rotate_left(0x12345678, 0) == 0x12345678

    # Group key: d0 ^ rotl(d1,7) ^ rotl(d2,14) ^ rotl(d3,21) ^ rotl(port,28)
    dst_addr = 1 << 96 | 1 << 64 | 1 << 32 | 1
    folded = tad_model.fold_group(0, dst_addr, 0x0001)
    assert folded == 1 | 1 << 7 | 1 << 14 | 1 << 21 | 1 << 28
    assert tad_model.fold_group(SEED_GROUP_RESET, 0, 0x0003) == SEED_GROUP_RESET ^ 0x30000000
    assert tad_model.fold_group(0, 0, 0xFFFF) == 0xF0000FFF

    assert tad_model.fold_src_port(0, 0xABCD) == 0xABCDABCD
    assert tad_model.fold_length(0x27D4EB2F, 1500) == 0x27D4EB2F ^ 41


def test_length_class():
    assert tad_model.length_class(0) == 0
    assert tad_model.length_class(1) == 0
    assert tad_model.length_class(2) == 0b000100
    assert tad_model.length_class(3) == 0b000110
    assert tad_model.length_class(7) == 0b001011

    # 1500 = 101_1101_1100: leading one 10, then bits 9 and 8 are 0 and 1
    assert tad_model.length_class(1500) == 0b101001
    assert tad_model.length_class(0x3FFF) == 0b110111


def test_hash_descriptor_uses_low_bits_of_mix():
    descriptor = Descriptor(src_addr=0, dst_addr=0, src_port=0, dst_port=0, length=0)
    seeds = {address: 0 for address in tad_model.SEED_RESET}
    group, bins = tad_model.hash_descriptor(descriptor, seeds)
    assert group == 0xA7A75800 & 0x3F
    assert bins == (0, 0, 0)

    seeds[tad_model.SEED_SRC_PORT] = 0xFFFF0000
    _, bins = tad_model.hash_descriptor(descriptor, seeds)
    assert bins[1] == tad_model.mix(0xFFFF0000) & 0xF


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def test_table_end_points():
    for segments in tad_tables.SEGMENT_CHOICES:
        increments = tad_tables.increment_table(segments)
        logs = tad_tables.log2_table(segments)
        assert len(increments) == segments
        assert len(logs) == segments

        # D(1) = 2 log2 2 - 0 = 2, and log2 1 = 0
        assert increments[0][0] == 512
        assert logs[0][0] == 0

        # Last increment segment starts at 2^15 (1 + (K-1)/K)
        per_octave = segments // 16
        start = 2**15 * (2 * per_octave - 1) // per_octave
        assert increments[-1][0] == math.floor(tad_tables.real_increment(start) * 256)

        # The last log2 segment ends just below 4096
        base, slope = logs[-1]
        assert base == math.floor(math.log2(1 + (segments - 1) / segments) * 4096)
        assert base + slope <= 4096

        assert tad_tables.increment(0, segments) == 0
        assert tad_tables.increment(1, segments) == 512
        assert tad_tables.increment(65535, segments) == 0
        assert tad_tables.log2_fixed(1, segments) == 0
        assert tad_tables.log2_fixed(65535, segments) < 16 << 12


def test_interpolation_exact_at_segment_starts():
    for segments in tad_tables.SEGMENT_CHOICES:
        increments = tad_tables.increment_table(segments)
        logs = tad_tables.log2_table(segments)
        per_octave = segments // 16

        # Every integer n that starts an increment segment gets its base
        for octave in range(16):
            for step in range(per_octave):
                start = 2**octave * (per_octave + step)
                count = start // per_octave
                if start % per_octave or count >= 65535:
                    continue
                segment = octave * per_octave + step
                assert tad_tables.increment_segment(count, segments) == (segment, 0)
                assert tad_tables.increment(count, segments) == increments[segment][0]
                assert increments[segment][0] == math.floor(tad_tables.real_increment(count) * 256)

        # N at a log2 segment start, in each octave that has one
        for octave in range(tad_tables.leading_one(segments), 16):
            for segment in range(segments):
                count = (segments + segment) << (octave - tad_tables.leading_one(segments))
                assert tad_tables.log2_fixed(count, segments) == (octave << 12) + logs[segment][0]

        # Powers of two are exact
        for octave in range(16):
            assert tad_tables.log2_fixed(2**octave, segments) == octave << 12


def test_interpolation_rounds_half_up():
    # Half a segment in: slope * half + half >> bits
    segments = 64
    base, slope = tad_tables.increment_table(segments)[4 * 10 + 1]
    count = 2**10 + 2**10 // 4 + 2**10 // 8
    assert tad_tables.increment_segment(count, segments) == (41, 2**12)
    assert tad_tables.increment(count, segments) == base + (slope * 2**12 + 2**12) // 2**13
    assert tad_tables.increment(count, segments) == base + (slope + 1) // 2


def test_table_errors_are_small():
    for segments, increment_limit in ((32, 10), (64, 4), (128, 3)):
        errors = tad_tables.table_errors(segments)
        assert -increment_limit < errors["increment_min"] and errors["increment_max"] < 1
        assert -3 < errors["log2_min"] and errors["log2_max"] < 1
        assert errors["largest_sum"] < tad_model.SUM_MAX
        assert errors["largest_mantissa_log"] < 4096


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def test_entropy_of_two_bins_by_hand():
    model = NarokTad(64)
    model.write(tad_model.LANE_ENABLE, 0x7)
    first = find_descriptor(model)
    group, bins = tad_model.hash_descriptor(first, model.seeds)
    second = find_descriptor(model, group=group, bins=(bins[0] ^ 1, None, None))

    # Baseline 1.0 in lane 0, zero in the others
    model.write(tad_model.BASELINE, 0 << 26 | group << 20 | 64 << 10 | 0)

    verdict = model.descriptor(first)
    assert verdict.lanes[0].deviation == -(1 * 64 << 2)
    assert verdict.alarm & 1

    # N = 2 and counts 1, 1: S = 0, N log2 N = 2 x 4096 >> 4 = 512 = N x baseline
    verdict = model.descriptor(second)
    lane = verdict.lanes[0]
    assert (lane.count, lane.sum, lane.log2_count) == (2, 0, 4096)
    assert lane.product_log == 512
    assert lane.product_baseline == 512
    assert lane.deviation == 0
    assert not verdict.alarm & 1


def test_lane_enable_masks_alarm():
    model = NarokTad(64)
    descriptor = find_descriptor(model)
    group, _ = tad_model.hash_descriptor(descriptor, model.seeds)
    for lane in range(3):
        model.write(tad_model.BASELINE, lane << 26 | group << 20 | 100 << 10 | 0)
    model.write(tad_model.LANE_ENABLE, 0x5)
    verdict = model.descriptor(descriptor)
    assert all(result.alarm == (lane != 1) for lane, result in enumerate(verdict.lanes))
    assert verdict.alarm == 0b101


def test_count_and_sum_saturate():
    model = NarokTad(64)
    descriptor = find_descriptor(model)
    group, bins = tad_model.hash_descriptor(descriptor, model.seeds)
    lane = model.lanes[0]

    lane.write_counter(group, bins[0], 65535)
    lane.write_state(group, 100, tad_model.SUM_MAX - 10, 0, 0)
    result = model.descriptor(descriptor).lanes[0]
    assert result.count_old == 65535
    assert result.increment == 0
    assert lane.read_counter(group, bins[0]) == 65535
    assert result.sum == tad_model.SUM_MAX - 10

    lane.write_counter(group, bins[0], 60000)
    result = model.descriptor(descriptor).lanes[0]
    assert result.increment > 10
    assert result.sum == tad_model.SUM_MAX
    assert lane.read_counter(group, bins[0]) == 60001


def test_close_reports_and_clears_group():
    model = NarokTad(64)
    assert model.write(tad_model.WINDOW, 16)
    descriptor = find_descriptor(model)
    group, bins = tad_model.hash_descriptor(descriptor, model.seeds)
    model.write(tad_model.BASELINE, 2 << 26 | group << 20 | 77 << 10 | 5)

    for _ in range(15):
        assert not model.descriptor(descriptor).close

    # All sixteen in one bin: S is the sum of the first sixteen increments
    verdict = model.descriptor(descriptor)
    expected_sum = sum(tad_tables.increment(count, 64) for count in range(16))
    assert verdict.close
    assert verdict.lanes[0].count == 16
    assert verdict.lanes[0].sum == expected_sum
    assert model.windows_closed == 1
    assert model.reports[-1] == tad_model.WindowReport(group=group, count=16, sums=(expected_sum,) * 3)

    # Counters, N and S are zero, baseline and band stay
    for lane in model.lanes:
        assert all(lane.read_counter(group, bin_index) == 0 for bin_index in range(16))
    assert model.lanes[2].read_state(group) == (0, 0, 77, 5)

    verdict = model.descriptor(descriptor)
    assert not verdict.close
    assert (verdict.lanes[0].count_old, verdict.lanes[0].count, verdict.lanes[0].sum) == (0, 1, 0)


def test_lowered_window_closes_at_next_descriptor():
    model = NarokTad(64)
    descriptor = find_descriptor(model)
    for _ in range(20):
        assert not model.descriptor(descriptor).close
    assert model.write(tad_model.WINDOW, 16)
    verdict = model.descriptor(descriptor)
    assert verdict.close
    assert verdict.lanes[0].count == 21


def test_register_writes_and_errors():
    model = NarokTad(64)
    assert model.read(tad_model.WINDOW) == (0xFFFF, False)
    assert not model.write(tad_model.WINDOW, 15)
    assert model.read(tad_model.WINDOW) == (0xFFFF, False)
    assert model.write(tad_model.WINDOW, 16)

    assert not model.write(tad_model.BASELINE, 3 << 26 | 5 << 20 | 1 << 10 | 1)
    assert model.read(tad_model.BASELINE) == (0, False)
    assert model.lanes[0].read_state(5) == (0, 0, 0, 0)

    assert not model.write(tad_model.STATUS, 1)
    assert not model.write(tad_model.REPORT_SEQ, 1)
    assert not model.write(0x018, 1)
    assert model.read(0x018) == (0, True)
    assert model.read(tad_model.SEED_GROUP) == (SEED_GROUP_RESET, False)


def test_committed_vectors_match_model():
    cases = ROOT / "tests" / "cases"
    names = sorted(path.name[: -len(".count.hex")] for path in cases.glob("*.count.hex"))
    assert names
    for name in names:
        gen_vectors.check_case(cases, name, tad_tables.DEFAULT_SEGMENTS)
