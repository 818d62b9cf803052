import math
import random
import unittest
from fractions import Fraction

import numpy

from model import numbers as fp
from reference import (bits_to_float, e4m3_grid, exact, float_to_bits, is_nan, is_subnormal,
                       np_bits, round_fp32)

QNAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x3F800000,
            0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, INF, NEG_INF, QNAN, 0x7F800001, 0xFFC12345, 0x4B800000,
            0x33800000, 0x0C000000, 0x8C000000, 0x72000000]


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_pair(rng):
    a = random_normal(rng)
    choice = rng.random()
    if choice < 0.6:
        field = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-26, 26)))
        b = (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)
    elif choice < 0.7:
        b = a ^ 0x80000000
    elif choice < 0.8:
        b = (a ^ 0x80000000) + rng.randint(-3, 3)
    else:
        b = random_normal(rng)
    return a, b


def reference_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    a_inf = (a & 0x7FFFFFFF) == INF
    b_inf = (b & 0x7FFFFFFF) == INF
    if a_inf and b_inf:
        return a if a == b else QNAN
    if a_inf or b_inf:
        return a if a_inf else b
    value_a = exact(a)
    value_b = exact(b)
    if value_a == 0 and value_b == 0:
        return ((a >> 31) & (b >> 31)) << 31
    return round_fp32(value_a + value_b)


