# ----------------------------------------------------------------------------
# tad_tables.py
# Increment and log2 interpolation tables
# ----------------------------------------------------------------------------

import math
from decimal import Decimal, localcontext
from fractions import Fraction
from functools import lru_cache

SEGMENT_CHOICES = (32, 64, 128)
DEFAULT_SEGMENTS = 128

COUNT_MAX = 0xFFFF
MANTISSA_BITS = 15

INCREMENT_BASE_BITS = 13
INCREMENT_SLOPE_BITS = 8
INCREMENT_FRACTION = 256

LOG2_BASE_BITS = 12
LOG2_SLOPE_BITS = 8
LOG2_FRACTION = 4096

# Enough digits that no floor below can be moved by rounding
DECIMAL_DIGITS = 50


def check_segments(segments):
    if segments not in SEGMENT_CHOICES:
        raise ValueError(f"SEGMENTS must be one of {SEGMENT_CHOICES}, not {segments}")


def leading_one(value):
    return value.bit_length() - 1


# ----------------------------------------------------------------------------
# Real functions
# ----------------------------------------------------------------------------

def exact_log2(x):
    x = Fraction(x)
    if x == 1:
        return Decimal(0)

    numerator = x.numerator
    denominator = x.denominator
    numerator_is_power = numerator & (numerator - 1) == 0
    denominator_is_power = denominator & (denominator - 1) == 0
    if numerator_is_power and denominator_is_power:
        return Decimal(leading_one(numerator) - leading_one(denominator))

    return (Decimal(numerator).ln() - Decimal(denominator).ln()) / Decimal(2).ln()


def exact_entropy_term(x):
    x = Fraction(x)
    if x == 0:
        return Decimal(0)
    return Decimal(x.numerator) / Decimal(x.denominator) * exact_log2(x)


def exact_increment(x):
    return exact_entropy_term(Fraction(x) + 1) - exact_entropy_term(x)


# ----------------------------------------------------------------------------
# Table contents
# ----------------------------------------------------------------------------

def segment_bits(segments):
    return leading_one(segments)


def octave_segment_bits(segments):
    return leading_one(segments // 16)


@lru_cache(maxsize=None)
def increment_table(segments):
    check_segments(segments)
    per_octave = segments // 16
    entries = []

    with localcontext() as context:
        context.prec = DECIMAL_DIGITS
        for segment in range(segments):
            octave = segment // per_octave
            step = segment % per_octave
            start = Fraction(2**octave) * (1 + Fraction(step, per_octave))
            end = Fraction(2**octave) * (1 + Fraction(step + 1, per_octave))
            start_value = exact_increment(start)
            end_value = exact_increment(end)
            base = math.floor(start_value * INCREMENT_FRACTION)
            slope = math.floor((end_value - start_value) * INCREMENT_FRACTION)
            entries.append((base, slope))

    for base, slope in entries:
        assert 0 <= base < 2**INCREMENT_BASE_BITS
        assert 0 <= slope < 2**INCREMENT_SLOPE_BITS
    return tuple(entries)


@lru_cache(maxsize=None)
def log2_table(segments):
    check_segments(segments)
    entries = []

    with localcontext() as context:
        context.prec = DECIMAL_DIGITS
        for segment in range(segments):
            start_value = exact_log2(1 + Fraction(segment, segments))
            end_value = exact_log2(1 + Fraction(segment + 1, segments))
            base = math.floor(start_value * LOG2_FRACTION)
            slope = math.floor((end_value - start_value) * LOG2_FRACTION)
            entries.append((base, slope))

    for base, slope in entries:
        assert 0 <= base < 2**LOG2_BASE_BITS
        assert 0 <= slope < 2**LOG2_SLOPE_BITS
    return tuple(entries)


# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

def split_mantissa(value, index_bits):
    position = leading_one(value)
    mantissa = (value << (MANTISSA_BITS - position)) & (2**MANTISSA_BITS - 1)
    fraction_bits = MANTISSA_BITS - index_bits
    index = mantissa >> fraction_bits
    fraction = mantissa & (2**fraction_bits - 1)
    return position, index, fraction


def interpolate(base, slope, fraction, fraction_bits):
    half = 1 << (fraction_bits - 1)
    return base + ((slope * fraction + half) >> fraction_bits)


def increment_segment(count, segments):
    step_bits = octave_segment_bits(segments)
    octave, step, fraction = split_mantissa(count, step_bits)
    return (octave << step_bits) | step, fraction


def increment(count, segments):
    # Zero from an empty bin, and from a saturated one that no longer moves
    if count == 0 or count >= COUNT_MAX:
        return 0

    segment, fraction = increment_segment(count, segments)
    base, slope = increment_table(segments)[segment]
    return interpolate(base, slope, fraction, MANTISSA_BITS - octave_segment_bits(segments))


def log2_segment(count, segments):
    _, segment, fraction = split_mantissa(count, segment_bits(segments))
    return segment, fraction


def log2_fixed(count, segments):
    # N is at least one after its update, so zero only serves completeness
    if count == 0:
        return 0

    position, segment, fraction = split_mantissa(count, segment_bits(segments))
    base, slope = log2_table(segments)[segment]
    mantissa_log = interpolate(base, slope, fraction, MANTISSA_BITS - segment_bits(segments))
    return (position << 12) + mantissa_log


# ----------------------------------------------------------------------------
# Accuracy against the real functions
# ----------------------------------------------------------------------------

def real_increment(count):
    if count == 0:
        return 0.0
    return count * math.log1p(1.0 / count) / math.log(2.0) + math.log2(count + 1)


def table_errors(segments):
    increment_errors = []
    for count in range(1, COUNT_MAX):
        increment_errors.append(increment(count, segments) - real_increment(count) * INCREMENT_FRACTION)

    log2_errors = []
    for count in range(1, COUNT_MAX + 1):
        log2_errors.append(log2_fixed(count, segments) - math.log2(count) * LOG2_FRACTION)

    # Sum of increments against n log2 n, as S sees it for one bin
    sum_error = 0.0
    total = 0
    for count in range(1, COUNT_MAX + 1):
        total += increment(count - 1, segments)
        exact = count * math.log2(count) * INCREMENT_FRACTION
        sum_error = max(sum_error, abs(total - exact))

    reached_increment = {increment_segment(count, segments)[0] for count in range(1, COUNT_MAX)}
    reached_log2 = {log2_segment(count, segments)[0] for count in range(1, COUNT_MAX + 1)}
    largest_mantissa_log = max(
        log2_fixed(count, segments) - (leading_one(count) << 12) for count in range(1, COUNT_MAX + 1)
    )

    return {
        "increment_min": min(increment_errors),
        "increment_max": max(increment_errors),
        "log2_min": min(log2_errors),
        "log2_max": max(log2_errors),
        "sum_error_max": sum_error,
        "largest_sum": total,
        "largest_increment": max(increment(count, segments) for count in range(COUNT_MAX + 1)),
        "largest_mantissa_log": largest_mantissa_log,
        "unreached_increment": sorted(set(range(segments)) - reached_increment),
        "unreached_log2": sorted(set(range(segments)) - reached_log2),
    }
