from dataclasses import dataclass, field

PARTS = 8
T = 512
L = 41
PARTITION_BITS = 160
FABRIC_BITS = PARTITION_BITS * PARTS
SLOT_BITS = 72
PAYLOAD_SHIFT = 16

# inward kinds
IDLE = 0
CONFIG = 1
PASS1 = 2
PASS2 = 3
COEFFICIENT = 4

# outward kinds
DATA = 0
PARTIAL = 1
ACKNOWLEDGE = 2
WEIGHT_AMAX = 3

STEP_KINDS = (IDLE, PASS1, PASS2)

_PARTITION_MASK = (1 << PARTITION_BITS) - 1
_WORD_MASK = (1 << 64) - 1


def header(kind, last=0, scale=0, mark=0, empty=0):
    return (kind & 7) | ((last & 1) << 3) | ((scale & 0xFF) << 4) | ((mark & 3) << 12) | ((empty & 3) << 14)


def header_fields(beat):
    """Header of a partition beat as (kind, last, scale, mark, empty)."""
    return beat & 7, (beat >> 3) & 1, (beat >> 4) & 0xFF, (beat >> 12) & 3, (beat >> 14) & 3


def slot(byte, word):
    return (byte & 0xFF) | ((word & _WORD_MASK) << 8)


def slot_fields(beat, lane):
    """The (byte, state word) of lane slot `lane` of a partition beat."""
    value = beat >> (PAYLOAD_SHIFT + SLOT_BITS * lane)
    return value & 0xFF, (value >> 8) & _WORD_MASK


def partition_beat(head, payload=0):
    return (head & 0xFFFF) | ((payload << PAYLOAD_SHIFT) & _PARTITION_MASK)


def payload(beat):
    return beat >> PAYLOAD_SHIFT


def step_partition_beat(head, slots):
    beat = head & 0xFFFF
    for lane, value in enumerate(slots):
        beat |= value << (PAYLOAD_SHIFT + SLOT_BITS * lane)
    return beat


def fabric_beat(slices):
    beat = 0
    for p, value in enumerate(slices):
        beat |= (value & _PARTITION_MASK) << (PARTITION_BITS * p)
    return beat


def split_fabric(beat):
    return [(beat >> (PARTITION_BITS * p)) & _PARTITION_MASK for p in range(PARTS)]


def element_position(e, lanes=1):
    """Beat index within the pass, partition and lane slot of element e."""
    return e // (PARTS * lanes), (e // lanes) % PARTS, e % lanes


# configuration
def config_page0_payload(learning_rate, beta1, beta2, epsilon, tensor):
    return learning_rate | (beta1 << 32) | (beta2 << 64) | (epsilon << 96) | ((tensor & 0x3F) << 128)


def config_page1_payload(weight_decay, bias_correction1, bias_correction2, threshold):
    return weight_decay | (bias_correction1 << 32) | (bias_correction2 << 64) | (threshold << 96)


def config_beat(page, payloads):
    """Fabric configuration beat. `payloads` is one payload for every slice or a list of eight."""
    if isinstance(payloads, int):
        payloads = [payloads] * PARTS
    head = header(CONFIG, scale=page & 1)
    return fabric_beat([partition_beat(head, value) for value in payloads])


def config_beats(learning_rate, beta1, beta2, epsilon, tensor, weight_decay, bias_correction1,
                 bias_correction2, threshold):
    """The two configuration beats of a tensor, every slice alike (FP32 arguments are bit patterns)."""
    return [config_beat(0, config_page0_payload(learning_rate, beta1, beta2, epsilon, tensor)),
            config_beat(1, config_page1_payload(weight_decay, bias_correction1, bias_correction2, threshold))]


def parse_config(beat):
    """Fields of a configuration partition beat: (page, dict)."""
    page = (beat >> 4) & 1
    data = payload(beat)
    if page == 0:
        return 0, {"learning_rate": data & 0xFFFFFFFF, "beta1": (data >> 32) & 0xFFFFFFFF,
                   "beta2": (data >> 64) & 0xFFFFFFFF, "epsilon": (data >> 96) & 0xFFFFFFFF,
                   "tensor": (data >> 128) & 0x3F}
    return 1, {"weight_decay": data & 0xFFFFFFFF, "bias_correction1": (data >> 32) & 0xFFFFFFFF,
               "bias_correction2": (data >> 64) & 0xFFFFFFFF, "threshold": (data >> 96) & 0xFFFFFFFF}


# step beats
def step_beat(kind, scale=0, codes=None, fills=None, pads=None, last=0, lanes=1):
    """Fabric pass-1, pass-2 or idle beat.

    codes, fills and pads are indexed by i = p * lanes + l, the element's position within the beat; missing
    entries are zero (pads: not padding).
    """
    width = PARTS * lanes
    codes = codes or [0] * width
    fills = fills or [0] * width
    pads = pads or [0] * width
    slices = []
    for p in range(PARTS):
        mark = 0
        slots = []
        for lane in range(lanes):
            i = p * lanes + lane
            if pads[i]:
                mark |= 1 << lane
            slots.append(slot(codes[i], fills[i]))
        slices.append(step_partition_beat(header(kind, last, scale, mark), slots))
    return fabric_beat(slices)


