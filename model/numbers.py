from math import isqrt

FP32_SIGN = 0x80000000
FP32_INF = 0x7F800000
FP32_QNAN = 0x7FC00000
FP32_ONE = 0x3F800000
FP32_ZERO = 0x00000000
BF16_QNAN = 0x7FC0
BF16_INF = 0x7F80
E4M3_MAX = 0x7E


def fp32_is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def fp32_is_inf(x):
    return (x & 0x7FFFFFFF) == FP32_INF


def fp32_magnitude(x):
    return x & 0x7FFFFFFF


def fp32_round(sign, mant, exp, sticky=False):
    """Round sign * (mant + d) * 2**exp to FP32, where 0 < d < 1 when sticky is set.

    Rounding is to nearest, ties to even, with an unbounded exponent, and the rounded result is then
    flushed to zero below 2**-126 or taken to infinity above the largest finite value. A caller that sets
    sticky gives mant at least 25 significant bits.
    """
    if mant == 0:
        return sign << 31
    n = mant.bit_length()
    if n > 24:
        shift = n - 24
        keep = mant >> shift
        rest = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (keep & 1))):
            keep += 1
            if keep == 1 << 24:
                keep >>= 1
                shift += 1
        exp += shift
    else:
        keep = mant << (24 - n)
        exp -= 24 - n
    unbiased = exp + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | FP32_INF
    return (sign << 31) | ((unbiased + 127) << 23) | (keep & 0x7FFFFF)


def _split(x):
    # subnormal operands read as zero
    field = (x >> 23) & 0xFF
    if field == 0:
        return 0, 0
    return (x & 0x7FFFFF) | 0x800000, field - 150


def fp32_add(a, b):
    field_a = (a >> 23) & 0xFF
    field_b = (b >> 23) & 0xFF
    sign_a = a >> 31
    sign_b = b >> 31

    # special operands
    if field_a == 0xFF or field_b == 0xFF:
        if fp32_is_nan(a) or fp32_is_nan(b):
            return FP32_QNAN
        if field_a == 0xFF and field_b == 0xFF:
            return a if sign_a == sign_b else FP32_QNAN
        return a if field_a == 0xFF else b

    # zeros
    mant_a, exp_a = _split(a)
    mant_b, exp_b = _split(b)
    if mant_a == 0 and mant_b == 0:
        return (sign_a & sign_b) << 31
    if mant_a == 0:
        return b
    if mant_b == 0:
        return a

    # exact sum
    if exp_a >= exp_b:
        exp = exp_b
        value_a = mant_a << (exp_a - exp_b)
        value_b = mant_b
    else:
        exp = exp_a
        value_a = mant_a
        value_b = mant_b << (exp_b - exp_a)
    if sign_a:
        value_a = -value_a
    if sign_b:
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return FP32_ZERO
    if total < 0:
        return fp32_round(1, -total, exp)
    return fp32_round(0, total, exp)


def fp32_sub(a, b):
    return fp32_add(a, b ^ FP32_SIGN)


def fp32_mul(a, b):
    field_a = (a >> 23) & 0xFF
    field_b = (b >> 23) & 0xFF
    sign = (a ^ b) >> 31
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    mant_a, exp_a = _split(a)
    mant_b, exp_b = _split(b)
    if field_a == 0xFF or field_b == 0xFF:
        if (field_a != 0xFF and mant_a == 0) or (field_b != 0xFF and mant_b == 0):
            return FP32_QNAN
        return (sign << 31) | FP32_INF
    if mant_a == 0 or mant_b == 0:
        return sign << 31
    return fp32_round(sign, mant_a * mant_b, exp_a + exp_b)


def fp32_div(a, b):
    field_a = (a >> 23) & 0xFF
    field_b = (b >> 23) & 0xFF
    sign = (a ^ b) >> 31
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    mant_a, exp_a = _split(a)
    mant_b, exp_b = _split(b)
    if field_a == 0xFF:
        if field_b == 0xFF:
            return FP32_QNAN
        return (sign << 31) | FP32_INF
    if field_b == 0xFF:
        return sign << 31
    if mant_b == 0:
        if mant_a == 0:
            return FP32_QNAN
        return (sign << 31) | FP32_INF
    if mant_a == 0:
        return sign << 31
    quotient, remainder = divmod(mant_a << 30, mant_b)
    return fp32_round(sign, quotient, exp_a - exp_b - 30, remainder != 0)


