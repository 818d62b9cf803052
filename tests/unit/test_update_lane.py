"""Random tensors, state words, scalars, padding, skip and stalls through opu_update_lane, checked against the reference."""

import os
import random
import struct
import subprocess
import sys

from fp_reference import bf16_round, fp32_add, is_nan, negate, update_element

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "lanes", "update_lane")
LATENCY = 41

SOURCES = [
    "opu_clock_gate.sv", "opu_increment.sv", "opu_prefix_adder.sv", "opu_carry_save_multiplier.sv", "opu_fp32_add.sv", "opu_fp32_mul.sv", "opu_rsqrt_table.sv",
    "opu_rsqrt.sv", "opu_e4m3_encode.sv", "opu_e5m2_decode.sv", "opu_bf16_round.sv", "opu_update_lane.sv",
]


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def random_config(rng):
    one = f32(1.0)
    beta1 = f32(rng.uniform(0.8, 0.99))
    beta2 = f32(rng.uniform(0.95, 0.9999))
    config = {
        "lr": f32(10 ** rng.uniform(-5, -2)),
        "beta1": beta1,
        "one_minus_beta1": fp32_add(one, negate(beta1)),
        "beta2": beta2,
        "one_minus_beta2": fp32_add(one, negate(beta2)),
        "eps": f32(10 ** rng.uniform(-10, -6)) if rng.random() < 0.9 else 0,
        "wd": f32(rng.uniform(0, 0.1)),
        "bc1": f32(rng.uniform(1, 10)),
        "bc2": f32(rng.uniform(1, 1000)),
        "coef": f32(rng.uniform(0.01, 1.0)) if rng.random() < 0.7 else f32(1.0),
        "skip": 1 if rng.random() < 0.1 else 0,
        "out_scale": 127 + rng.randint(-15, 0),
    }
    if rng.random() < 0.15:
        # raw bit patterns reach the special cases of every unit
        for key in ("lr", "beta1", "one_minus_beta1", "beta2", "one_minus_beta2", "eps", "wd", "bc1", "bc2", "coef"):
            if rng.random() < 0.3:
                config[key] = rng.getrandbits(32)
        if rng.random() < 0.3:
            config["out_scale"] = rng.randint(0, 254)
    return config


def random_word(rng):
    if rng.random() < 0.05:
        return rng.getrandbits(64)
    w = f32(rng.gauss(0, 0.1))
    m = bf16_round(f32(rng.gauss(0, 1e-3)))
    v = bf16_round(f32(abs(rng.gauss(0, 1e-5))))
    return (w << 32) | (m << 16) | v


def build_stimulus(rng, tensor_count):
    steps = []
    configs = []
    for tensor in range(tensor_count):
        bank = tensor % 2
        configs.append(random_config(rng))
        for _ in range(rng.choice([0, 0, rng.randint(1, 60)])):
            steps.append({"code": rng.getrandbits(8), "scale": rng.getrandbits(8), "update": 0, "last": 0,
                          "bank": rng.getrandbits(1), "start": 0, "tensor": 0, "word": random_word(rng)})
        count = rng.randint(45, 160)
        padding_tail = rng.choice([0, 0, rng.randint(1, 5)])
        for index in range(count):
            padded = index >= count - padding_tail or rng.random() < 0.05
            scale = 127 + rng.randint(-12, 4)
            if rng.random() < 0.02:
                scale = rng.choice([255, 0, 254, rng.getrandbits(8)])
            steps.append({"code": rng.getrandbits(8), "scale": scale, "update": 0 if padded else 1,
                          "last": 1 if index == count - 1 else 0, "bank": bank, "start": 1 if index == 0 else 0,
                          "tensor": tensor, "word": random_word(rng)})
    for _ in range(LATENCY + 5):
        steps.append({"code": 0, "scale": 0, "update": 0, "last": 0, "bank": 0, "start": 0, "tensor": 0,
                      "word": random_word(rng)})
    return steps, configs


def expected_outputs(steps, configs):
    outputs = []
    running = 0
    for step in steps:
        if step["update"]:
            config = configs[step["tensor"]]
            word, code = update_element(step["word"], step["code"], step["scale"], config, config["skip"])
            weight = word >> 32
            if not is_nan(weight) and (weight & 0x7FFFFFFF) > running:
                running = weight & 0x7FFFFFFF
        else:
            word, code = step["word"], 0
        outputs.append((word, code, step["update"], step["last"], step["bank"], running, step["last"]))
        if step["last"]:
            running = 0
    return outputs


