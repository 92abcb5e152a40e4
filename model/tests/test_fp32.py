from fractions import Fraction
import struct

import numpy as np
import pytest

from eie_model.fp32 import (CANONICAL_NAN, NEGATIVE_INF, NEGATIVE_ZERO, POSITIVE_INF,
                            POSITIVE_ZERO, fma32, fma32_array, from_float, to_float)


# INDEPENDENT REFERENCE
# Exact rational sum, exponent found by comparison, and Python's round() on a Fraction,
# which rounds half to even.

def exact_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = Fraction((bits & 0x7FFFFF) | 0x800000, 1 << 23)
    value = significand * Fraction(2) ** (exponent - 127)
    return -value if bits >> 31 else value


def reference_fma(a, b, c):
    def is_nan(x):
        return (x >> 23) & 0xFF == 255 and x & 0x7FFFFF

    def is_inf(x):
        return (x >> 23) & 0xFF == 255 and not x & 0x7FFFFF

    def is_zero(x):
        return (x >> 23) & 0xFF == 0

    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = (a ^ b) >> 31
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and c >> 31 != product_sign:
            return CANONICAL_NAN
        return POSITIVE_INF | (product_sign << 31)
    if is_inf(c):
        return c

    exact = exact_value(a) * exact_value(b) + exact_value(c)
    if exact == 0:
        product_zero = is_zero(a) or is_zero(b)
        if product_zero and is_zero(c) and product_sign and c >> 31:
            return NEGATIVE_ZERO
        return POSITIVE_ZERO
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    units = round(magnitude / Fraction(2) ** (exponent - 23))
    if units == 1 << 24:
        units = 1 << 23
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | ((exponent + 127) << 23) | (units - (1 << 23))


