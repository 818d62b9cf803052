"""Beat streams for the top's unit bench, and the data beats the stand-in partitions return for them."""

import random

import fp32_reference as reference

IDLE, CONFIGURATION, PASS1, PASS2, RESERVED = 0, 1, 2, 3, 5


def slice_beat(kind, last=0, scale=0, mark=0, gradient=0, word=0):
    return kind | (last << 3) | (scale << 4) | (mark << 12) | (gradient << 16) | (word << 24)


def fabric_beat(slices):
    value = 0
    for index, part in enumerate(slices):
        value |= part << (160 * index)
    return value


def random_sum(generator):
    choice = generator.random()
    if choice < 0.05:
        return 0
    if choice < 0.08:
        return 0x7F000000
    return generator.randrange(0x30000000, 0x48000000)


def random_gradient_amax(generator):
    choice = generator.random()
    if choice < 0.03:
        return 0x7FC00001
    if choice < 0.05:
        return 0x7F800000
    return generator.randrange(0x30000000, 0x48000000)


def random_weight_amax(generator):
    choice = generator.random()
    if choice < 0.05:
        return 0x7FC00000
    if choice < 0.08:
        return 0
    if choice < 0.1:
        return 0x7F800000
    return generator.randrange(0x00000000, 0x7F800000)


class Stream:
    def __init__(self, seed, tensors, lanes=1):
        self.generator = random.Random(seed)
        self.inputs = []
        self.outputs = []
        self.coefficients = []
        self.history = {}
        self.fields = 0
        for _ in range(tensors):
            self.tensor()
        for _ in range(40):
            self.step([slice_beat(IDLE, word=self.generator.getrandbits(64)) for _ in range(8)])

    def step(self, slices):
        self.inputs.append(fabric_beat(slices))
        outputs = []
        coefficient = self.fields & 0xFFFFFFFF
        scale = (self.fields >> 32) & 0xFF
        skip = (self.fields >> 40) & 1
        tensor = (self.fields >> 41) & 0x3F
        mixed = (coefficient << 32) | (scale << 8) | (skip << 6) | tensor
        for part in slices:
            last = (part >> 3) & 1
            block_scale = (part >> 4) & 0xFF
            mark = (part >> 12) & 1
            gradient = (part >> 16) & 0xFF
            word = (part >> 24) & ((1 << 64) - 1)
            outputs.append(last << 3 | block_scale << 4 | mark << 12 | (1 - mark) << 14 | gradient << 16
                           | (word ^ mixed) << 24)
        self.outputs.append(fabric_beat(outputs))

    def tensor(self):
        generator = self.generator
        number = generator.randrange(4)
        threshold = generator.randrange(0x3F000000, 0x45000000)
        page0 = [CONFIGURATION | (generator.getrandbits(128) << 16) | (number << 144) for _ in range(8)]
        page1 = [CONFIGURATION | (1 << 4) | (generator.getrandbits(128) << 16) for _ in range(8)]
        page1[0] = (page1[0] & ~(0xFFFFFFFF << 112)) | (threshold << 112)
        self.inputs.append(fabric_beat(page0))
        self.inputs.append(fabric_beat(page1))
        if generator.random() < 0.3:
            self.inputs.append(fabric_beat([RESERVED | (generator.getrandbits(100) << 16)] * 8))

        beats = generator.randrange(40, 80)
        sums = [random_sum(generator) for _ in range(8)]
        amaxes = [random_gradient_amax(generator) for _ in range(8)]
        weights = [random_weight_amax(generator) for _ in range(8)]
        for index in range(beats):
            last = index == beats - 1
            slices = []
            for part in range(8):
                word = (sums[part] << 32 | amaxes[part]) if last else generator.getrandbits(64)
                slices.append(slice_beat(PASS1, last, generator.getrandbits(8), generator.getrandbits(1),
                                         generator.getrandbits(8), word))
            self.step(slices)

        non_finite = any((amax >> 23) & 0xFF == 0xFF for amax in amaxes)
        coefficient, skip = reference.clip_coefficient(sums, non_finite, threshold)
        valid, entries = self.history.get(number, (False, [0] * 16))
        scale = reference.output_scale_code(entries, valid)
        self.fields = coefficient | scale << 32 | skip << 40 | number << 41
        self.coefficients.append((number, coefficient, scale, skip))

        for index in range(beats):
            last = index == beats - 1
            slices = []
            for part in range(8):
                word = (weights[part] << 32 | generator.getrandbits(32)) if last else generator.getrandbits(64)
                slices.append(slice_beat(PASS2, last, generator.getrandbits(8), generator.getrandbits(1),
                                         generator.getrandbits(8), word))
            self.step(slices)

        finite = [weight & 0x7FFFFFFF for weight in weights if not reference.is_nan(weight)]
        entry = reference.history_entry(max(finite, default=0))
        entries = [entry] + (entries[:15] if valid else [0] * 15)
        self.history[number] = (True, entries)
        for _ in range(generator.randrange(0, 4)):
            self.step([slice_beat(IDLE, word=generator.getrandbits(64)) for _ in range(8)])