def write_files(steps, configs, gaps):
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "steps.hex"), "w") as handle:
        for step in steps:
            flags = step["update"] | (step["last"] << 1) | (step["bank"] << 2) | (step["start"] << 3)
            handle.write(f"{step['code']:02x}{step['scale']:02x}{flags:02x}{step['tensor']:04x}{step['word']:016x}\n")
    with open(os.path.join(BUILD, "configs.hex"), "w") as handle:
        for c in configs:
            fields = [c["lr"], c["beta1"], c["one_minus_beta1"], c["beta2"], c["one_minus_beta2"], c["eps"], c["wd"],
                      c["bc1"], c["bc2"], c["coef"]]
            handle.write("".join(f"{x:08x}" for x in fields) + f"{c['skip']:02x}{c['out_scale']:02x}\n")
    with open(os.path.join(BUILD, "gaps.hex"), "w") as handle:
        for gap in gaps:
            handle.write(f"{gap:02x}\n")


def build(step_count, tensor_count):
    folder = os.path.join(BUILD, "obj")
    command = [
        "verilator", "--binary", "-j", "4", "--top-module", "tb_update_lane", "-Wno-fatal", "-Wno-lint",
        "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--Mdir", folder,
        f"-GSTEPS=\"{os.path.join(BUILD, 'steps.hex')}\"", f"-GCONFIGS=\"{os.path.join(BUILD, 'configs.hex')}\"",
        f"-GGAPS=\"{os.path.join(BUILD, 'gaps.hex')}\"", f"-GSTEP_COUNT={step_count}", f"-GTENSOR_COUNT={tensor_count}",
    ]
    command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    command.append(os.path.join(ROOT, "tests", "unit", "tb_update_lane.sv"))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "Vtb_update_lane")


def compare(lines, outputs):
    errors = 0
    checked = 0
    seen = 0
    for line in lines:
        if not line.startswith("OUT "):
            continue
        fields = line.split()
        step = int(fields[1])
        got = (int(fields[2], 16), int(fields[3], 16), int(fields[4]), int(fields[5]), int(fields[6]),
               int(fields[7], 16), int(fields[8]))
        seen += 1
        if step < LATENCY:
            # after reset only the flags, the byte and the amax are defined
            expected = (0, 0, 0, 0, 0)
            actual = (got[1], got[2], got[3], got[5], got[6])
        else:
            expected = outputs[step - LATENCY]
            actual = got
        checked += 1
        if actual != expected:
            errors += 1
            if errors <= 10:
                print(f"step {step}: got {actual} expected {expected}")
    return errors, checked, seen


def main():
    seeds = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    tensors = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    total_errors = 0
    binary = None
    for seed in range(seeds):
        rng = random.Random(100 + seed)
        steps, configs = build_stimulus(rng, tensors)
        style = seed % 3
        if style == 0:
            gaps = [0] * len(steps)
        elif style == 1:
            gaps = [rng.choice([0, 0, 1, 2, 3]) for _ in steps]
        else:
            gaps = [rng.choice([0, 0, 0, 1, rng.randint(1, 12)]) for _ in steps]
        # the bench's arrays are sized by parameters, so every seed uses the same sizes
        write_files(steps, configs, gaps)
        binary = build(len(steps), len(configs))
        result = subprocess.run([binary], capture_output=True, text=True, cwd=BUILD)
        outputs = expected_outputs(steps, configs)
        errors, checked, seen = compare(result.stdout.splitlines(), outputs)
        updated = sum(step["update"] for step in steps)
        print(f"seed {seed}: {len(steps)} steps, {updated} updated elements, {sum(gaps)} stall cycles, "
              f"{checked} outputs checked, {errors} errors")
        if seen != len(steps) or "DONE" not in result.stdout:
            print("bench did not finish")
            errors += 1
        total_errors += errors
    print("UNIT PASS" if total_errors == 0 else "UNIT FAIL")
    sys.exit(0 if total_errors == 0 else 1)


if __name__ == "__main__":
    main()