def fp32_sqrt(a):
    if fp32_is_nan(a):
        return FP32_QNAN
    sign = a >> 31
    mant, exp = _split(a)
    if mant == 0:
        return sign << 31
    if sign:
        return FP32_QNAN
    if (a & 0x7FFFFFFF) == FP32_INF:
        return FP32_INF
    if exp & 1:
        mant <<= 1
        exp -= 1
    radicand = mant << 30
    root = isqrt(radicand)
    return fp32_round(0, root, (exp - 30) // 2, root * root != radicand)


def fp32_less_equal(a, b):
    """Value comparison a <= b with subnormals read as zero; false when either is NaN."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def _order_key(x):
    if ((x >> 23) & 0xFF) == 0:
        return 0
    magnitude = x & 0x7FFFFFFF
    return -magnitude if x >> 31 else magnitude


def fp32_max_magnitude(a, b):
    """The operand whose bits 30:0 are larger, as a magnitude."""
    a &= 0x7FFFFFFF
    b &= 0x7FFFFFFF
    return a if a >= b else b


def bf16_round(x):
    if fp32_is_nan(x):
        return BF16_QNAN
    if ((x >> 23) & 0xFF) == 0:
        return (x >> 16) & 0x8000
    return ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF


def bf16_widen(h):
    return (h & 0xFFFF) << 16


def _e5m2_value(code, scale):
    sign = code >> 7
    exponent = (code >> 2) & 0x1F
    fraction = code & 3
    if scale == 255 or (exponent == 31 and fraction):
        return FP32_QNAN
    if exponent == 31:
        return (sign << 31) | FP32_INF
    if exponent == 0:
        mant = fraction
        exp = -16
    else:
        mant = 4 | fraction
        exp = exponent - 17
    return fp32_round(sign, mant, exp + scale - 127)


_E5M2_TABLE = [[_e5m2_value(code, scale) for code in range(256)] for scale in range(256)]


def e5m2_decode(code, scale):
    """FP32 bits of E5M2 element code under the E8M0 block scale code."""
    return _E5M2_TABLE[scale][code]


def e4m3_encode(w, k):
    """E4M3 code of FP32 w scaled by 2**-k."""
    sign = w >> 31
    field = (w >> 23) & 0xFF
    fraction = w & 0x7FFFFF
    if field == 0xFF:
        if fraction:
            return (sign << 7) | 0x7F
        return (sign << 7) | E4M3_MAX
    if field == 0:
        return sign << 7

    # scaled exponent, flushed or overflowed as an FP32 value
    exponent = field - 127 - k
    if exponent < -126:
        return sign << 7
    if exponent > 127:
        return (sign << 7) | E4M3_MAX

    # round to units of the E4M3 quantum
    mant = fraction | 0x800000
    if exponent >= -6:
        shift = 20
        base = (exponent + 6) << 3
    else:
        shift = 14 - exponent
        base = 0
    units = mant >> shift
    rest = mant & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (units & 1)):
        units += 1
    code = base + units
    if code > E4M3_MAX:
        code = E4M3_MAX
    return (sign << 7) | code


def e4m3_value(code):
    """Exact value of an E4M3 code as (sign, mant, exp), or None for NaN."""
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    fraction = code & 7
    if exponent == 15 and fraction == 7:
        return None
    if exponent == 0:
        return sign, fraction, -9
    return sign, 8 | fraction, exponent - 10


def _rsqrt_seed(i):
    # largest n with (n - 1/2)**2 <= 2**25 / (2i + 1), so n is 4096 / sqrt(i + 0.5) rounded to nearest
    n = isqrt((1 << 27) // (2 * i + 1)) // 2 + 2
    while (2 * n - 1) ** 2 * (2 * i + 1) > 1 << 27:
        n -= 1
    return n


RSQRT_TABLE = [_rsqrt_seed(i) if i >= 16 else 0 for i in range(64)]


def rsqrt_fixed(y):
    """R2 for the 25-bit significand Y (23 fraction bits, 1 <= Y < 4)."""
    r0 = RSQRT_TABLE[y >> 19]
    a1 = r0 * r0
    b1 = (y * a1) >> 27
    c1 = 3 * (1 << 16) - b1
    r1 = (r0 * c1) >> 11
    a2 = (r1 * r1) >> 8
    b2 = (y * a2) >> 21
    c2 = 3 * (1 << 26) - b2
    return (r1 * c2) >> 17


def fp32_rsqrt(x):
    field = (x >> 23) & 0xFF
    if fp32_is_nan(x):
        return FP32_QNAN
    if field == 0:
        return FP32_INF
    if x >> 31:
        return FP32_QNAN
    if field == 0xFF:
        return FP32_ZERO

    # significand and even exponent
    mant = (x & 0x7FFFFF) | 0x800000
    exponent = field - 127
    if exponent & 1:
        y = mant << 1
        exponent -= 1
    else:
        y = mant
    root = rsqrt_fixed(y)

    # truncate to 24 bits
    n = root.bit_length()
    keep = root >> (n - 24)
    unbiased = (n - 1) - 26 - exponent // 2
    return ((unbiased + 127) << 23) | (keep & 0x7FFFFF)


def history_entry(a):
    """BF16 history entry of an FP32 weight amax, rounding the magnitude up."""
    if fp32_is_nan(a):
        return BF16_INF
    a &= 0x7FFFFFFF
    entry = a >> 16
    if a & 0xFFFF:
        entry += 1
    return entry


def output_scale_exponent(entries, valid):
    """The exponent k of the output scale 2**k from a history row."""
    if not valid:
        return 0
    largest = max(entry & 0x7FFF for entry in entries)
    field = largest >> 7
    fraction = largest & 0x7F
    if field == 0:
        return 0
    if field == 0xFF:
        return 127
    exponent = field - 127
    k = exponent - 8 if fraction <= 0x60 else exponent - 7
    return max(-127, min(127, k))


def output_scale_code(entries, valid):
    return output_scale_exponent(entries, valid) + 127