def idle_beat(fills=None, lanes=1):
    return step_beat(IDLE, fills=fills, lanes=lanes)


# partition-level beats
def coefficient_beat(coefficient, scale_code, skip, tensor):
    data = coefficient | ((scale_code & 0xFF) << 32) | ((skip & 1) << 40) | ((tensor & 0x3F) << 41)
    return partition_beat(header(COEFFICIENT), data)


def partial_beat(square_sum, amax):
    return partition_beat(header(PARTIAL), square_sum | (amax << 32))


def acknowledge_beat(tensor):
    return partition_beat(header(ACKNOWLEDGE), tensor & 0x3F)


def weight_amax_beat(amax, tensor):
    return partition_beat(header(WEIGHT_AMAX), amax | ((tensor & 0x3F) << 32))


# outward data beats
@dataclass
class DataSlice:
    last: int
    scale: int
    valid: list = field(default_factory=list)
    empty: list = field(default_factory=list)
    weights: list = field(default_factory=list)
    words: list = field(default_factory=list)
    kind: int = DATA


def data_partition_beat(last, scale, valid, empty, weights, words):
    mark = sum(bit << lane for lane, bit in enumerate(valid))
    empties = sum(bit << lane for lane, bit in enumerate(empty))
    slots = [slot(weights[lane], words[lane]) for lane in range(len(weights))]
    return step_partition_beat(header(DATA, last, scale, mark, empties), slots)


def parse_data_slice(beat, lanes=1):
    kind, last, scale, mark, empty = header_fields(beat)
    result = DataSlice(last=last, scale=scale, kind=kind)
    for lane in range(lanes):
        byte, word = slot_fields(beat, lane)
        result.valid.append((mark >> lane) & 1)
        result.empty.append((empty >> lane) & 1)
        result.weights.append(byte)
        result.words.append(word)
    return result


def parse_data_beat(beat, lanes=1):
    """The eight slices of a fab_out data beat, as DataSlice records."""
    return [parse_data_slice(value, lanes) for value in split_fabric(beat)]


def state_word(weight, moment1, moment2):
    """State word from FP32 weight bits and BF16 moment bits."""
    return ((weight & 0xFFFFFFFF) << 32) | ((moment1 & 0xFFFF) << 16) | (moment2 & 0xFFFF)


def state_fields(word):
    return (word >> 32) & 0xFFFFFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF


class StreamBuilder:
    """Builds a fab_in beat sequence and places every state word in the beat that fills it.

    The state word of the element processed at step s travels in the beat of step s - T + L, so a tensor's
    state words land in its own pass-1 beats and the first L beats of its pass 2. Steps are counted from
    reset, which is taken to precede the first beat built.
    """

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.width = PARTS * lanes
        self.items = []
        self.step_items = []
        self.steps = 0
        self.tensors = []

    def _step(self, kind, scale=0, codes=None, pads=None, last=0):
        item = {"kind": kind, "scale": scale, "codes": list(codes or [0] * self.width),
                "pads": list(pads or [0] * self.width), "fills": [0] * self.width, "last": last,
                "step": self.steps}
        self.items.append(item)
        self.step_items.append(item)
        self.steps += 1
        return item

    def configure(self, *args, **kwargs):
        for beat in config_beats(*args, **kwargs):
            self.items.append({"beat": beat})

    def raw(self, beat):
        """Appends a beat as it is (a configuration or reserved beat, never a step)."""
        self.items.append({"beat": beat})

    def idle(self, count=T):
        for _ in range(count):
            self._step(IDLE)

    def tensor(self, codes, scales, states, configuration=None, pads=()):
        """Both passes of one tensor.

        codes: E5M2 codes of the elements, scales: one E8M0 code per 32 elements, states: one state word
        (an int of 64 bits) per element, and optionally for padded positions after them (zero otherwise).
        The tensor is padded to whole tiles, and the element indices in pads are marked as padding too.
        Returns a record with the first step of each pass.
        """
        if configuration is not None:
            self.configure(**configuration)
        count = len(codes)
        padded = set(pads)
        per_tile = T * self.width
        tiles = max(1, -(-count // per_tile))
        beats = tiles * T
        record = {"count": count, "pass1_start": self.steps, "pass2_start": None, "tiles": tiles}
        for pass_kind in (PASS1, PASS2):
            if pass_kind == PASS2:
                record["pass2_start"] = self.steps
            for b in range(beats):
                first = b * self.width
                beat_codes = []
                beat_pads = []
                for i in range(self.width):
                    e = first + i
                    beat_codes.append(codes[e] if e < count else 0)
                    beat_pads.append(0 if e < count and e not in padded else 1)
                scale = scales[first // 32] if first < count else 0
                item = self._step(pass_kind, scale, beat_codes, beat_pads, int(b == beats - 1))
                if pass_kind == PASS2:
                    target = item["step"] - T + L
                    fill = self.step_items[target]["fills"]
                    for i in range(self.width):
                        e = first + i
                        fill[i] = states[e] if e < len(states) else 0
        self.tensors.append(record)
        return record

    def beats(self):
        result = []
        for item in self.items:
            if "beat" in item:
                result.append(item["beat"])
            else:
                result.append(step_beat(item["kind"], item["scale"], item["codes"], item["fills"],
                                        item["pads"], item["last"], self.lanes))
        return result
