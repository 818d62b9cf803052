from dataclasses import dataclass, field

from . import beats as fmt
from .beats import PARTS, T, L, CONFIG, PASS1, PASS2
from .numbers import (FP32_ONE, FP32_ZERO, bf16_round, bf16_widen, e4m3_encode,
                      e5m2_decode, fp32_add, fp32_div, fp32_is_inf, fp32_is_nan, fp32_less_equal, fp32_mul,
                      fp32_rsqrt, fp32_sqrt, fp32_sub, history_entry, output_scale_exponent)

DEPTH = 256
HISTORY_ROWS = 64
HISTORY_ENTRIES = 16


class Bank:
    """Per-tensor scalars of one configuration bank, with the coefficient beat's fields."""

    def __init__(self):
        self.learning_rate = FP32_ZERO
        self.beta1 = FP32_ZERO
        self.beta2 = FP32_ZERO
        self.epsilon = FP32_ZERO
        self.tensor = 0
        self.weight_decay = FP32_ZERO
        self.bias_correction1 = FP32_ZERO
        self.bias_correction2 = FP32_ZERO
        self.threshold = FP32_ZERO
        self.one_minus_beta1 = FP32_ZERO
        self.one_minus_beta2 = FP32_ZERO
        self.coefficient = FP32_ZERO
        self.skip = 0
        self.scale_code = 0
        self.scale_exponent = 0

    def write_page(self, page, values):
        for name, value in values.items():
            setattr(self, name, value)
        if page == 0:
            self.one_minus_beta1 = fp32_sub(FP32_ONE, self.beta1)
            self.one_minus_beta2 = fp32_sub(FP32_ONE, self.beta2)


@dataclass
class TensorRecord:
    """What the norm unit and the history gave one tensor."""
    tensor: int
    step: int
    partials: list
    partition_amax: list
    square_sum: int
    amax: int
    norm: int
    coefficient: int
    skip: int
    scale_code: int
    history: list = field(default_factory=list)
    history_valid: int = 0


@dataclass
class WeightAmaxRecord:
    """One tensor's weight amax beats and the history update they made."""
    tensor: int
    step: int
    partition_amax: list
    amax: int
    entry: int
    history: list


def update_element(gradient, word, bank):
    """Updated state word and E4M3 byte of one pass-2 element, with w' for the weight amax."""
    weight = word >> 32
    moment1 = (word >> 16) & 0xFFFF
    moment2 = word & 0xFFFF
    if bank.skip:
        return word, e4m3_encode(weight, bank.scale_exponent), weight

    # clip and moments
    clipped = fp32_mul(gradient, bank.coefficient)
    m1 = fp32_add(fp32_mul(bank.beta1, bf16_widen(moment1)), fp32_mul(bank.one_minus_beta1, clipped))
    v1 = fp32_add(fp32_mul(bank.beta2, bf16_widen(moment2)),
                  fp32_mul(bank.one_minus_beta2, fp32_mul(clipped, clipped)))
    new_moment1 = bf16_round(m1)
    new_moment2 = bf16_round(v1)

    # bias correction and step size
    corrected1 = fp32_mul(bf16_widen(new_moment1), bank.bias_correction1)
    corrected2 = fp32_mul(bf16_widen(new_moment2), bank.bias_correction2)
    root = fp32_rsqrt(fp32_add(corrected2, bank.epsilon))
    step = fp32_mul(corrected1, root)

    # weight
    decay = fp32_mul(bank.weight_decay, weight)
    new_weight = fp32_sub(weight, fp32_mul(bank.learning_rate, fp32_add(step, decay)))
    new_word = (new_weight << 32) | (new_moment1 << 16) | new_moment2
    return new_word, e4m3_encode(new_weight, bank.scale_exponent), new_weight


class InFlight:
    """An element set between its read for update and its write-back L steps later."""
    __slots__ = ("pair", "bank_index", "address", "word", "gradients", "last", "bank", "tile", "word_index",
                 "pass2")

    def __init__(self):
        self.pair = 0
        self.bank_index = 0
        self.address = 0
        self.word = 0
        self.gradients = None
        self.last = 0
        self.bank = None
        self.tile = 0
        self.word_index = 0
        self.pass2 = 0


