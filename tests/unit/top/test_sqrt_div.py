import random

import fp32_reference as reference
import harness

SOURCES = ["rtl/opu_clock_gate.sv", "rtl/opu_fp32_sqrt.sv", "rtl/opu_fp32_div.sv",
           "tests/unit/top/opu_fp32_sqrt_div_tb.sv"]


def special_operands():
    words = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
             0xFFFFFFFF, 0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x00800000, 0x7F7FFFFF, 0x40000000, 0xBF800000]
    return words


def random_operand(generator):
    kind = generator.random()
    if kind < 0.7:
        return generator.randrange(0x00800000, 0x7F800000)
    if kind < 0.8:
        return generator.randrange(1 << 32)
    exponent = generator.choice([1, 2, 126, 127, 128, 253, 254])
    return (exponent << 23) | generator.choice([0, 1, 0x7FFFFF, 0x400000, generator.randrange(1 << 23)])


def test_sqrt_and_divide():
    generator = random.Random(20261221)
    sqrt_rows = []
    operands = special_operands() + [random_operand(generator) for _ in range(3000)]
    for a in operands:
        sqrt_rows.append(f"{a:08x}{reference.sqrt(a):08x}")
    div_rows = []
    pairs = [(a, b) for a in special_operands() for b in special_operands()]
    pairs += [(random_operand(generator), random_operand(generator)) for _ in range(3000)]
    # quotients near the flush and overflow limits
    pairs += [(generator.randrange(0x00800000, 0x01000000), generator.randrange(0x3F800000, 0x40000000))
              for _ in range(200)]
    pairs += [(generator.randrange(0x7F000000, 0x7F800000), generator.randrange(0x3E800000, 0x3F800000))
              for _ in range(200)]
    for a, b in pairs:
        div_rows.append(f"{a:08x}{b:08x}{reference.divide(a, b):08x}")
    sqrt_path = harness.write_vectors("sqrt_div", "sqrt.hex", sqrt_rows)
    div_path = harness.write_vectors("sqrt_div", "div.hex", div_rows)
    binary = harness.build("sqrt_div", "opu_fp32_sqrt_div_tb", SOURCES)
    output = harness.run(binary, [f"+sqrt={sqrt_path}", f"+sqrt_count={len(sqrt_rows)}", f"+div={div_path}",
                                  f"+div_count={len(div_rows)}"])
    assert "0 errors" in output
