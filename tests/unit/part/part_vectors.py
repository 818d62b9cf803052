"""Partition-level vectors from the reference model: partition 0's in stream and its expected out beats."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import beats as fmt  # noqa: E402
from model.beats import COEFFICIENT, PARTS, T  # noqa: E402
from model.opu import Cluster  # noqa: E402

# hold codes for the bench's driver
SEND = 0
AFTER_PARTIAL = 1
AFTER_ACK = 2

GRADIENTS = [0x3C, 0x38, 0xB4, 0x44, 0xC0, 0x30, 0x00, 0x80, 0x4B, 0xCB]
WEIGHTS = [0x3F800000, 0xBF000000, 0x3E800000, 0x40400000, 0xC1200000]


def configuration(rng, tensor):
    return dict(learning_rate=rng.choice([0x3D800000, 0x3C23D70A]), beta1=rng.choice([0x3F666666, 0x3F000000]),
                beta2=rng.choice([0x3F7FBE77, 0x3F400000]), epsilon=0x322BCC77, tensor=tensor,
                weight_decay=0x3C23D70A, bias_correction1=rng.choice([0x3F800000, 0x40000000]),
                bias_correction2=rng.choice([0x3F800000, 0x40800000]), threshold=rng.choice([0x3F800000, 0x41200000]))


def stream(rng, lanes, tiles_list, skip_all):
    builder = fmt.StreamBuilder(lanes)
    for index, tiles in enumerate(tiles_list):
        count = tiles * T * PARTS * lanes - rng.randrange(0, 600)
        codes = [rng.choice(GRADIENTS) for _ in range(count)]
        if skip_all:
            codes[rng.randrange(count)] = 0x7F
        states = [fmt.state_word(rng.choice(WEIGHTS) ^ rng.randrange(1 << 12), rng.randrange(1 << 15),
                                 rng.randrange(1 << 14)) for _ in range(count)]
        pads = rng.sample(range(count), 40)
        builder.tensor(codes, [rng.choice([120, 127, 130]) for _ in range(-(-count // 32))], states,
                       configuration(rng, (5 * index + 3) % 64), pads=pads)
    builder.idle()
    return builder.beats()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", default="1,2,1")
    parser.add_argument("--skip", action="store_true", help="every tensor carries a NaN gradient")
    parser.add_argument("--reserved", type=int, default=0, help="reserved-kind beats spread over the stream")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    tiles_list = [int(value) for value in arguments.tiles.split(",")]
    beats = stream(rng, arguments.lanes, tiles_list, arguments.skip)

    cluster = Cluster(arguments.lanes)
    inputs = []
    data = []
    control = []
    for beat in beats:
        partition_beat = fmt.split_fabric(beat)[0]
        records = len(cluster.tensor_records)
        amax_records = len(cluster.weight_amax_records)
        out = cluster.push(beat)
        inputs.append((SEND, partition_beat))
        if out is not None:
            data.append(fmt.split_fabric(out)[0])
        if len(cluster.weight_amax_records) > amax_records:
            record = cluster.weight_amax_records[-1]
            control.append(fmt.weight_amax_beat(record.partition_amax[0], record.tensor))
        if len(cluster.tensor_records) > records:
            record = cluster.tensor_records[-1]
            control.append(fmt.partial_beat(record.partials[0], record.partition_amax[0]))
            control.append(fmt.acknowledge_beat(record.tensor))
            inputs.append((AFTER_PARTIAL, cluster.coefficient_beat(record)))
            inputs.append(None)
    # the beat after each coefficient waits for the acknowledge
    sequence = []
    hold_next = False
    for item in inputs:
        if item is None:
            hold_next = True
            continue
        code, value = item
        if hold_next:
            code = AFTER_ACK
            hold_next = False
        sequence.append((code, value))

    # reserved kinds are consumed without effect, also in the middle of a pass
    for _ in range(arguments.reserved):
        position = rng.randrange(1, len(sequence))
        if sequence[position][0] == SEND:
            beat = fmt.partition_beat(rng.choice([5, 6, 7]) | (rng.getrandbits(13) << 3), rng.getrandbits(144))
            sequence.insert(position, (SEND, beat))

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "in.hex"), "w") as handle:
        for code, value in sequence:
            handle.write(f"{code:01x}{value:040x}\n")
    with open(os.path.join(arguments.directory, "data.hex"), "w") as handle:
        for value in data:
            handle.write(f"{value:040x}\n")
    with open(os.path.join(arguments.directory, "control.hex"), "w") as handle:
        for value in control:
            handle.write(f"{value:040x}\n")
    with open(os.path.join(arguments.directory, "counts.txt"), "w") as handle:
        handle.write(f"{len(sequence)} {len(data)} {len(control)}\n")
    coefficient_count = sum(1 for _, value in sequence if value & 7 == COEFFICIENT)
    print(f"{len(sequence)} in beats, {len(data)} data beats, {len(control)} control beats, "
          f"{coefficient_count} coefficients, skips {[r.skip for r in cluster.tensor_records]}")


if __name__ == "__main__":
    main()