class Partition:
    def __init__(self, index, lanes=1, memory_init=0):
        self.index = index
        self.lanes = lanes
        self.word_mask = (1 << (64 * lanes)) - 1
        if not callable(memory_init):
            value = memory_init
            memory_init = lambda p, m, a: value
        self.memories = [[memory_init(index, m, a) & self.word_mask for a in range(DEPTH)] for m in range(4)]
        self.access_log = None
        self.reset()

    def reset(self):
        self.step = 0
        self.banks = [Bank(), Bank()]
        self.next_bank = 0
        self.current_bank = 0
        self.configured = False
        self.pipeline = [None] * L
        self.updated = [[0] * T, [0] * T]
        self.weight_amax = [FP32_ZERO, FP32_ZERO]
        self._clear_norm()
        self.partial = None

    def _clear_norm(self):
        self.sums = [[FP32_ZERO, FP32_ZERO] for _ in range(self.lanes)]
        self.amax = [FP32_ZERO] * self.lanes
        self.counts = [0] * self.lanes

    def _log(self, memory, operation, address, tile, word):
        if self.access_log is not None:
            self.access_log.append((self.step, memory, operation, address, tile, word))

    def configure(self, beat):
        page, values = fmt.parse_config(beat)
        self.banks[self.next_bank].write_page(page, values)
        self.configured = True

    def load_coefficient(self, coefficient, skip, scale_code):
        bank = self.banks[self.current_bank]
        bank.coefficient = coefficient
        bank.skip = skip
        bank.scale_code = scale_code
        bank.scale_exponent = scale_code - 127

    def advance(self, kind, beat):
        """One step. Returns the data beat and, at a tensor's last write-back, its weight amax beat fields."""
        _, last, scale, mark, _ = fmt.header_fields(beat)
        lanes = self.lanes
        step = self.step
        tile, j = divmod(step, T)
        active = tile & 1
        amax_beat = None

        # tensor start
        if kind == PASS1 and self.configured:
            self.current_bank = self.next_bank
            self.next_bank ^= 1
            self.configured = False

        # write-back of the element read L steps ago
        entry = self.pipeline[step % L]
        self.pipeline[step % L] = None
        out_valid = [0] * lanes
        out_bytes = [0] * lanes
        out_last = 0
        out_scale = 0
        if entry is not None:
            word = entry.word
            if entry.pass2:
                bank_number = entry.bank
                bank = self.banks[bank_number]
                amax = self.weight_amax[bank_number]
                word = 0
                for lane in range(lanes):
                    lane_word = (entry.word >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF
                    gradient = entry.gradients[lane]
                    if gradient is not None:
                        lane_word, out_bytes[lane], weight = update_element(gradient, lane_word, bank)
                        out_valid[lane] = 1
                        magnitude = weight & 0x7FFFFFFF
                        if not fp32_is_nan(magnitude) and magnitude > amax:
                            amax = magnitude
                    word |= lane_word << (64 * lane)
                self.weight_amax[bank_number] = amax
                if any(out_valid):
                    out_scale = bank.scale_code
                if entry.last:
                    out_last = 1
                    amax_beat = (amax, bank.tensor)
                    self.weight_amax[bank_number] = FP32_ZERO
            self.memories[2 * entry.pair + entry.bank_index][entry.address] = word
            self._log(2 * entry.pair + entry.bank_index, "write-back", entry.address, entry.tile,
                      entry.word_index)

        # drain of tile k - 1
        inactive = active ^ 1
        memory = 2 * inactive + (j & 1)
        drained = self.memories[memory][j >> 1]
        self._log(memory, "drain", j >> 1, tile - 1, j)
        empty = not self.updated[inactive][j]
        if empty:
            drained = 0

        # read for update
        memory = 2 * active + (j & 1)
        word = self.memories[memory][j >> 1]
        self._log(memory, "read", j >> 1, tile, j)
        self.updated[active][j] = 1 if kind == PASS2 else 0

        # fill of the word L steps behind the drain
        fill = 0
        for lane in range(lanes):
            fill |= ((beat >> (fmt.PAYLOAD_SHIFT + fmt.SLOT_BITS * lane + 8)) & 0xFFFFFFFFFFFFFFFF) << (64 * lane)
        if j >= L:
            fill_tile, fill_word = tile + 1, j - L
        else:
            fill_tile, fill_word = tile, T - L + j
        memory = 2 * (fill_tile & 1) + (fill_word & 1)
        self.memories[memory][fill_word >> 1] = fill
        self._log(memory, "fill", fill_word >> 1, fill_tile, fill_word)

        # lanes
        element = InFlight()
        element.pair = active
        element.bank_index = j & 1
        element.address = j >> 1
        element.tile = tile
        element.word_index = j
        element.bank = self.current_bank
        element.last = last
        element.word = word
        if kind == PASS1:
            self._norm(beat, scale, mark)
            if last:
                self._finish_norm()
        elif kind == PASS2:
            element.pass2 = 1
            element.gradients = [None if (mark >> lane) & 1 else
                                 e5m2_decode((beat >> (fmt.PAYLOAD_SHIFT + fmt.SLOT_BITS * lane)) & 0xFF, scale)
                                 for lane in range(lanes)]
        self.pipeline[step % L] = element

        self.step = step + 1
        data = fmt.data_partition_beat(out_last, out_scale, out_valid, [int(empty)] * lanes, out_bytes,
                                       [(drained >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF for lane in range(lanes)])
        return data, amax_beat

    def _norm(self, beat, scale, mark):
        for lane in range(self.lanes):
            if (mark >> lane) & 1:
                continue
            code = (beat >> (fmt.PAYLOAD_SHIFT + fmt.SLOT_BITS * lane)) & 0xFF
            gradient = e5m2_decode(code, scale)
            sums = self.sums[lane]
            n = self.counts[lane] & 1
            sums[n] = fp32_add(sums[n], fp32_mul(gradient, gradient))
            self.counts[lane] += 1
            magnitude = gradient & 0x7FFFFFFF
            if magnitude > self.amax[lane]:
                self.amax[lane] = magnitude

    def _finish_norm(self):
        totals = [fp32_add(s0, s1) for s0, s1 in self.sums]
        square_sum = totals[0]
        for total in totals[1:]:
            square_sum = fp32_add(square_sum, total)
        self.partial = (square_sum, max(self.amax))
        self._clear_norm()


def norm_unit(partials, partition_amax, threshold):
    """Square sum, amax, norm, coefficient and skip from the eight partitions' partial beats."""
    p = partials
    square_sum = fp32_add(fp32_add(fp32_add(p[0], p[1]), fp32_add(p[2], p[3])),
                          fp32_add(fp32_add(p[4], p[5]), fp32_add(p[6], p[7])))
    amax = max(value & 0x7FFFFFFF for value in partition_amax)
    skip = int(fp32_is_nan(amax) or fp32_is_inf(amax))
    norm = fp32_sqrt(square_sum)
    if skip:
        return square_sum, amax, norm, FP32_ZERO, 1
    if fp32_less_equal(norm, threshold):
        coefficient = FP32_ONE
    else:
        coefficient = fp32_div(threshold, norm)
    return square_sum, amax, norm, coefficient, 0


class Cluster:
    """Step-level model of opu_cluster.

    Every fab_in beat given to push() is taken as accepted. Each step beat (pass 1, pass 2, idle) returns
    the fab_out data beat of that step; other beats return None. Configuration beats are decoded per slice,
    the beat's kind is taken from slice 0, and the top's threshold and tensor number come from slice 0.
    """

    def __init__(self, lanes=1, memory_init=0, trace=False):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.partitions = [Partition(p, lanes, memory_init) for p in range(PARTS)]
        self.history = [[0] * HISTORY_ENTRIES for _ in range(HISTORY_ROWS)]
        if trace:
            for partition in self.partitions:
                partition.access_log = []
        self.reset()

    def reset(self):
        """Core reset: clears everything but the state memories and the history memory's contents."""
        for partition in self.partitions:
            partition.reset()
        self.history_valid = [0] * HISTORY_ROWS
        self.top_banks = [Bank(), Bank()]
        self.top_next_bank = 0
        self.top_current_bank = 0
        self.top_configured = False
        self.step = 0
        self.tensor_records = []
        self.weight_amax_records = []

    def push(self, beat):
        slices = fmt.split_fabric(beat)
        kind = slices[0] & 7
        if kind == CONFIG:
            page, values = fmt.parse_config(slices[0])
            self.top_banks[self.top_next_bank].write_page(page, values)
            self.top_configured = True
            for partition, value in zip(self.partitions, slices):
                partition.configure(value)
            return None
        if kind not in fmt.STEP_KINDS:
            return None

        if kind == PASS1 and self.top_configured:
            self.top_current_bank = self.top_next_bank
            self.top_next_bank ^= 1
            self.top_configured = False

        # partitions
        data = []
        amax_beats = []
        for partition, value in zip(self.partitions, slices):
            out, amax_beat = partition.advance(kind, value)
            data.append(out)
            amax_beats.append(amax_beat)
        if amax_beats[0] is not None:
            self._history_update(amax_beats)

        # coefficient after the last pass-1 beat
        if kind == PASS1 and (slices[0] >> 3) & 1:
            self._coefficient()

        self.step += 1
        return fmt.fabric_beat(data)

    def _history_update(self, amax_beats):
        values = [beat[0] for beat in amax_beats if beat is not None]
        tensor = amax_beats[0][1]
        amax = FP32_ZERO
        for value in values:
            if not fp32_is_nan(value) and (value & 0x7FFFFFFF) > amax:
                amax = value & 0x7FFFFFFF
        entry = history_entry(amax)
        if self.history_valid[tensor]:
            row = [entry] + self.history[tensor][:HISTORY_ENTRIES - 1]
        else:
            row = [entry] + [0] * (HISTORY_ENTRIES - 1)
        self.history[tensor] = row
        self.history_valid[tensor] = 1
        self.weight_amax_records.append(WeightAmaxRecord(tensor, self.step, values, amax, entry, list(row)))

    def _coefficient(self):
        top = self.top_banks[self.top_current_bank]
        partials = []
        partition_amax = []
        for partition in self.partitions:
            square_sum, amax = partition.partial if partition.partial is not None else (FP32_ZERO, FP32_ZERO)
            partials.append(square_sum)
            partition_amax.append(amax)
            partition.partial = None
        square_sum, amax, norm, coefficient, skip = norm_unit(partials, partition_amax, top.threshold)
        tensor = top.tensor
        scale_code = output_scale_exponent(self.history[tensor], self.history_valid[tensor]) + 127
        for partition in self.partitions:
            partition.load_coefficient(coefficient, skip, scale_code)
        self.tensor_records.append(TensorRecord(tensor, self.step, partials, partition_amax, square_sum, amax,
                                                norm, coefficient, skip, scale_code,
                                                list(self.history[tensor]), self.history_valid[tensor]))

    def coefficient_beat(self, record):
        """The coefficient beat that the top sends for a tensor record."""
        return fmt.coefficient_beat(record.coefficient, record.scale_code, record.skip, record.tensor)


@dataclass
class RunResult:
    data: list
    tensors: list
    weight_amax: list
    cluster: object = None


def run(beats, lanes=1, memory_init=0, trace=False):
    """Runs a fab_in beat sequence from reset. Returns the data beats in step order and the side records."""
    cluster = Cluster(lanes, memory_init, trace)
    data = []
    for beat in beats:
        out = cluster.push(beat)
        if out is not None:
            data.append(out)
    return RunResult(data, cluster.tensor_records, cluster.weight_amax_records, cluster)
