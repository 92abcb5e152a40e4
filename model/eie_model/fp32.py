import math
import struct

import numpy as np

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
SIGN_BIT = 0x80000000


def _fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to an FP32 pattern."""
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
    else:
        quotient = magnitude << -shift
    biased = exponent + shift + 23 + 127

    # Flush after rounding, so a value that rounds up to 2^-126 stays normal
    if biased < 1:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def fma32(a, b, c):
    """round(a * b + c) on FP32 bit patterns, with the engine's flush and NaN rules."""
    sign_a, exp_a, man_a = _fields(a)
    sign_b, exp_b, man_b = _fields(b)
    sign_c, exp_c, man_c = _fields(c)
    sign_p = sign_a ^ sign_b

    # SPECIAL VALUES
    if (exp_a == 255 and man_a) or (exp_b == 255 and man_b) or (exp_c == 255 and man_c):
        return CANONICAL_NAN
    if exp_a == 255 or exp_b == 255:
        if exp_a == 0 or exp_b == 0:
            return CANONICAL_NAN
        if exp_c == 255 and sign_c != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POSITIVE_INF
    if exp_c == 255:
        return (sign_c << 31) | POSITIVE_INF

    # EXACT SUM
    if exp_a == 0 or exp_b == 0:
        product = 0
        exp_p = 0
    else:
        product = (0x800000 | man_a) * (0x800000 | man_b)
        exp_p = exp_a + exp_b - 300
        if sign_p:
            product = -product
    if exp_c == 0:
        addend = 0
        exp_c_unbiased = 0
    else:
        addend = 0x800000 | man_c
        exp_c_unbiased = exp_c - 150
        if sign_c:
            addend = -addend

    if product == 0 and addend == 0:
        return (sign_p & sign_c) << 31
    if product == 0:
        total, exponent = addend, exp_c_unbiased
    elif addend == 0:
        total, exponent = product, exp_p
    else:
        exponent = min(exp_p, exp_c_unbiased)
        total = (product << (exp_p - exponent)) + (addend << (exp_c_unbiased - exponent))
    if total == 0:
        return POSITIVE_ZERO

    # ROUND
    if total < 0:
        return round_pack(1, -total, exponent)
    return round_pack(0, total, exponent)


def from_float(value):
    """Nearest FP32 pattern to a Python float, with subnormals flushed to signed zero."""
    if value != value:
        return CANONICAL_NAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if value in (float('inf'), float('-inf')):
        return (sign << 31) | POSITIVE_INF
    if value == 0:
        return sign << 31
    numerator, denominator = abs(value).as_integer_ratio()
    return round_pack(sign, numerator, -(denominator.bit_length() - 1))


def to_float(bits):
    """Value of an FP32 pattern as seen by the engine (subnormal inputs read as zero)."""
    sign, exponent, mantissa = _fields(bits)
    if exponent == 0:
        return -0.0 if sign else 0.0
    return struct.unpack('>f', struct.pack('>I', bits))[0]


# VECTOR FORM
# The float64 product of two FP32 values is exact. The float64 sum is made round-to-odd from its
# TwoSum error, so the final conversion to FP32 rounds once as if from the exact sum.

_TINY_THRESHOLD = 2.0 ** -126 - 2.0 ** -151
_MIN_NORMAL = 2.0 ** -126


def _as_float64(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    flushed = np.where((bits & 0x7F800000) == 0, bits & np.uint32(SIGN_BIT), bits)
    return flushed.view(np.float32).astype(np.float64)


def fma32_array(a, b, c):
    """fma32 elementwise on uint32 arrays (broadcasting), bit identical to the scalar form."""
    with np.errstate(all='ignore'):
        x = _as_float64(a)
        y = _as_float64(b)
        z = _as_float64(c)
        product = x * y
        total = product + z
        back = total - product
        error = (product - (total - back)) + (z - back)

        magnitude = np.abs(total).view(np.uint64)
        inexact = np.isfinite(total) & (error != 0)
        away = inexact & ((error < 0) != (total < 0))
        magnitude = np.where(away, magnitude - np.uint64(1), magnitude)
        magnitude = np.where(inexact, magnitude | np.uint64(1), magnitude)
        odd = np.copysign(magnitude.view(np.float64), total)

        rounded = odd.astype(np.float32)
        size = np.abs(odd)
        rounded = np.where(size < _MIN_NORMAL, np.copysign(np.float32(_MIN_NORMAL), odd), rounded)
        rounded = np.where(size < _TINY_THRESHOLD, np.copysign(np.float32(0.0), odd), rounded)
        result = np.asarray(rounded, dtype=np.float32).view(np.uint32).copy()
        result[np.isnan(total)] = CANONICAL_NAN
    return result


def to_float_array(bits):
    return _as_float64(bits)

