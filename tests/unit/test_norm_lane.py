"""Pass-1 tensors with gaps through opu_norm_lane, checked against the reference sums and amax."""

import os
import random
import subprocess
import sys

from fp_reference import NAN, decode_e5m2, fp32_add, fp32_mul, is_nan

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "lanes", "norm_lane")
LATENCY = 7

SOURCES = ["opu_clock_gate.sv", "opu_increment.sv", "opu_prefix_adder.sv", "opu_fp32_add.sv", "opu_e5m2_decode.sv", "opu_norm_lane.sv"]


def reference(elements):
    sums = [0, 0]
    amax = 0
    amax_nan = False
    for n, (code, scale) in enumerate(elements):
        g = decode_e5m2(code, scale)
        sums[n % 2] = fp32_add(sums[n % 2], fp32_mul(g, g))
        if is_nan(g):
            amax_nan = True
        elif (g & 0x7FFFFFFF) > amax:
            amax = g & 0x7FFFFFFF
    return fp32_add(sums[0], sums[1]), NAN if amax_nan else amax


def random_element(rng, style):
    if style == "large":
        return rng.getrandbits(8), rng.randint(120, 200)
    if style == "raw":
        return rng.getrandbits(8), rng.getrandbits(8)
    code = rng.getrandbits(8)
    while (code >> 2) & 0x1F == 31 and rng.random() < 0.9:
        code = rng.getrandbits(8)
    return code, 127 + rng.randint(-20, 20)


def tensor_cycles(rng, elements, gap_probability, end_with_element):
    cycles = []
    for index, (code, scale) in enumerate(elements):
        while rng.random() < gap_probability:
            cycles.append((0, 0, rng.getrandbits(8), rng.getrandbits(8)))
        last = index == len(elements) - 1
        cycles.append((1, 1 if last and end_with_element else 0, code, scale))
    if not elements or not end_with_element:
        for _ in range(rng.choice([0, 0, 1, 3])):
            cycles.append((0, 0, rng.getrandbits(8), rng.getrandbits(8)))
        cycles.append((0, 1, rng.getrandbits(8), rng.getrandbits(8)))
    return cycles


def build_stimulus(rng, tensor_count):
    tensors = []
    cycles = []
    ends = []

    # 2^12 squared is 2^24, where adding 1 is lost to rounding: the sums must follow the element index
    big = (0b0_11011_00, 127)
    one = (0b0_01111_00, 127)
    for gap in (0, 1, 2, 3):
        elements = [big, one, one]
        tensors.append(elements)
        run = [(1, 0) + elements[0], (1, 0) + elements[1]] + [(0, 0, 0, 0)] * gap + [(1, 1) + elements[2]]
        cycles += run
        ends.append(len(cycles) - 1)
        cycles += [(0, 0, 0, 0)] * (LATENCY + 1)

    for _ in range(tensor_count):
        style = rng.choice(["normal", "normal", "large", "raw"])
        count = rng.choice([0, 1, 2, 3, rng.randint(4, 40), rng.randint(40, 300)])
        elements = [random_element(rng, style) for _ in range(count)]
        tensors.append(elements)
        run = tensor_cycles(rng, elements, rng.choice([0, 0.1, 0.5]), rng.random() < 0.5)
        cycles += [(v, e, c, s) for v, e, c, s in run]
        ends.append(len(cycles) - 1)
        # the next tensor may start in the cycle after total_valid
        cycles += [(0, 0, rng.getrandbits(8), rng.getrandbits(8))] * (LATENCY + rng.choice([1, 1, 2, 5]))
    return tensors, cycles, ends


def main():
    tensor_count = int(sys.argv[1]) if len(sys.argv) > 1 else 400
    rng = random.Random(7)
    tensors, cycles, ends = build_stimulus(rng, tensor_count)
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, "cycles.hex")
    with open(path, "w") as handle:
        for valid, end, code, scale in cycles:
            handle.write(f"{(end << 1) | valid:02x}{code:02x}{scale:02x}\n")
    folder = os.path.join(BUILD, "obj")
    command = [
        "verilator", "--binary", "-j", "4", "--top-module", "tb_norm_lane", "-Wno-fatal", "-Wno-lint",
        "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--Mdir", folder, f"-GCYCLES=\"{path}\"",
        f"-GCYCLE_COUNT={len(cycles)}",
    ]
    command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    command.append(os.path.join(ROOT, "tests", "unit", "tb_norm_lane.sv"))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(folder, "Vtb_norm_lane")], capture_output=True, text=True)
    totals = [line.split() for line in result.stdout.splitlines() if line.startswith("TOTAL ")]
    errors = 0
    if len(totals) != len(tensors) or "DONE" not in result.stdout:
        print(f"{len(totals)} totals for {len(tensors)} tensors")
        errors += 1
    for index, (elements, end, fields) in enumerate(zip(tensors, ends, totals)):
        expected = reference(elements)
        got = (int(fields[2], 16), int(fields[3], 16))
        cycle = int(fields[1])
        if got != expected or cycle != end + LATENCY:
            errors += 1
            if errors <= 10:
                print(f"tensor {index} ({len(elements)} elements): got {got[0]:08x} {got[1]:08x} at cycle {cycle}, "
                      f"expected {expected[0]:08x} {expected[1]:08x} at cycle {end + LATENCY}")
    print(f"{len(tensors)} tensors, {sum(len(t) for t in tensors)} elements, {len(cycles)} cycles, {errors} errors")
    print("UNIT PASS" if errors == 0 else "UNIT FAIL")
    sys.exit(0 if errors == 0 else 1)


if __name__ == "__main__":
    main()
