import random

import fp32_reference as reference
import harness

SOURCES = ["rtl/opu_clock_gate.sv", "rtl/opu_fp32_add.sv", "rtl/opu_fp32_sqrt.sv", "rtl/opu_fp32_div.sv",
           "rtl/opu_norm_unit.sv", "tests/unit/top/opu_norm_unit_tb.sv"]


def square_sum_partial(generator):
    kind = generator.random()
    if kind < 0.05:
        return 0
    if kind < 0.1:
        return generator.choice([0x7F800000, 0x7F7FFFFF, 0x00800000, 0x00000001])
    return generator.randrange(0x20000000, 0x60000000)


def test_norm_unit():
    generator = random.Random(7)
    rows = []
    for index in range(1500):
        partials = [square_sum_partial(generator) for _ in range(8)]
        if index % 50 == 0:
            partials = [0] * 8
        threshold = generator.choice([0x3F800000, 0x40A00000, generator.randrange(0x30000000, 0x50000000),
                                      generator.randrange(1 << 32)])
        non_finite = 1 if generator.random() < 0.05 else 0
        coefficient, skip = reference.clip_coefficient(partials, non_finite, threshold)
        word = 0
        for partial in reversed(partials):
            word = (word << 32) | partial
        word = (word << 32) | threshold
        word = (word << 8) | (non_finite << 4) | (coefficient >> 28)
        word = (word << 32) | ((coefficient & 0x0FFFFFFF) << 4) | skip
        rows.append(f"{word:082x}")
    path = harness.write_vectors("norm_unit", "vectors.hex", rows)
    binary = harness.build("norm_unit", "opu_norm_unit_tb", SOURCES)
    output = harness.run(binary, [f"+vectors={path}", f"+count={len(rows)}"])
    assert "0 errors" in output
