import random
import unittest
from collections import defaultdict

from model import beats as fmt
from model import numbers as fp
from model.beats import L, PARTS, T
from model.opu import Cluster, run, update_element, Bank

ONE = 0x3F800000

# scalars of tensor A, chosen so that the update rounds in few places
CONFIG_A = dict(learning_rate=0x3D800000, beta1=0x3F000000, beta2=0x3F400000, epsilon=0x00000000, tensor=3,
                weight_decay=0x3E800000, bias_correction1=0x40000000, bias_correction2=0x40800000,
                threshold=0x40000000)
CONFIG_B = dict(learning_rate=0x3F000000, beta1=0x3F666666, beta2=0x3F7FBE77, epsilon=0x322BCC77, tensor=3,
                weight_decay=0x3C23D70A, bias_correction1=0x3F800000, bias_correction2=0x3F800000,
                threshold=0x3F800000)


def padded_state(e):
    return (0x40000000 + e) << 32 | (e & 0xFFFF) << 16 | 0x5A5A


def two_tensor_stream():
    builder = fmt.StreamBuilder()

    # tensor A: elements 0, 1, 2 and 4095 (partitions 0, 1, 2, 7), gradients 2, -2, 2, -2
    count = T * PARTS
    codes = [0] * count
    codes[0], codes[1], codes[2], codes[count - 1] = 0x40, 0xC0, 0x40, 0xC0
    states = [padded_state(e) for e in range(count)]
    for e in (0, 1, 2, count - 1):
        states[e] = fmt.state_word(ONE, 0, 0)
    pads = [e for e in range(3, count - 1)]
    builder.tensor(codes, [127] * (count // 32), states, CONFIG_A, pads=pads)

    # tensor B: an infinite gradient, so the tensor is skipped
    codes = [0x7C, 0x3C, 0x3C, 0x3C]
    states = [fmt.state_word(0x3F800000, 0x1111, 0x2222), fmt.state_word(0xC0400000, 0x3333, 0x4444),
              fmt.state_word(0x3E99999A, 0x5555, 0x6666), fmt.state_word(0x35800000, 0x7777, 0x0888)]
    states += [padded_state(e) for e in range(4, count)]
    builder.tensor(codes, [127], states, CONFIG_B)
    builder.idle()
    return builder.beats()


class TwoTensors(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.beats = two_tensor_stream()
        cls.result = run(cls.beats)
        cls.slices = [fmt.parse_data_beat(beat) for beat in cls.result.data]

    def test_beat_count(self):
        self.assertEqual(len(self.beats), 4 + 5 * T)
        self.assertEqual(len(self.result.data), 5 * T)

    def test_norm_records(self):
        a, b = self.result.tensors
        self.assertEqual(a.tensor, 3)
        self.assertEqual(a.partials, [0x40800000, 0x40800000, 0x40800000, 0, 0, 0, 0, 0x40800000])
        self.assertEqual(a.square_sum, 0x41800000)
        self.assertEqual(a.amax, 0x40000000)
        self.assertEqual(a.norm, 0x40800000)
        self.assertEqual(a.coefficient, 0x3F000000)
        self.assertEqual(a.skip, 0)
        self.assertEqual(a.scale_code, 127)
        self.assertEqual(b.amax, 0x7F800000)
        self.assertEqual(b.square_sum, 0x7F800000)
        self.assertEqual(b.skip, 1)
        self.assertEqual(b.coefficient, 0)
        self.assertEqual(b.scale_code, 119)

    def test_weights_of_a(self):
        # 0.921875 rounds up to E4M3 0.9375 (0x37), 1.046875 rounds down to 1.0 (0x38)
        beat = self.slices[T + L]
        self.assertEqual([s.weights[0] for s in beat], [0x37, 0x38, 0x37, 0, 0, 0, 0, 0])
        self.assertEqual([s.valid[0] for s in beat], [1, 1, 1, 0, 0, 0, 0, 0])
        self.assertEqual([s.scale for s in beat], [127, 127, 127, 0, 0, 0, 0, 0])
        self.assertEqual([s.last for s in beat], [0] * PARTS)

        beat = self.slices[2 * T - 1 + L]
        self.assertEqual([s.valid[0] for s in beat], [0] * 7 + [1])
        self.assertEqual(beat[7].weights[0], 0x38)
        self.assertEqual(beat[7].scale, 127)
        self.assertEqual([s.last for s in beat], [1] * PARTS)

    def test_drained_state_of_a(self):
        updated_up = fmt.state_word(0x3F6C0000, 0x3F00, 0x3E80)
        updated_down = fmt.state_word(0x3F860000, 0xBF00, 0x3E80)
        beat = self.slices[2 * T]
        self.assertEqual([s.words[0] for s in beat[:4]], [updated_up, updated_down, updated_up, padded_state(3)])
        self.assertEqual([s.empty[0] for s in beat], [0] * PARTS)
        beat = self.slices[3 * T - 1]
        self.assertEqual(beat[7].words[0], updated_down)
        self.assertEqual(beat[0].words[0], padded_state(T * PARTS - 8))

    def test_weights_of_skipped_b(self):
        beat = self.slices[3 * T + L]
        self.assertEqual([s.weights[0] for s in beat[:5]], [0x78, 0xFE, 0x6A, 0x00, 0x00])
        self.assertEqual([s.valid[0] for s in beat], [1, 1, 1, 1, 0, 0, 0, 0])
        self.assertEqual([s.scale for s in beat], [119] * 4 + [0] * 4)
        self.assertEqual([s.last for s in self.slices[4 * T - 1 + L]], [1] * PARTS)

    def test_drained_state_of_b(self):
        beat = self.slices[4 * T]
        self.assertEqual(beat[0].words[0], fmt.state_word(0x3F800000, 0x1111, 0x2222))
        self.assertEqual(beat[1].words[0], fmt.state_word(0xC0400000, 0x3333, 0x4444))
        self.assertEqual(beat[4].words[0], padded_state(4))

    def test_empty_drains(self):
        for step in list(range(0, 2 * T)) + list(range(3 * T, 4 * T)):
            for s in self.slices[step]:
                self.assertEqual((s.empty[0], s.words[0]), (1, 0), step)
        for step in list(range(2 * T, 3 * T)) + list(range(4 * T, 5 * T)):
            for s in self.slices[step]:
                self.assertEqual(s.empty[0], 0, step)

    def test_no_weights_outside_pass2_write_backs(self):
        windows = set(range(T + L, 2 * T + L)) | set(range(3 * T + L, 4 * T + L))
        for step, beat in enumerate(self.slices):
            if step not in windows:
                self.assertTrue(all(s.valid[0] == 0 and s.weights[0] == 0 and s.scale == 0 for s in beat), step)

    def test_weight_amax_and_history(self):
        a, b = self.result.weight_amax
        self.assertEqual((a.tensor, a.step, a.amax, a.entry), (3, 2 * T - 1 + L, 0x3F860000, 0x3F86))
        self.assertEqual(a.history, [0x3F86] + [0] * 15)
        self.assertEqual(b.partition_amax, [0x3F800000, 0x40400000, 0x3E99999A, 0x35800000, 0, 0, 0, 0])
        self.assertEqual((b.amax, b.entry), (0x40400000, 0x4040))
        self.assertEqual(b.history, [0x4040, 0x3F86] + [0] * 14)

    def test_header_layout(self):
        slice0 = fmt.split_fabric(self.result.data[2 * T - 1 + L])[7]
        kind, last, scale, mark, empty = fmt.header_fields(slice0)
        self.assertEqual((kind, last, scale, mark, empty), (0, 1, 127, 1, 0))
        self.assertEqual(slice0 & 0xFFFF, (1 << 3) | (127 << 4) | (1 << 12))
        self.assertEqual(slice0 >> 88, 0)

        # an empty drain at one lane marks bit 14 alone
        self.assertEqual(fmt.split_fabric(self.result.data[0])[0], 1 << 14)

    def test_memory_contents_do_not_matter(self):
        rng = random.Random(5)
        table = [[[rng.getrandbits(64) for _ in range(256)] for _ in range(4)] for _ in range(PARTS)]
        other = run(self.beats, memory_init=lambda p, m, a: table[p][m][a])
        self.assertEqual(other.data, self.result.data)


class BankSwitch(unittest.TestCase):
    def test_tail_of_a_uses_its_own_scalars(self):
        # element 4095 of A is written back during B's pass 1, after B's configuration arrived
        beats = two_tensor_stream()
        result = run(beats)
        word = fmt.parse_data_beat(result.data[3 * T - 1])[7].words[0]
        self.assertEqual(word, fmt.state_word(0x3F860000, 0xBF00, 0x3E80))
        bank = Bank()
        bank.write_page(0, {k: CONFIG_B[k] for k in ("learning_rate", "beta1", "beta2", "epsilon", "tensor")})
        bank.write_page(1, {k: CONFIG_B[k] for k in ("weight_decay", "bias_correction1", "bias_correction2",
                                                      "threshold")})
        bank.coefficient = 0x3F000000
        self.assertNotEqual(update_element(0xC0000000, fmt.state_word(ONE, 0, 0), bank)[0], word)


class Configuration(unittest.TestCase):
    def test_slices_configure_their_own_partition(self):
        # slice 1 carries a larger learning rate than the others, and slice 0 sets the threshold
        fields0 = ("learning_rate", "beta1", "beta2", "epsilon", "tensor")
        fields1 = ("weight_decay", "bias_correction1", "bias_correction2", "threshold")
        page0 = fmt.config_page0_payload(*(CONFIG_A[k] for k in fields0))
        page0_fast = fmt.config_page0_payload(0x3F000000, *(CONFIG_A[k] for k in fields0[1:]))
        page1 = fmt.config_page1_payload(*(CONFIG_A[k] for k in fields1))
        page1_other = fmt.config_page1_payload(CONFIG_A["weight_decay"], CONFIG_A["bias_correction1"],
                                               CONFIG_A["bias_correction2"], 0x3F800000)
        builder = fmt.StreamBuilder()
        builder.raw(fmt.config_beat(0, [page0, page0_fast] + [page0] * 6))
        builder.raw(fmt.config_beat(1, [page1] + [page1_other] * 7))
        builder.tensor([0x40] * 16, [127], [fmt.state_word(ONE, 0, 0)] * 16)
        builder.idle()
        result = run(builder.beats())
        self.assertEqual(result.tensors[0].norm, 0x41000000)
        self.assertEqual(result.tensors[0].coefficient, 0x3E800000)

        expected = []
        for learning_rate in (CONFIG_A["learning_rate"], 0x3F000000):
            bank = Bank()
            bank.write_page(0, dict(CONFIG_A, learning_rate=learning_rate))
            bank.coefficient = 0x3E800000
            bank.scale_code = 127
            expected.append(update_element(0x40000000, fmt.state_word(ONE, 0, 0), bank)[0])
        self.assertNotEqual(expected[0], expected[1])
        words = [s.words[0] for s in fmt.parse_data_beat(result.data[2 * T])]
        self.assertEqual(words, [expected[0], expected[1]] + [expected[0]] * 6)

    def test_reserved_kinds_are_no_operations(self):
        beats = two_tensor_stream()
        reserved = [fmt.fabric_beat([fmt.partition_beat(fmt.header(kind, 1, 0x55, 3), (1 << 144) - 1)] * PARTS)
                    for kind in (4, 5, 6, 7)]
        mixed = []
        for i, beat in enumerate(beats):
            if i % 700 == 3:
                mixed.extend(reserved)
            mixed.append(beat)
        self.assertEqual(len(mixed), len(beats) + 4 * 4)
        self.assertEqual(run(mixed).data, run(beats).data)


class GapExample(unittest.TestCase):
    def test_sum_follows_element_index(self):
        # partition 0 sees 4096, 1, padding, 1: S0 = 4096**2 + 1 = 2**24 after rounding, S1 = 1
        builder = fmt.StreamBuilder()
        config = dict(CONFIG_A, threshold=0x46000000)
        codes = [0] * 25
        codes[0], codes[8], codes[24] = 0x6C, 0x3C, 0x3C
        pads = [e for e in range(25) if e not in (0, 8, 24)]
        builder.tensor(codes, [127], [0] * 25, config, pads=pads)
        builder.idle()
        record = run(builder.beats()).tensors[0]
        self.assertEqual(record.partials, [0x4B800000] + [0] * 7)
        self.assertEqual(record.square_sum, 0x4B800000)
        self.assertEqual(record.norm, 0x45800000)
        self.assertEqual(record.coefficient, ONE)


class MemorySchedule(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(9)
        builder = fmt.StreamBuilder()
        builder.idle()
        for count in (T * PARTS, 5000):
            codes = [rng.choice([0x3C, 0x38, 0xB4, 0x44]) for _ in range(count)]
            states = [fmt.state_word(rng.choice([ONE, 0xBF000000]), 0, 0) for _ in range(count)]
            builder.tensor(codes, [120] * (-(-count // 32)), states, CONFIG_A)
        builder.idle()
        cls.steps = builder.steps
        cls.cluster = Cluster(trace=True)
        cls.data = [cls.cluster.push(beat) for beat in builder.beats()]
        cls.log = cls.cluster.partitions[0].access_log

    def test_one_access_per_memory_and_step(self):
        per_step = defaultdict(lambda: defaultdict(int))
        for step, memory, _, _, _, _ in self.log:
            per_step[step][memory] += 1
        self.assertEqual(len(per_step), self.steps)
        for step in range(self.steps):
            counts = per_step[step]
            self.assertTrue(all(value == 1 for value in counts.values()), step)
            # no write-back exists in the first L steps after reset
            self.assertEqual(len(counts), 3 if step < L else 4, step)

    def test_order_at_each_address(self):
        sequence = defaultdict(list)
        for step, memory, operation, address, tile, word in self.log:
            self.assertEqual(address, word >> 1)
            self.assertEqual(memory, 2 * (tile & 1) + (word & 1))
            sequence[(memory, address)].append((operation, tile, step))
        cycle = ["fill", "read", "write-back", "drain"]
        for key, operations in sequence.items():
            first_fill = next(i for i, item in enumerate(operations) if item[0] == "fill")
            tail = operations[first_fill:]
            tile = tail[0][1]
            for i, (operation, op_tile, _) in enumerate(tail):
                self.assertEqual(operation, cycle[i % 4], key)
                self.assertEqual(op_tile, tile + 2 * (i // 4), key)
            steps = [item[2] for item in tail]
            self.assertEqual(steps, sorted(steps), key)

    def test_write_back_before_drain_and_fill_after(self):
        events = {}
        for step, _, operation, _, tile, word in self.log:
            events[(operation, tile, word)] = step
        for tile in range(1, self.steps // T - 1):
            for word in range(T):
                read = events[("read", tile, word)]
                write_back = events[("write-back", tile, word)]
                drain = events[("drain", tile, word)]
                self.assertEqual(write_back, read + L)
                self.assertEqual(drain, (tile + 1) * T + word)
                self.assertLess(write_back, drain)
                if drain + L < self.steps:
                    self.assertEqual(events[("fill", tile + 2, word)], drain + L)
                self.assertLess(events[("fill", tile, word)], read)

    def test_every_step_has_a_data_beat(self):
        self.assertEqual(sum(beat is not None for beat in self.data), self.steps)


class Reset(unittest.TestCase):
    def test_reset_in_mid_traffic(self):
        beats = two_tensor_stream()
        fresh = run(beats)

        # run into the second tensor, then reset and start again
        cluster = Cluster()
        for beat in beats[:3 * T + 100]:
            cluster.push(beat)
        self.assertEqual(cluster.history_valid[3], 1)
        cluster.reset()
        self.assertEqual(cluster.history_valid[3], 0)
        data = [out for out in (cluster.push(beat) for beat in beats) if out is not None]
        self.assertEqual(data, fresh.data)
        self.assertEqual(cluster.tensor_records[0].scale_code, 127)


def golden(lanes, count, seed):
    """Direct per-element computation of a one-tensor run, written without the step schedule."""
    rng = random.Random(seed)
    codes = [rng.randrange(256) & 0x7B for _ in range(count)]
    scales = [rng.randint(112, 130) for _ in range(-(-count // 32))]
    weights = [fp.fp32_round(rng.getrandbits(1), rng.getrandbits(24) | 1 << 23, -23 - rng.randint(0, 4))
               for _ in range(count)]
    states = [fmt.state_word(w, rng.getrandbits(14), rng.getrandbits(14)) for w in weights]
    config = dict(learning_rate=0x3A83126F, beta1=0x3F666666, beta2=0x3F7FBE77, epsilon=0x322BCC77, tensor=11,
                  weight_decay=0x3C23D70A, bias_correction1=0x3FC00000, bias_correction2=0x3F900000,
                  threshold=0x3F800000)

    # norm: partial sums by element index within each lane
    width = PARTS * lanes
    lane_sums = {}
    lane_amax = {}
    for e in range(count):
        key = ((e // lanes) % PARTS, e % lanes)
        g = fp.e5m2_decode(codes[e], scales[e // 32])
        sums = lane_sums.setdefault(key, [0, 0, 0])
        sums[sums[2] & 1] = fp.fp32_add(sums[sums[2] & 1], fp.fp32_mul(g, g))
        sums[2] += 1
        lane_amax[key] = max(lane_amax.get(key, 0), g & 0x7FFFFFFF)
    partials = []
    for p in range(PARTS):
        total = None
        for lane in range(lanes):
            s = lane_sums.get((p, lane), [0, 0, 0])
            lane_total = fp.fp32_add(s[0], s[1])
            total = lane_total if total is None else fp.fp32_add(total, lane_total)
        partials.append(total)
    q = partials
    square_sum = fp.fp32_add(fp.fp32_add(fp.fp32_add(q[0], q[1]), fp.fp32_add(q[2], q[3])),
                             fp.fp32_add(fp.fp32_add(q[4], q[5]), fp.fp32_add(q[6], q[7])))
    norm = fp.fp32_sqrt(square_sum)
    coefficient = ONE if fp.fp32_less_equal(norm, config["threshold"]) else fp.fp32_div(config["threshold"], norm)

    bank = Bank()
    bank.write_page(0, {k: config[k] for k in ("learning_rate", "beta1", "beta2", "epsilon", "tensor")})
    bank.write_page(1, {k: config[k] for k in ("weight_decay", "bias_correction1", "bias_correction2", "threshold")})
    bank.coefficient = coefficient
    bank.scale_code = 127
    results = [update_element(fp.e5m2_decode(codes[e], scales[e // 32]), states[e], bank) for e in range(count)]

    builder = fmt.StreamBuilder(lanes)
    builder.idle()
    record = builder.tensor(codes, scales, states, config)
    builder.idle()
    return builder.beats(), record, results, square_sum, coefficient, width


class Golden(unittest.TestCase):
    def check(self, lanes, count, seed):
        beats, record, results, square_sum, coefficient, width = golden(lanes, count, seed)
        result = run(beats, lanes=lanes)
        self.assertEqual(result.tensors[0].square_sum, square_sum)
        self.assertEqual(result.tensors[0].coefficient, coefficient)
        for e, (word, byte, _) in enumerate(results):
            beat_index, p, lane = fmt.element_position(e, lanes)
            step = record["pass2_start"] + beat_index
            out = fmt.parse_data_beat(result.data[step + L], lanes)[p]
            self.assertEqual((out.valid[lane], out.weights[lane]), (1, byte), e)
            drained = fmt.parse_data_beat(result.data[step + T], lanes)[p]
            self.assertEqual((drained.empty[lane], drained.words[lane]), (0, word), e)

        # drains of the idle and pass-1 tiles are empty
        full = set(range(record["pass2_start"] + T, record["pass2_start"] + T + record["tiles"] * T))
        for step, beat in enumerate(result.data):
            if step not in full:
                for out in fmt.parse_data_beat(beat, lanes):
                    self.assertEqual((out.empty, out.words), ([1] * lanes, [0] * lanes), step)

    def test_one_lane(self):
        self.check(1, 3000, 1)

    def test_two_lanes(self):
        self.check(2, 5000, 2)


if __name__ == "__main__":
    unittest.main()
