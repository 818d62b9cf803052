"""FP32 arithmetic of the norm unit and the amax history, by the specification's rounding rules."""

from fractions import Fraction
from math import isqrt
import struct

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def is_infinity(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF == 0


def is_zero(word):
    return (word >> 23) & 0xFF == 0


def sign_of(word):
    return word >> 31


def exact_value(word):
    """Finite operand as a Fraction, subnormals read as zero."""
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = (1 << 23) | (word & 0x7FFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign_of(word) else value


def round_scaled(sign, integer, inexact, shift):
    """Rounds (integer + inexact tail) * 2**shift, integer > 0, to FP32 with flush and overflow."""
    while integer >= (1 << 26):
        inexact = inexact or (integer & 1) == 1
        integer >>= 1
        shift += 1
    while integer < (1 << 25):
        integer <<= 1
        shift -= 1
    significand = integer >> 2
    round_bit = (integer >> 1) & 1
    sticky = (integer & 1) == 1 or inexact
    if round_bit and (sticky or significand & 1):
        significand += 1
    exponent = shift + 2 + 23
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    biased = exponent + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def round_fraction(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    shift = magnitude.numerator.bit_length() - magnitude.denominator.bit_length() - 30
    scaled = magnitude / Fraction(2) ** shift
    integer = scaled.numerator // scaled.denominator
    inexact = integer * scaled.denominator != scaled.numerator
    return round_scaled(sign, integer, inexact, shift)


def add(a, b):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        return a if sign_of(a) == sign_of(b) else QUIET_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b
    total = exact_value(a) + exact_value(b)
    if total == 0:
        both_negative = sign_of(a) and sign_of(b) and is_zero(a) and is_zero(b)
        return 0x80000000 if both_negative else 0
    return round_fraction(total)


def sqrt(a):
    if is_nan(a):
        return QUIET_NAN
    if is_zero(a):
        return a & 0x80000000
    if sign_of(a):
        return QUIET_NAN
    if is_infinity(a):
        return POSITIVE_INFINITY
    exponent = ((a >> 23) & 0xFF) - 150
    significand = (1 << 23) | (a & 0x7FFFFF)
    if exponent % 2:
        significand <<= 1
        exponent -= 1
    radicand = significand << 60
    root = isqrt(radicand)
    inexact = root * root != radicand
    return round_scaled(0, root, inexact, (exponent - 60) // 2)


def divide(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if (is_zero(a) and is_zero(b)) or (is_infinity(a) and is_infinity(b)):
        return QUIET_NAN
    if is_infinity(a) or is_zero(b):
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero(a) or is_infinity(b):
        return sign << 31
    return round_fraction(exact_value(a) / exact_value(b))


def less_or_equal(a, b):
    if is_nan(a) or is_nan(b):
        return False
    if is_infinity(a) or is_infinity(b):
        value_a = float("inf") if is_infinity(a) else exact_value(a)
        value_b = float("inf") if is_infinity(b) else exact_value(b)
        value_a = -value_a if is_infinity(a) and sign_of(a) else value_a
        value_b = -value_b if is_infinity(b) and sign_of(b) else value_b
        return value_a <= value_b
    return exact_value(a) <= exact_value(b)


def square_sum(partials):
    p = partials
    return add(add(add(p[0], p[1]), add(p[2], p[3])), add(add(p[4], p[5]), add(p[6], p[7])))


def clip_coefficient(partials, amax_non_finite, threshold):
    """Returns (coefficient, skip)."""
    if amax_non_finite:
        return 0, 1
    norm = sqrt(square_sum(partials))
    if less_or_equal(norm, threshold):
        return 0x3F800000, 0
    return divide(threshold, norm), 0


def history_entry(amax):
    if is_nan(amax):
        return 0x7F80
    entry = amax >> 16
    if amax & 0xFFFF and not is_infinity(amax):
        entry += 1
    return entry


def output_scale_code(entries, valid):
    """E8M0 code of the output scale for a row of sixteen BF16 entries."""
    if not valid:
        return 127
    largest = max(entry & 0x7FFF for entry in entries)
    exponent = largest >> 7
    fraction = largest & 0x7F
    if exponent == 0:
        return 127
    if exponent == 0xFF:
        return 254
    k = exponent - 127 - (8 if fraction <= 96 else 7)
    k = max(-127, min(127, k))
    return k + 127