def pattern(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def check(a, b, c):
    expected = reference_fma(a, b, c)
    assert fma32(a, b, c) == expected, (hex(a), hex(b), hex(c))
    vector = fma32_array(np.array([a], np.uint32), np.array([b], np.uint32),
                         np.array([c], np.uint32))
    assert int(vector[0]) == expected, (hex(a), hex(b), hex(c))


# HAND CASES

def f(x):
    return from_float(x)


@pytest.mark.parametrize('a, b, c, expected', [
    (f(1.5), f(2.0), f(0.25), f(3.25)),
    (f(2.0 ** -12), f(2.0 ** -12), f(1.0), f(1.0)),
    (f(2.0 ** -12), f(2.0 ** -12), f(1.0 + 2.0 ** -23), f(1.0 + 2.0 ** -22)),
    (f(-(2.0 ** -12)), f(2.0 ** -12), f(1.0 + 2.0 ** -23), f(1.0)),
    (f(3.0 * 2.0 ** -13), f(2.0 ** -12), f(1.0), f(1.0 + 2.0 ** -23)),
    (f(1.0), f(1.0), f(-1.0), POSITIVE_ZERO),
    (f(-1.0), f(1.0), f(1.0), POSITIVE_ZERO),
    (NEGATIVE_ZERO, f(1.0), NEGATIVE_ZERO, NEGATIVE_ZERO),
    (NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, POSITIVE_ZERO),
    (f(-1.0), POSITIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO),
    (POSITIVE_ZERO, f(1.0), NEGATIVE_ZERO, POSITIVE_ZERO),
    (f(2.0 ** -70), f(2.0 ** -70), POSITIVE_ZERO, POSITIVE_ZERO),
    (f(-(2.0 ** -70)), f(2.0 ** -70), POSITIVE_ZERO, NEGATIVE_ZERO),
    (f(2.0 ** -63), f(2.0 ** -63), POSITIVE_ZERO, f(2.0 ** -126)),
    (f(2.0 ** 64), f(2.0 ** 64), POSITIVE_ZERO, POSITIVE_INF),
    (f(-(2.0 ** 64)), f(2.0 ** 64), POSITIVE_ZERO, NEGATIVE_INF),
    (POSITIVE_INF, POSITIVE_ZERO, f(1.0), CANONICAL_NAN),
    (POSITIVE_INF, 0x00000001, f(1.0), CANONICAL_NAN),
    (POSITIVE_INF, f(1.0), NEGATIVE_INF, CANONICAL_NAN),
    (POSITIVE_INF, f(-1.0), NEGATIVE_INF, NEGATIVE_INF),
    (f(1.0), f(1.0), POSITIVE_INF, POSITIVE_INF),
    (0xFFC12345, f(1.0), f(1.0), CANONICAL_NAN),
    (f(1.0), f(1.0), 0x7F800001, CANONICAL_NAN),
    (0x007FFFFF, f(2.0 ** 100), f(1.0), f(1.0)),
    (f(1.0), f(1.0), 0x80000001, f(1.0)),
    (f(1.0), 0x80400000, POSITIVE_ZERO, POSITIVE_ZERO),
    (f(1.0), 0x80400000, NEGATIVE_ZERO, NEGATIVE_ZERO),
])
def test_hand_cases(a, b, c, expected):
    assert fma32(a, b, c) == expected
    check(a, b, c)


def test_single_rounding():
    # a*b = 1 + 2^-23 + 2^-46 on its own rounds to 1 + 2^-23; with c = -1 the fused result keeps the low bits
    a = f(1.0 + 2.0 ** -23)
    assert fma32(a, a, f(-1.0)) == f(2.0 ** -22 + 2.0 ** -46)


def test_flush_boundary():
    # 18631 * 1801 = 2^25 - 1, so the product is the midpoint just below 2^-126 and rounds up to it
    a = f(18631 * 2.0 ** -78)
    b = f(1801 * 2.0 ** -73)
    assert exact_value(a) * exact_value(b) == Fraction(2) ** -126 - Fraction(2) ** -151
    assert fma32(a, b, POSITIVE_ZERO) == f(2.0 ** -126)
    assert fma32(a ^ 0x80000000, b, POSITIVE_ZERO) == f(-(2.0 ** -126))
    b_lower = b - 1
    assert fma32(a, b_lower, POSITIVE_ZERO) == POSITIVE_ZERO
    assert fma32(a ^ 0x80000000, b_lower, POSITIVE_ZERO) == NEGATIVE_ZERO
    check(a, b, POSITIVE_ZERO)
    check(a, b_lower, POSITIVE_ZERO)
    check(a, b_lower, NEGATIVE_ZERO)


def test_overflow_boundary():
    largest = 0x7F7FFFFF
    assert fma32(largest, f(1.0), f(2.0 ** 103)) == POSITIVE_INF
    assert fma32(largest, f(1.0), f(2.0 ** 102)) == largest
    assert fma32(largest, f(-1.0), f(-(2.0 ** 103))) == NEGATIVE_INF
    check(largest, f(1.0), f(2.0 ** 103))
    check(largest, f(1.0), f(1.5 * 2.0 ** 102))


# RANDOM CASES

rng = np.random.default_rng(20240601)


def random_patterns(count, low, high):
    return [pattern(int(s), int(e), int(m)) for s, e, m in zip(
        rng.integers(0, 2, count), rng.integers(low, high + 1, count),
        rng.integers(0, 1 << 23, count))]


def test_random_general():
    for a, b, c in zip(*(random_patterns(3000, 0, 255) for _ in range(3))):
        check(a, b, c)


def test_random_near_one():
    for a, b, c in zip(*(random_patterns(3000, 110, 140) for _ in range(3))):
        check(a, b, c)


def test_random_ties():
    powers = random_patterns(2000, 100, 150)
    addends = random_patterns(2000, 110, 140)
    for index, c in enumerate(addends):
        exponent_c = (c >> 23) & 0xFF
        a = pattern(int(rng.integers(0, 2)), 127, 0)
        b = pattern(int(rng.integers(0, 2)), exponent_c - 24 - int(rng.integers(0, 2)), 0)
        check(a, b, c)
        check(powers[index], b, c)


def test_random_cancellation():
    for a, b in zip(random_patterns(3000, 100, 150), random_patterns(3000, 100, 150)):
        nearest = fma32(a, b, POSITIVE_ZERO)
        for delta in (-1, 0, 1):
            c = (nearest ^ 0x80000000) + delta
            check(a, b, c & 0xFFFFFFFF)


def test_random_underflow():
    for a, b in zip(random_patterns(3000, 55, 72), random_patterns(3000, 55, 72)):
        check(a, b, POSITIVE_ZERO)
        check(a, b, NEGATIVE_ZERO)
        check(a, b, pattern(int(rng.integers(0, 2)), 1, int(rng.integers(0, 1 << 23))))


def test_random_overflow():
    for a, b in zip(random_patterns(3000, 185, 200), random_patterns(3000, 185, 200)):
        check(a, b, pattern(int(rng.integers(0, 2)), 254, int(rng.integers(0, 1 << 23))))


def test_against_float64_where_exact():
    count = 20000
    a = np.array(random_patterns(count, 100, 150), np.uint32)
    b = np.array(random_patterns(count, 100, 150), np.uint32)
    c = np.array(random_patterns(count, 100, 150), np.uint32)
    x = a.view(np.float32).astype(np.float64)
    y = b.view(np.float32).astype(np.float64)
    z = c.view(np.float32).astype(np.float64)
    total = x * y + z
    back = total - x * y
    exact = (x * y - (total - back)) + (z - back) == 0
    checked = 0
    for index in np.nonzero(exact)[0]:
        expected = struct.unpack('>I', struct.pack('>f', total[index]))[0]
        assert fma32(int(a[index]), int(b[index]), int(c[index])) == expected
        checked += 1
    assert checked > 1000


def test_vector_matches_scalar_bulk():
    count = 100000
    a = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    c = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    b[::3] = (b[::3] & 0x807FFFFF) | ((254 - ((a[::3] >> 23) & 0xFF) + 120) & 0xFF) << 23
    vector = fma32_array(a, b, c)
    for index in range(0, count, 7):
        assert int(vector[index]) == fma32(int(a[index]), int(b[index]), int(c[index]))


def test_conversions():
    assert to_float(f(0.1)) == np.float32(0.1)
    assert f(-0.0) == NEGATIVE_ZERO
    assert f(float('inf')) == POSITIVE_INF
    assert f(float('nan')) == CANONICAL_NAN
    assert f(1e-40) == POSITIVE_ZERO
    assert to_float(0x00000001) == 0.0
    assert f(3.4e38 * 10) == POSITIVE_INF


def test_check_fails_on_truncation(monkeypatch):
    import eie_model.fp32 as fp32
    original = fp32.round_pack

    def truncate(sign, magnitude, exponent):
        shift = max(magnitude.bit_length() - 24, 0)
        return original(sign, (magnitude >> shift) << shift, exponent)

    monkeypatch.setattr(fp32, 'round_pack', truncate)
    failures = 0
    for a, b, c in zip(*(random_patterns(200, 120, 135) for _ in range(3))):
        if fp32.fma32(a, b, c) != reference_fma(a, b, c):
            failures += 1
    assert failures > 50
