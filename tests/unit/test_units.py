"""Random and special-case vectors for the lane arithmetic units, checked in Verilator."""

import os
import random
import subprocess
import sys

from fp_reference import bf16_round, decode_e5m2, e4m3_encode, fp32_add, fp32_mul, rsqrt

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "lanes", "units")

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x01000000, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x7FBFFFFF, 0x4B000000,
    0x4B7FFFFF, 0x33800000, 0x34000000, 0x1F800000, 0x1F7FFFFF, 0x20000000, 0x5F800000, 0x5F7FFFFF,
]


def random_operand(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(SPECIALS)
    sign = rng.getrandbits(1)
    if kind < 0.15:
        exponent = rng.choice([0, 1, 2, 253, 254, 255, 126, 127, 128])
    elif kind < 0.5:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 0x7FFFFF, 1, 0x400000, 0x3FFFFF])
    return (sign << 31) | (exponent << 23) | fraction


def add_pairs(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    while len(pairs) < count:
        a = random_operand(rng)
        kind = rng.random()
        if kind < 0.2:
            # cancellation: opposite sign, nearby magnitude
            b = ((a ^ 0x80000000) + rng.randint(-40, 40)) & 0xFFFFFFFF
        elif kind < 0.4:
            # ties and sticky: exponents 24 to 27 apart
            shift = rng.randint(20, 28)
            exponent = ((a >> 23) & 0xFF) - shift
            if exponent < 1:
                exponent = 1
            b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.choice([0, 0x400000, rng.getrandbits(23)])
        elif kind < 0.5:
            # results near 2^-126
            a = (rng.getrandbits(1) << 31) | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
        elif kind < 0.55:
            # overflow near the largest finite value
            a = (rng.getrandbits(1) << 31) | (254 << 23) | rng.getrandbits(23)
            b = (a & 0x80000000) | (rng.randint(228, 254) << 23) | rng.getrandbits(23)
        else:
            b = random_operand(rng)
        pairs.append((a, b))
    return pairs


def mul_pairs(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    while len(pairs) < count:
        a = random_operand(rng)
        kind = rng.random()
        if kind < 0.25:
            # products near 2^-126 and near the overflow threshold
            target = rng.choice([1, 254, 255, 0, 2])
            exponent_a = (a >> 23) & 0xFF
            exponent_b = target + 127 - exponent_a + rng.randint(-1, 0)
            exponent_b = min(max(exponent_b, 1), 254)
            b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
        elif kind < 0.35:
            # short significands give exact halves (ties)
            a = (a & 0xFF800000) | (rng.getrandbits(12) << 11)
            b = (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | (rng.getrandbits(12) << 11)
        else:
            b = random_operand(rng)
        pairs.append((a, b))
    return pairs


FUNCTIONS = {
    "add": fp32_add,
    "mul": fp32_mul,
    "mul7": fp32_mul,
    "mul2": fp32_mul,
    "rsqrt": lambda a, b: rsqrt(a),
    "e4m3": lambda a, b: e4m3_encode(a, b),
    "e5m2": lambda a, b: decode_e5m2(a, b),
    "bf16": lambda a, b: bf16_round(a),
}

SOURCES = [
    "opu_increment.sv", "opu_prefix_adder.sv", "opu_carry_save_multiplier.sv", "opu_fp32_add.sv", "opu_fp32_mul.sv", "opu_rsqrt_table.sv", "opu_rsqrt.sv",
    "opu_e4m3_encode.sv", "opu_e5m2_decode.sv", "opu_bf16_round.sv",
]


def rsqrt_operands(rng, count):
    operands = [0, 0x80000000, 0x00000001, 0x80800000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x3F800000,
                0x40000000, 0x407FFFFF, 0x3FFFFFFF, 0x00800000, 0x7F7FFFFF, 0xBF800000]
    # every table interval at both exponent parities, at its edges
    for index in range(16, 64):
        for offset in (0, 1, (1 << 19) - 1, 1 << 18):
            y = (index << 19) + offset
            if index < 32:
                operands.append((127 << 23) | (y & 0x7FFFFF))
            elif y % 2 == 0:
                operands.append((128 << 23) | ((y >> 1) & 0x7FFFFF))
    while len(operands) < count:
        exponent = rng.randint(1, 254) if rng.random() < 0.9 else rng.choice([0, 255, 1, 254])
        sign = 1 if rng.random() < 0.02 else 0
        operands.append((sign << 31) | (exponent << 23) | rng.getrandbits(23))
    return [(x, 0) for x in operands]


def e4m3_operands(rng, count):
    pairs = []
    for scale in (0, 1, 119, 127, 135, 200, 254):
        for x in SPECIALS:
            pairs.append((x, scale))
    while len(pairs) < count:
        scale = rng.randint(0, 254)
        kind = rng.random()
        if kind < 0.7:
            # y = x * 2^-k lands near the E4M3 range
            exponent = scale + rng.randint(-14, 12)
            exponent = min(max(exponent, 0), 255)
        else:
            exponent = rng.randint(0, 255)
        fraction = rng.getrandbits(23)
        if rng.random() < 0.3:
            # ties and near ties of the 3-bit fraction
            fraction = (fraction & 0x780000) | rng.choice([0x40000, 0x3FFFF, 0x40001, 0, 0x7FFFF])
        pairs.append(((rng.getrandbits(1) << 31) | (exponent << 23) | fraction, scale))
    return pairs


def run(operation, pairs):
    os.makedirs(BUILD, exist_ok=True)
    function = FUNCTIONS[operation]
    path = os.path.join(BUILD, f"{operation}.hex")
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:08x}{b:08x}{function(a, b):08x}\n")
    folder = os.path.join(BUILD, f"obj_{operation}")
    command = [
        "verilator", "--binary", "-j", "4", "--top-module", "tb_units", "-Wno-fatal", "-Wno-lint", "-Wno-UNOPTFLAT",
        "--timescale", "1ns/1ps", f"-GOPERATION=\"{operation}\"", f"-GVECTORS=\"{path}\"", f"-GCOUNT={len(pairs)}",
        "--Mdir", folder,
    ]
    command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    command.append(os.path.join(ROOT, "tests", "unit", "tb_units.sv"))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(folder, "Vtb_units")], capture_output=True, text=True)
    print(result.stdout.strip())
    return "UNIT PASS" in result.stdout


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 200000
    rng = random.Random(1)
    selected = sys.argv[2].split(",") if len(sys.argv) > 2 else ["add", "mul", "mul7", "mul2", "rsqrt", "e4m3", "e5m2", "bf16"]
    passed = True
    if "add" in selected:
        passed = run("add", add_pairs(rng, count)) and passed
    if "mul" in selected:
        passed = run("mul", mul_pairs(rng, count)) and passed
    if "mul7" in selected:
        passed = run("mul7", [(a, b & 0xFFFF0000) for a, b in mul_pairs(rng, count)]) and passed
    if "mul2" in selected:
        passed = run("mul2", [(a, b & 0xFFE00000) for a, b in mul_pairs(rng, count)]) and passed
    if "rsqrt" in selected:
        passed = run("rsqrt", rsqrt_operands(rng, count)) and passed
    if "e4m3" in selected:
        passed = run("e4m3", e4m3_operands(rng, count)) and passed
    if "e5m2" in selected:
        passed = run("e5m2", [(code, scale) for code in range(256) for scale in range(256)]) and passed
    if "bf16" in selected:
        values = [random_operand(rng) for _ in range(count)]
        values += [0x7F7FFFFF, 0x7F7F8000, 0x7F7F7FFF, 0x3F808000, 0x3F818000, 0x7FC00000, 0xFF800001, 0x00008000]
        passed = run("bf16", [(x, 0) for x in values]) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