def reference_mul(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = (a ^ b) >> 31
    a_inf = (a & 0x7FFFFFFF) == INF
    b_inf = (b & 0x7FFFFFFF) == INF
    if a_inf or b_inf:
        if (not a_inf and exact(a) == 0) or (not b_inf and exact(b) == 0):
            return QNAN
        return (sign << 31) | INF
    return round_fp32(exact(a) * exact(b), sign)


def reference_div(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = (a ^ b) >> 31
    a_inf = (a & 0x7FFFFFFF) == INF
    b_inf = (b & 0x7FFFFFFF) == INF
    if a_inf and b_inf:
        return QNAN
    if a_inf:
        return (sign << 31) | INF
    if b_inf:
        return sign << 31
    if exact(b) == 0:
        return QNAN if exact(a) == 0 else (sign << 31) | INF
    return round_fp32(exact(a) / exact(b), sign)


class Fp32Add(unittest.TestCase):
    def test_against_numpy(self):
        rng = random.Random(11)
        pairs = [random_pair(rng) for _ in range(40000)]
        a = numpy.array([p[0] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        b = numpy.array([p[1] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            y = (a + b).view(numpy.uint32)
        checked = 0
        for (x, z), result in zip(pairs, y.tolist()):
            if is_subnormal(result):
                expected = result & 0x80000000
            else:
                expected = result
            self.assertEqual(fp.fp32_add(x, z), expected, (hex(x), hex(z)))
            checked += 1
        self.assertEqual(checked, 40000)

    def test_against_fractions(self):
        rng = random.Random(12)
        operands = SPECIALS + [random_normal(rng, 1, 8) for _ in range(20)] + [random_normal(rng) for _ in range(20)]
        for a in operands:
            for b in operands:
                self.assertEqual(fp.fp32_add(a, b), reference_add(a, b), (hex(a), hex(b)))

    def test_signed_zeros(self):
        self.assertEqual(fp.fp32_add(0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp.fp32_add(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(fp.fp32_add(INF, NEG_INF), QNAN)

    def test_flush_of_results(self):
        # 1.5 * 2**-126 - 2**-126 is 2**-127, a subnormal that flushes with the sign of the result
        self.assertEqual(fp.fp32_add(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80C00000, 0x00800000), 0x80000000)
        self.assertEqual(fp.fp32_add(0x7F7FFFFF, 0x73800000), INF)


class Fp32Mul(unittest.TestCase):
    def test_against_numpy(self):
        rng = random.Random(21)
        pairs = [(random_normal(rng, 40, 214), random_normal(rng, 40, 214)) for _ in range(40000)]
        a = numpy.array([p[0] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        b = numpy.array([p[1] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            y = (a * b).view(numpy.uint32)
        checked = 0
        for (x, z), result in zip(pairs, y.tolist()):
            if is_subnormal(result) or (result & 0x7F800000) == 0:
                continue
            self.assertEqual(fp.fp32_mul(x, z), result, (hex(x), hex(z)))
            checked += 1
        self.assertGreater(checked, 30000)

    def test_against_fractions(self):
        rng = random.Random(22)
        operands = SPECIALS + [random_normal(rng, 1, 70) for _ in range(20)]
        operands += [random_normal(rng, 180, 254) for _ in range(20)]
        for a in operands:
            for b in operands:
                self.assertEqual(fp.fp32_mul(a, b), reference_mul(a, b), (hex(a), hex(b)))

    def test_rounding_into_the_normal_range(self):
        # (1 - 2**-23) * (1 + 2**-23) * 2**-126 lies below 2**-126 but rounds up to it and is kept
        self.assertEqual(fp.fp32_mul(0x3F7FFFFE, 0x00800001), 0x00800000)
        self.assertEqual(fp.fp32_mul(0x3F7FFFFF, 0x00800000), 0x00000000)
        self.assertEqual(fp.fp32_mul(0x00800000, 0x3F000000), 0x00000000)
        self.assertEqual(fp.fp32_mul(0x80800000, 0x3F000000), 0x80000000)
        self.assertEqual(fp.fp32_mul(0x00000000, INF), QNAN)
        self.assertEqual(fp.fp32_mul(0x00000001, NEG_INF), QNAN)
        self.assertEqual(fp.fp32_mul(0x80000000, 0x3F800000), 0x80000000)


class Fp32SqrtDiv(unittest.TestCase):
    def test_sqrt_against_numpy(self):
        rng = random.Random(31)
        values = [random_normal(rng) & 0x7FFFFFFF for _ in range(30000)]
        y = numpy.sqrt(numpy.array(values, dtype=numpy.uint32).view(numpy.float32)).view(numpy.uint32)
        for x, result in zip(values, y.tolist()):
            self.assertEqual(fp.fp32_sqrt(x), result, hex(x))

    def test_sqrt_bracket(self):
        rng = random.Random(32)
        for _ in range(2000):
            x = random_normal(rng) & 0x7FFFFFFF
            root = fp.fp32_sqrt(x)
            ulp = Fraction(2) ** (((root >> 23) & 0xFF) - 150)
            value = exact(root)
            self.assertLess((value - ulp / 2) ** 2, exact(x))
            self.assertGreater((value + ulp / 2) ** 2, exact(x))

    def test_sqrt_specials(self):
        self.assertEqual(fp.fp32_sqrt(0x00000000), 0x00000000)
        self.assertEqual(fp.fp32_sqrt(0x80000000), 0x80000000)
        self.assertEqual(fp.fp32_sqrt(0x00000005), 0x00000000)
        self.assertEqual(fp.fp32_sqrt(INF), INF)
        self.assertEqual(fp.fp32_sqrt(NEG_INF), QNAN)
        self.assertEqual(fp.fp32_sqrt(0xBF800000), QNAN)
        self.assertEqual(fp.fp32_sqrt(0x7F800001), QNAN)
        self.assertEqual(fp.fp32_sqrt(0x41800000), 0x40800000)
        self.assertEqual(fp.fp32_sqrt(0x4B800000), 0x45800000)

    def test_div_against_numpy(self):
        rng = random.Random(41)
        pairs = [(random_normal(rng, 20, 234), random_normal(rng, 20, 234)) for _ in range(30000)]
        a = numpy.array([p[0] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        b = numpy.array([p[1] for p in pairs], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            y = (a / b).view(numpy.uint32)
        checked = 0
        for (x, z), result in zip(pairs, y.tolist()):
            if (result & 0x7F800000) == 0:
                continue
            self.assertEqual(fp.fp32_div(x, z), result, (hex(x), hex(z)))
            checked += 1
        self.assertGreater(checked, 25000)

    def test_div_against_fractions(self):
        rng = random.Random(42)
        operands = SPECIALS + [random_normal(rng, 1, 60) for _ in range(15)]
        operands += [random_normal(rng, 190, 254) for _ in range(15)]
        for a in operands:
            for b in operands:
                self.assertEqual(fp.fp32_div(a, b), reference_div(a, b), (hex(a), hex(b)))


class Bf16(unittest.TestCase):
    def reference(self, x):
        if is_nan(x):
            return 0x7FC0
        value = exact(x)
        if value == 0:
            return (x >> 16) & 0x8000
        sign = 1 if value < 0 else 0
        magnitude = abs(value)
        exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        while Fraction(2) ** exponent > magnitude:
            exponent -= 1
        while Fraction(2) ** (exponent + 1) <= magnitude:
            exponent += 1
        units = round(magnitude / Fraction(2) ** (exponent - 7))
        if units == 256:
            units = 128
            exponent += 1
        if exponent > 127:
            return (sign << 15) | 0x7F80
        return (sign << 15) | ((exponent + 127) << 7) | (units - 128)

    def test_against_fractions(self):
        rng = random.Random(51)
        values = SPECIALS + [random_normal(rng) for _ in range(20000)]
        values += [(rng.getrandbits(17) << 15) | (rng.choice([0x8000, 0x7FFF, 0x8001])) for _ in range(2000)]
        for x in values:
            if (x & 0x7F800000) == 0x7F800000 and not is_nan(x):
                self.assertEqual(fp.bf16_round(x), (x >> 16) & 0xFF80)
                continue
            self.assertEqual(fp.bf16_round(x), self.reference(x), hex(x))

    def test_cases(self):
        self.assertEqual(fp.bf16_round(0x3F808000), 0x3F80)
        self.assertEqual(fp.bf16_round(0x3F818000), 0x3F82)
        self.assertEqual(fp.bf16_round(0x3F808001), 0x3F81)
        self.assertEqual(fp.bf16_round(0x7F7FFFFF), 0x7F80)
        self.assertEqual(fp.bf16_round(0xFF7FFFFF), 0xFF80)
        self.assertEqual(fp.bf16_round(0xFFC00001), 0x7FC0)
        self.assertEqual(fp.bf16_round(0x80000000), 0x8000)
        self.assertEqual(fp.bf16_widen(0xBF00), 0xBF000000)


class E5m2Decode(unittest.TestCase):
    def test_every_code(self):
        for scale in (0, 1, 10, 100, 127, 128, 140, 200, 240, 254):
            for code in range(256):
                sign = -1.0 if code >> 7 else 1.0
                exponent = (code >> 2) & 31
                fraction = code & 3
                result = fp.e5m2_decode(code, scale)
                if exponent == 31 and fraction:
                    self.assertEqual(result, QNAN)
                    continue
                if exponent == 31:
                    self.assertEqual(result, (code >> 7) << 31 | INF)
                    continue
                if exponent == 0:
                    value = sign * math.ldexp(fraction, -16)
                else:
                    value = sign * math.ldexp(4 + fraction, exponent - 17)
                value = math.ldexp(value, scale - 127)
                if value != 0 and abs(value) < 2.0 ** -126:
                    expected = (code >> 7) << 31
                elif abs(value) > 3.4028234663852886e38:
                    expected = ((code >> 7) << 31) | INF
                else:
                    expected = float_to_bits(value)
                self.assertEqual(result, expected, (hex(code), scale))

    def test_nan_scale(self):
        for code in (0x00, 0x3C, 0x7C, 0xFC):
            self.assertEqual(fp.e5m2_decode(code, 255), QNAN)

    def test_examples(self):
        self.assertEqual(fp.e5m2_decode(0x3C, 127), 0x3F800000)
        self.assertEqual(fp.e5m2_decode(0xC0, 127), 0xC0000000)
        self.assertEqual(fp.e5m2_decode(0x6C, 127), 0x45800000)
        self.assertEqual(fp.e5m2_decode(0x01, 127), 0x37800000)
        self.assertEqual(fp.e5m2_decode(0x80, 127), 0x80000000)


class E4m3Encode(unittest.TestCase):
    grid = e4m3_grid()

    def reference(self, w, k):
        if is_nan(w):
            return ((w >> 31) << 7) | 0x7F
        sign = w >> 31
        if (w & 0x7FFFFFFF) == INF:
            return (sign << 7) | 0x7E
        scaled = round_fp32(exact(w) / Fraction(2) ** k, sign)
        if (scaled & 0x7FFFFFFF) == INF:
            return (sign << 7) | 0x7E
        magnitude = abs(exact(scaled))
        if magnitude > 448:
            return (sign << 7) | 0x7E
        best = None
        for value, code in self.grid:
            distance = abs(value - magnitude)
            if best is None or distance < best[0] or (distance == best[0] and code % 2 == 0):
                best = (distance, code)
        return (sign << 7) | best[1]

    def test_against_grid(self):
        rng = random.Random(61)
        for _ in range(3000):
            k = rng.randint(-20, 20)
            w = (rng.getrandbits(1) << 31) | (rng.randint(127 + k - 14, 127 + k + 10) << 23) | rng.getrandbits(23)
            self.assertEqual(fp.e4m3_encode(w, k), self.reference(w, k), (hex(w), k))

    def test_every_code_and_midpoint(self):
        for value, code in self.grid:
            w = round_fp32(value)
            self.assertEqual(fp.e4m3_encode(w, 0), code)
            self.assertEqual(fp.e4m3_encode(w | 0x80000000, 0), code | 0x80)
        for (low, low_code), (high, high_code) in zip(self.grid, self.grid[1:]):
            w = round_fp32((low + high) / 2)
            expected = low_code if low_code % 2 == 0 else high_code
            self.assertEqual(fp.e4m3_encode(w, 0), expected, hex(w))

    def test_cases(self):
        self.assertEqual(fp.e4m3_encode(float_to_bits(464.0), 0), 0x7E)
        self.assertEqual(fp.e4m3_encode(float_to_bits(470.0), 0), 0x7E)
        self.assertEqual(fp.e4m3_encode(float_to_bits(-1e30), 0), 0xFE)
        self.assertEqual(fp.e4m3_encode(INF, 0), 0x7E)
        self.assertEqual(fp.e4m3_encode(NEG_INF, -3), 0xFE)
        self.assertEqual(fp.e4m3_encode(QNAN, 5), 0x7F)
        self.assertEqual(fp.e4m3_encode(0xFFC00001, 5), 0xFF)
        self.assertEqual(fp.e4m3_encode(float_to_bits(2.0 ** -10), 0), 0x00)
        self.assertEqual(fp.e4m3_encode(float_to_bits(-(2.0 ** -10)), 0), 0x80)
        self.assertEqual(fp.e4m3_encode(float_to_bits(3 * 2.0 ** -10), 0), 0x02)
        self.assertEqual(fp.e4m3_encode(float_to_bits(1.0), -8), 0x78)
        self.assertEqual(fp.e4m3_encode(float_to_bits(1.0), 9), 0x01)
        self.assertEqual(fp.e4m3_encode(0x00400000, -100), 0x00)
        self.assertEqual(fp.e4m3_encode(0x3F800000, 127), 0x00)
        self.assertEqual(fp.e4m3_encode(0x7F000000, -127), 0x7E)


class Rsqrt(unittest.TestCase):
    def formulas(self, x):
        mantissa = (x & 0x7FFFFF) | 0x800000
        e = ((x >> 23) & 0xFF) - 127
        y, big_e = (mantissa, e) if e % 2 == 0 else (2 * mantissa, e - 1)
        i = y // 2 ** 19
        r0 = round(1024 / math.sqrt((i + 0.5) / 16))
        a1 = r0 * r0
        b1 = math.floor(Fraction(y * a1, 2 ** 27))
        c1 = 3 * 2 ** 16 - b1
        r1 = math.floor(Fraction(r0 * c1, 2 ** 11))
        a2 = math.floor(Fraction(r1 * r1, 2 ** 8))
        b2 = math.floor(Fraction(y * a2, 2 ** 21))
        c2 = 3 * 2 ** 26 - b2
        r2 = math.floor(Fraction(r1 * c2, 2 ** 17))
        value = Fraction(r2, 2 ** 26) * Fraction(2) ** (-big_e // 2)
        exponent = math.floor(math.log2(value))
        while Fraction(2) ** exponent > value:
            exponent -= 1
        while Fraction(2) ** (exponent + 1) <= value:
            exponent += 1
        units = math.floor(value / Fraction(2) ** (exponent - 23))
        return ((exponent + 127) << 23) | (units - 2 ** 23)

    def test_table(self):
        for i in range(16, 64):
            exact_value = 1024 / math.sqrt((i + 0.5) / 16)
            self.assertGreater(abs(exact_value - math.floor(exact_value) - 0.5), 1e-6)
            self.assertEqual(fp.RSQRT_TABLE[i], round(exact_value))
        self.assertEqual(fp.RSQRT_TABLE[16], 1008)
        self.assertEqual(fp.RSQRT_TABLE[63], 514)

    def test_against_formulas(self):
        rng = random.Random(71)
        values = [random_normal(rng) & 0x7FFFFFFF for _ in range(3000)]
        values += [0x3F800000, 0x40000000, 0x40800000, 0x00800000, 0x7F7FFFFF, 0x3FFFFFFF, 0x407FFFFF]
        for x in values:
            self.assertEqual(fp.fp32_rsqrt(x), self.formulas(x), hex(x))

    def test_accuracy(self):
        rng = random.Random(72)
        for _ in range(3000):
            x = random_normal(rng) & 0x7FFFFFFF
            result = exact(fp.fp32_rsqrt(x))
            true_value = 1 / math.sqrt(float(exact(x)))
            self.assertLess(abs(float(result) / true_value - 1), 2.0 ** -20, hex(x))

    def test_specials(self):
        self.assertEqual(fp.fp32_rsqrt(0x00000000), INF)
        self.assertEqual(fp.fp32_rsqrt(0x80000000), INF)
        self.assertEqual(fp.fp32_rsqrt(0x00000003), INF)
        self.assertEqual(fp.fp32_rsqrt(INF), 0x00000000)
        self.assertEqual(fp.fp32_rsqrt(NEG_INF), QNAN)
        self.assertEqual(fp.fp32_rsqrt(0xBF800000), QNAN)
        self.assertEqual(fp.fp32_rsqrt(0x7FC00000), QNAN)
        self.assertEqual(fp.fp32_rsqrt(0x3F800000), 0x3F7FFFFC)


class HistoryAndScale(unittest.TestCase):
    def test_entry(self):
        self.assertEqual(fp.history_entry(0x3F860000), 0x3F86)
        self.assertEqual(fp.history_entry(0x3F860001), 0x3F87)
        self.assertEqual(fp.history_entry(0x3FFFFFFF), 0x4000)
        self.assertEqual(fp.history_entry(0x7F7FFFFF), 0x7F80)
        self.assertEqual(fp.history_entry(INF), 0x7F80)
        self.assertEqual(fp.history_entry(QNAN), 0x7F80)
        self.assertEqual(fp.history_entry(0x00000000), 0x0000)

    def test_entry_rounds_up(self):
        rng = random.Random(81)
        for _ in range(2000):
            a = random_normal(rng, 1, 253) & 0x7FFFFFFF
            entry = fp.history_entry(a)
            self.assertGreaterEqual(exact(entry << 16), exact(a))
            self.assertLess(exact((entry - 1) << 16), exact(a))

    def test_scale_rule(self):
        rng = random.Random(82)
        for _ in range(3000):
            entries = [rng.getrandbits(15) for _ in range(16)]
            k = fp.output_scale_exponent(entries, 1)
            largest = max(exact(entry << 16) for entry in entries)
            if largest == 0:
                self.assertEqual(k, 0)
                continue
            if (max(entries) >> 7) == 0xFF:
                self.assertEqual(k, 127)
                continue
            least = math.ceil(math.log2(float(largest / 448)))
            while largest / Fraction(2) ** least > 448:
                least += 1
            while largest / Fraction(2) ** (least - 1) <= 448:
                least -= 1
            self.assertEqual(k, max(-127, min(127, least)), [hex(e) for e in entries])

    def test_scale_cases(self):
        self.assertEqual(fp.output_scale_code([0x3F80] + [0] * 15, 1), 119)
        self.assertEqual(fp.output_scale_code([0x3FE0] + [0] * 15, 1), 119)
        self.assertEqual(fp.output_scale_code([0x3FE1] + [0] * 15, 1), 120)
        self.assertEqual(fp.output_scale_code([0x3F80] * 16, 0), 127)
        self.assertEqual(fp.output_scale_code([0x0040] * 16, 1), 127)
        self.assertEqual(fp.output_scale_code([0x7F80] + [0] * 15, 1), 254)
        self.assertEqual(fp.output_scale_code([0x0080] + [0] * 15, 1), 0)
        self.assertEqual(fp.output_scale_code([0x7F7F] + [0] * 15, 1), 247)
        self.assertEqual(fp.output_scale_code([0x7F00] + [0] * 15, 1), 246)


class NormOrder(unittest.TestCase):
    def lane_total(self, codes):
        sums = [0, 0]
        for n, code in enumerate(codes):
            g = fp.e5m2_decode(code, 127)
            sums[n % 2] = fp.fp32_add(sums[n % 2], fp.fp32_mul(g, g))
        return fp.fp32_add(sums[0], sums[1])

    def test_gap_example(self):
        # elements 4096, 1, 1: 4096**2 + 1 rounds back to 2**24 in S0, S1 holds 1, and the total rounds to 2**24
        total = self.lane_total([0x6C, 0x3C, 0x3C])
        self.assertEqual(total, 0x4B800000)
        self.assertEqual(bits_to_float(total), 16777216.0)

        # choosing the sum by cycle after a gap would give 2**24 + 2 instead
        by_cycle = fp.fp32_add(fp.fp32_mul(0x45800000, 0x45800000), fp.fp32_add(0x3F800000, 0x3F800000))
        self.assertEqual(bits_to_float(by_cycle), 16777218.0)
        self.assertNotEqual(by_cycle, total)

    def test_numpy_float32_agrees(self):
        values = numpy.array([4096.0, 1.0, 1.0], dtype=numpy.float32)
        s0 = numpy.float32(values[0] * values[0]) + numpy.float32(values[2] * values[2])
        s1 = numpy.float32(values[1] * values[1])
        self.assertEqual(np_bits(numpy.float32(s0) + s1), self.lane_total([0x6C, 0x3C, 0x3C]))


if __name__ == "__main__":
    unittest.main()
