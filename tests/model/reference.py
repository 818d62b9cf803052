import struct
from fractions import Fraction

import numpy

MIN_NORMAL = Fraction(1, 2 ** 126)
MAX_FINITE = Fraction(2 ** 24 - 1, 2 ** 23) * 2 ** 127


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def np_bits(value):
    return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and bits & 0x7FFFFF


def exact(bits):
    """Exact value of finite FP32 bits, subnormals read as zero; the sign of zero is returned apart."""
    field = (bits >> 23) & 0xFF
    sign = -1 if bits >> 31 else 1
    if field == 0:
        return Fraction(0)
    return sign * Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (field - 150)


def round_fp32(value, zero_sign=0):
    """FP32 bits of an exact rational, rounded to nearest even with an unbounded exponent, then flushed."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    units = round(magnitude / Fraction(2) ** (exponent - 23))
    if units == 2 ** 24:
        units //= 2
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (units - 2 ** 23)


def e4m3_grid():
    """Every non-negative finite E4M3 value with its code."""
    grid = []
    for code in range(0x7F):
        exponent = code >> 3
        fraction = code & 7
        if exponent == 0:
            value = Fraction(fraction, 2 ** 9)
        else:
            value = Fraction(8 + fraction, 8) * Fraction(2) ** (exponent - 7)
        grid.append((value, code))
    return grid
