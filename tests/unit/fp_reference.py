"""Bit-exact reference of the lane arithmetic, written with Python integers and fractions."""

from fractions import Fraction

NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def value(x):
    """Value of a finite FP32 operand, subnormals read as zero."""
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return sign, Fraction(0)
    significand = (1 << 23) | (x & 0x7FFFFF)
    return sign, Fraction(significand) * Fraction(2) ** (exponent - 150)


def round_fp32(sign, magnitude):
    """Round a non-negative exact magnitude to FP32: nearest even, unbounded exponent, then flush and overflow."""
    if magnitude == 0:
        return sign << 31
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if (a >> 31) == (b >> 31) else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    sign_a, value_a = value(a)
    sign_b, value_b = value(b)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return (sign_a & sign_b) << 31
    return round_fp32(1 if total < 0 else 0, abs(total))


def fp32_mul(a, b):
    sign = (a ^ b) >> 31
    if is_nan(a) or is_nan(b):
        return NAN
    zero_a = (a >> 23) & 0xFF == 0
    zero_b = (b >> 23) & 0xFF == 0
    if (is_inf(a) and zero_b) or (is_inf(b) and zero_a):
        return NAN
    if is_inf(a) or is_inf(b):
        return (sign << 31) | 0x7F800000
    _, value_a = value(a)
    _, value_b = value(b)
    return round_fp32(sign, value_a * value_b)


def negate(x):
    return x ^ 0x80000000


def magnitude_max(a, b):
    """Larger magnitude by bits 30:0."""
    return a if (a & 0x7FFFFFFF) >= (b & 0x7FFFFFFF) else b


def decode_e5m2(code, scale):
    if scale == 255:
        return NAN
    sign = code >> 7
    exponent = (code >> 2) & 0x1F
    fraction = code & 3
    if exponent == 31:
        return NAN if fraction else (sign << 31) | 0x7F800000
    if exponent == 0:
        magnitude = Fraction(fraction, 4) * Fraction(2) ** -14
    else:
        magnitude = Fraction(4 + fraction, 4) * Fraction(2) ** (exponent - 15)
    return round_fp32(sign, magnitude * Fraction(2) ** (scale - 127))


def bf16_round(x):
    if is_nan(x):
        return 0x7FC0
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


def rsqrt_table(index):
    """round(1024 / sqrt((i + 0.5) / 16)) by exact integer search."""
    # r = round(1024 * sqrt(32 / (2i + 1))); compare squares to find the nearest integer
    numerator = 1024 * 1024 * 32
    denominator = 2 * index + 1
    r = 0
    while (r + 1) * (r + 1) * denominator <= numerator:
        r += 1
    # r <= exact < r + 1; nearest: exact >= r + 0.5 iff (2r + 1)^2 * denominator <= 4 * numerator
    if (2 * r + 1) * (2 * r + 1) * denominator <= 4 * numerator:
        r += 1
    return r


def rsqrt(x):
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    if is_nan(x):
        return NAN
    if biased == 0:
        return 0x7F800000
    if sign:
        return NAN
    if is_inf(x):
        return 0
    m = (1 << 23) | (x & 0x7FFFFF)
    e = biased - 127
    if e % 2 == 0:
        y, big_e = m, e
    else:
        y, big_e = 2 * m, e - 1
    index = y >> 19
    r0 = rsqrt_table(index)
    a1 = r0 * r0
    b1 = (y * a1) >> 27
    c1 = 3 * 2 ** 16 - b1
    r1 = (r0 * c1) >> 11
    a2 = (r1 * r1) >> 8
    b2 = (y * a2) >> 21
    c2 = 3 * 2 ** 26 - b2
    r2 = (r1 * c2) >> 17
    # result r2 * 2^-26 * 2^(-E/2), significand cut to 24 bits
    width = r2.bit_length()
    exponent = width - 1 - 26 - big_e // 2
    significand = r2 >> (width - 24) if width > 24 else r2 << (24 - width)
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def e4m3_encode(w, scale_code):
    """E4M3 code of w * 2^-k, k = scale_code - 127."""
    sign = w >> 31
    if is_nan(w):
        return 0xFF if sign else 0x7F
    if is_inf(w):
        return (sign << 7) | 0x7E
    _, magnitude = value(w)
    if magnitude == 0:
        return sign << 7
    y = round_fp32(sign, magnitude * Fraction(2) ** (127 - scale_code))
    if is_inf(y):
        return (sign << 7) | 0x7E
    _, magnitude = value(y)
    if magnitude == 0:
        return sign << 7
    # nearest even on the E4M3 grid: normals 1.fff x 2^e (e >= -6), subnormals multiples of 2^-9
    exponent = -6
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    unit = Fraction(2) ** (exponent - 3)
    scaled = magnitude / unit
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    rounded = integer * unit
    if rounded > 448:
        return (sign << 7) | 0x7E
    if rounded == 0:
        return sign << 7
    if rounded < Fraction(1, 64):
        return (sign << 7) | int(rounded / Fraction(1, 512))
    e = -6
    while Fraction(2) ** (e + 1) <= rounded:
        e += 1
    fraction = int(rounded / Fraction(2) ** (e - 3)) - 8
    return (sign << 7) | ((e + 7) << 3) | fraction


def update_element(word, code, scale, config, skip):
    """Pass-2 update of one element: returns (new state word, weight code)."""
    w = word >> 32
    m = ((word >> 16) & 0xFFFF) << 16
    v = (word & 0xFFFF) << 16
    if skip:
        return word, e4m3_encode(w, config["out_scale"])
    g = decode_e5m2(code, scale)
    gc = fp32_mul(g, config["coef"])
    m1 = fp32_add(fp32_mul(config["beta1"], m), fp32_mul(config["one_minus_beta1"], gc))
    new_m = bf16_round(m1)
    v1 = fp32_add(fp32_mul(config["beta2"], v), fp32_mul(config["one_minus_beta2"], fp32_mul(gc, gc)))
    new_v = bf16_round(v1)
    mh = fp32_mul(new_m << 16, config["bc1"])
    vh = fp32_mul(new_v << 16, config["bc2"])
    r = rsqrt(fp32_add(vh, config["eps"]))
    u = fp32_mul(mh, r)
    step = fp32_mul(config["lr"], fp32_add(u, fp32_mul(config["wd"], w)))
    new_w = fp32_add(w, negate(step))
    return (new_w << 32) | (new_m << 16) | new_v, e4m3_encode(new_w, config["out_scale"])
